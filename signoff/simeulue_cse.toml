include = "signoff/simeulue_cse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/simeulue_cse/1_synth.v"
odb = "build/simeulue_cse/6_final.odb"
gds = "build/simeulue_cse/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Budgets the specification leaves to the block
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "apb_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are stitched by placement after synthesis"

[power]
workload = "test=workload"
mode = "func"

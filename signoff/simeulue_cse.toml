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

# The scan ports in the functional mode, where the chains do not shift: their
# ends stay timed at half a period so that no endpoint is unconstrained
# (constraints/func.sdc, south edge).
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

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

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes between the APB clock branch and the core clock; transparent only in shift"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, and bits [1:0] select nothing (doc/interface.rst, APB port table)"

# Clock-domain crossings between clk and pclk (doc/model.rst, APB crossing)
[[crossing]]
scheme = "synchroniser"
from = ["apb.request_reg", "crossing.acknowledge_reg"]
reason = "four-phase request and acknowledge, each a level held until the other side answers, through two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n_reg"]
reason = "the core's registered reset state crosses as a level into a two-flop pclk synchroniser that starts with the core up"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["crossing.apb_reset_sync.first_stage_reg"]
reason = "the APB reset state crosses as a level into a two-flop clk synchroniser that starts in reset; it is synchronous to pclk everywhere else"

[[crossing]]
scheme = "qualified"
from = ["apb.held_write_reg", "apb.held_word[*]_reg", "apb.held_wdata[*]_reg"]
reason = "the access is held stable in pclk flops while the request is up, and the core captures it once, enabled by the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["crossing.reply_rdata[*]_reg"]
reason = "the reply is held stable in clk flops while the acknowledge is up, and the APB side captures it once, enabled by the synchronised acknowledge"

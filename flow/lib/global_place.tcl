source [file join [file dirname [info script]] open.tcl]

read_db $build/2_floorplan.odb
read_constraints $::env(FLOW_SDC)
source $design(platform)/setRC.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
set_dont_use $place(dont_use)

# ports and synthesis buffers
# The buffers that ABC left are taken out, so that timing-driven placement
# and repair buffer from the placed cells instead.
remove_buffers
buffer_ports -inputs -outputs
global_connect

# global placement
global_placement -timing_driven -routability_driven \
    -density $place(density) -pad_left $place(pad_left) -pad_right $place(pad_right)
global_connect
estimate_parasitics -placement

# checks and report
check_macros
check_supply_pins
check_endpoints
report_stage 3_place_gp
write_checks 3_place_gp
write_db $build/3_place_gp.odb

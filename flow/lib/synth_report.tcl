source [file join [file dirname [info script]] open.tcl]

# netlist
read_lef $libraries(tech_lef)
foreach flavour $libraries(all_flavours) {
    read_lef [glob $design(platform)/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_*.lef]
}
foreach macro $design(macros) {
    read_lef $design(platform)/lef/$macro.lef
}
read_verilog $build/1_synth.v
link_design $::env(FLOW_TOP)
read_constraints $::env(FLOW_SDC)

# checks and report
check_endpoints
report_stage 1_synth
write_checks 1_synth

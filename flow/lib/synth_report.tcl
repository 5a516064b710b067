source [file join [file dirname [info script]] open.tcl]

# netlist
read_synthesised_netlist

# checks and report
check_endpoints
report_stage 1_synth
write_checks 1_synth

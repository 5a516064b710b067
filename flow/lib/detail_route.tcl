source [file join [file dirname [info script]] open.tcl]

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $design(platform)/setRC.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)

# detailed route
# Signal wires stay on M2 to M7, with M1 only inside the cells and at their
# pins. M8 and M9 carry only the grid. The markers left after each pass are
# written to reports/5_2_route_drc.rpt-N, so that a slow run can be read
# before it ends.
set start [clock seconds]
detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $droute(end_iteration) -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"
set violations [detailed_route_num_drvs]
record_check drc [expr {$violations == 0}] "$violations violations after detailed route"

# antennas
# The kit's technology LEF has no antenna rules, so this check has nothing to
# judge; the antenna rule deck of sign-off judges the layout.
tee -variable messages -quiet {check_antennas -report_file $build/reports/5_2_route_antenna.rpt}

# checks and report
check_supply_pins
write_checks 5_2_route
write_db $build/5_2_route.odb

# parasitics for the ECO stage
# Extraction drops the router's patches, so it comes after the database is
# written, and the ECO stage reads the SPEF instead of extracting again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $design(platform)/rcx_patterns.rules
write_spef $build/5_2_route.spef
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef
report_stage 5_2_route

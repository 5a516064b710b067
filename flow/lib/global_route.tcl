source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] legalise.tcl]

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $design(platform)/setRC.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $layout(dont_use)

# global route
# The lower layers are held back most, as the cells' pins and rails crowd
# them, which leaves the detailed router room on M2 and M3 (route(adjustments)).
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -congestion_iterations $route(congestion_iterations) -allow_congestion -verbose \
    -congestion_report_file $build/reports/5_1_grt_congestion.rpt
puts "global route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_stage 5_1_grt_pre_repair

# repair on global-route parasitics
# Repair works inside an incremental route, so that only the nets it and
# the legaliser touch are routed again.
set start [clock seconds]
drop_regions
set masters [cell_masters]
global_route -start_incremental
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $route(setup_margin) -repair_tns $route(repair_tns)
repair_hold $route(hold_margin) $cts(hold_buffer_percent)
puts "global-route repair: [legalise_changed $masters] unchanged cells locked during legalisation"
global_connect
# The incremental route stopped on a wrapped edge usage (GRT-0229, usage
# 65535) when every cell was free during legalisation (run grt-4); with the
# unchanged cells locked it ended cleanly (a probe on the cts-4 database,
# runs/routing.rst). Should it stop again, the whole design is routed again
# from scratch on the repaired placement.
set report $build/reports/5_1_grt_congestion.rpt
if {[catch {tee -variable messages [list global_route -end_incremental -verbose \
        -congestion_report_file $report]} error]} {
    puts "global route: the incremental route stopped ($error); routing the whole design again"
    tee -variable messages [list global_route -congestion_iterations $route(congestion_iterations) \
        -allow_congestion -verbose -congestion_report_file $report]
}
puts "global-route repair: [expr {[clock seconds] - $start}] s"

# overflow
# The last congestion table is the final one; its Total line ends with the
# overflow summed over the layers.
set totals [regexp -all -inline -line {^Total\s.*$} $messages]
if {[regexp {(\d+)\s*$} [lindex $totals end] -> overflow]} {
    record_check overflow [expr {$overflow == 0}] "$overflow global-route overflow"
} else {
    set overflow unknown
    record_check overflow 0 "the incremental route printed no congestion table"
}

# checks and report
estimate_parasitics -global_routing
check_cells
check_supply_pins
check_endpoints
report_stage 5_1_grt
set file $build/reports/5_1_grt.clock.rpt
tee -file $file -quiet {report_clock_skew -setup -corner slow -digits 1}
tee -file $file -append -quiet {report_clock_skew -hold -corner fast -digits 1}
write_checks 5_1_grt
write_db $build/5_1_grt.odb
if {$overflow ne "0"} {
    error "global route: overflow $overflow"
}

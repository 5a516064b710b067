source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $design(platform)/setRC.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
set_dont_use $layout(dont_use)
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef
set block [ord::get_db_block]

# misses on the routed wires
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup $hold]
if {!$eco(enabled) || ($setup >= $eco(setup_margin) && $hold >= $eco(hold_margin))} {
    puts "eco: no round run (enabled $eco(enabled))"
    write_db $build/5_3_eco.odb
    exit
}

# cells before the round
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set masters [cell_masters]

# repair
# Fill comes out so that the new and resized cells find room. The final
# stage puts it back.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco(setup_margin)
repair_hold $eco(hold_margin) $eco(hold_buffer_percent)

# Cells that the repair left as they were are locked while the new and
# resized ones are legalised, so that only those move.
legalise_changed $masters
global_connect

# wires of the touched nets
# The incremental route only sees nets whose pins changed, so every net on
# a new, moved or resized cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# detailed route
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt \
    -droute_end_iter $droute(end_iteration) -verbose 1
set violations [detailed_route_num_drvs]
record_check drc [expr {$violations == 0}] "$violations violations after the ECO route"
global_connect
check_cells
check_supply_pins
write_checks 5_3_eco
write_db $build/5_3_eco.odb

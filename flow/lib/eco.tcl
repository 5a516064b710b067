source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] legalise.tcl]

# One ECO round on the routed database: round 1 starts from the detailed
# route and its extraction, each later round from the round before. A round
# whose input already meets setup and hold writes it out unchanged.
set round $::env(FLOW_ECO_ROUND)
if {$round == 1} {
    set input $build/5_2_route
} else {
    set input $build/5_3_eco_[expr {$round - 1}]
}
set output $build/5_3_eco_$round

read_db $input.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $design(platform)/setRC.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
set_dont_use $layout(dont_use)
# Parasitics: the extraction for every net as routed, and placement
# estimates for each net that repair makes or changes. Without an estimate
# first, repair timed its new nets with no wire at all: round 1 of run
# eco-8 counted +10.2 ps of setup before routing and -20.7 ps after it, on
# an APB read whose new slew buffer drives 58 loads and 36 fF across the
# hub.
estimate_parasitics -placement
read_spef -corner slow $input.spef
read_spef -corner fast $input.spef
set block [ord::get_db_block]

# misses on the routed wires
set setup [sta::worst_slack -max -corner slow]
set layout_hold [sta::worst_slack -min -corner fast]
set shift_hold [shift_hold_slack]
set hold [expr {min($layout_hold, $shift_hold)}]
puts [format "eco round %d: before, setup %.1f ps, hold %.1f ps, shift-mode hold %.1f ps" $round $setup \
    $layout_hold $shift_hold]
if {!$eco(enabled) || ($setup >= 0 && $hold >= 0)} {
    puts "eco round $round: nothing to repair (enabled $eco(enabled))"
    write_db $output.odb
    file copy -force $input.spef $output.spef
    exit
}

# The placement regions have done their work once the cells are placed:
# the round drops them, so that a cell that repair adds or resizes takes
# the nearest free site, inside a channel region or not. With the regions
# kept, a region cell that finds no site near it makes the legaliser take
# up every cell of that region and place them all again from the region's
# edges, and it then names whichever cell it cannot place (DPL-0017 on an
# unchanged bank flop in the global-route repair of run empty-2). Round 1
# of run eco-4 stopped on DPL-0017, and its retry did not end in
# 3 h 40 min.
proc drop_regions {} {
    set block [ord::get_db_block]
    set cells 0
    set dropped 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
            incr cells
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
        incr dropped
    }
    puts "eco: $dropped placement regions dropped, $cells cells were in them"
}
drop_regions

# cells before the round
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set masters [cell_masters]

# repair
# The nets that repair makes have only placement estimates until they are
# routed and extracted, so a hold cell may not take a path's setup slack
# below the setup margin, and the next round repairs what the new wires
# change.
# Setup repair swaps no pins and clones no gates: on the extraction of
# round 2 of run eco-5, four pin swaps took the worst path from -47.5 to
# -7.9 ps in repair's own timing (run probe-1), yet after the route the
# same path, with the same cells, was back at -47.5 ps. Without them repair
# reaches -17.0 ps on that database (runs probe-1 and eco-7); no routed
# round has yet been made without them.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns $route(repair_tns) \
    -skip_pin_swap -skip_gate_cloning
repair_hold $eco(hold_margin) $eco(hold_buffer_percent) $eco(setup_margin)
puts [format "eco round %d: after repair, setup %.1f ps, hold %.1f ps, shift-mode hold %.1f ps (new nets on placement estimates)" \
    $round [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [shift_hold_slack]]

# Cells that the repair left as they were are locked while the new and
# resized ones are legalised, so that only those move.
legalise_changed $masters
global_connect

# wires
# Every net on a new, moved or resized cell is touched: the incremental
# global route gives it new guides. The detailed route then starts from
# the guides alone, with every signal and clock wire taken off
# (eco(reroute) all). A route that kept the untouched nets' wires stopped
# with DRT-1231 (a pin without access point) on scan enable pins of flops
# that the round had not touched, twice in one round, and a restart in the
# same session stalled at 3,315 markers (run eco-2). With no wires left the
# router computes access for every pin, as in the detailed route stage,
# but every path then gets new wires. (After the two rounds of run eco-5
# the worst setup was -41.1 and -47.5 ps where repair had left +10.4 and
# +10.1 ps; run probe-1 traced most of that to pin swaps, see the repair
# above.) eco(reroute) near takes off, besides the touched nets, the
# wires of every net on a cell within about eco(reroute_radius) um of a
# changed cell, so that the router has room to reach the pins around the
# changes while the rest of the wires stay. With a radius of 5 um it still
# stopped with DRT-1231, in the router's pass 2, on the scan input of a
# flop (run eco-7), so the rounds keep reroute all.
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
switch -- $eco(reroute) {
    all {
        set stripped {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            lappend stripped $net
        }
    }
    touched {
        set stripped [dict values $touched]
    }
    near {
        # the touched nets and every net on a cell within
        # eco(reroute_radius) um of a changed cell, found through bins of
        # that size
        set stripped [dict values $touched]
        set bin [expr {max(1, round($eco(reroute_radius) * [$block getDbUnitsPerMicron]))}]
        set near_bins [dict create]
        set near_nets [dict create]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
            set box [$inst getBBox]
            for {set bx [expr {[$box xMin] / $bin - 1}]} {$bx <= [$box xMax] / $bin + 1} {incr bx} {
                for {set by [expr {[$box yMin] / $bin - 1}]} {$by <= [$box yMax] / $bin + 1} {incr by} {
                    dict set near_bins $bx,$by 1
                }
            }
        }
        set near_cells 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
            set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
            if {![dict exists $near_bins $x,$y]} continue
            incr near_cells
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[dict exists $touched [$net getName]] || [dict exists $near_nets [$net getName]]} continue
                dict set near_nets [$net getName] 1
                lappend stripped $net
            }
        }
        puts "eco round $round: $near_cells cells within about $eco(reroute_radius) um of a changed cell, [dict size $near_nets] more nets on them"
    }
    default {
        error "eco(reroute) is $eco(reroute); it must be all, touched or near"
    }
}
set destroyed 0
foreach net $stripped {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco round $round: [dict size $touched] nets touched, wires of $destroyed nets taken off (eco(reroute) $eco(reroute))"
global_route -end_incremental

# detailed route
set start [clock seconds]
detailed_route -output_drc $build/reports/5_3_eco_${round}_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $droute(end_iteration) -verbose 1
puts "eco round $round: detailed route [expr {[clock seconds] - $start}] s"
set violations [detailed_route_num_drvs]
record_check drc [expr {$violations == 0}] "$violations violations after the ECO route of round $round"
global_connect
check_cells
check_supply_pins
write_checks 5_3_eco_$round
write_db $output.odb

# slack on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $design(platform)/rcx_patterns.rules
write_spef $output.spef
read_spef -corner slow $output.spef
read_spef -corner fast $output.spef
puts [format "eco round %d: after the route, setup %.1f ps, hold %.1f ps, shift-mode hold %.1f ps" $round \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [shift_hold_slack]]
report_stage 5_3_eco_$round

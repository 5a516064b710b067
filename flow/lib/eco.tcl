source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] legalise.tcl]
set spef_keep [file join [file dirname [info script]] spef_keep.py]

# One ECO round on the routed database: round 1 starts from the detailed
# route and its extraction, each later round from the round before. A round
# whose input already meets setup and hold writes it out unchanged.
# A round runs in sessions (FLOW_ECO_TRY): session 0 repairs, legalises,
# gives the changed nets new guides, takes their wires off and writes that
# database as 5_3_eco_N_pre.odb; each later one is a route try on it. The
# detailed route can stop with DRT-1231 (a pin without access point) on a
# net that the round did not touch; the try then adds that net to
# 5_3_eco_N.access and ends with status 3, and the next try takes the
# wires of every net in that list off too and routes again. A repair
# session whose rebuffering stops on a net (RSZ-0074) adds that net to
# 5_3_eco_N.skip and ends with status 4, and the repair session is run
# again with every net in that list left alone (see the setup repair
# below). flow/flow.mk runs the sessions.
set round $::env(FLOW_ECO_ROUND)
set try [expr {[info exists ::env(FLOW_ECO_TRY)] ? $::env(FLOW_ECO_TRY) : 0}]
if {$round == 1} {
    set input $build/5_2_route
} else {
    set input $build/5_3_eco_[expr {$round - 1}]
}
set output $build/5_3_eco_$round
set access_list $output.access
set skip_list $output.skip

# Session settings for every try
proc open_round {odb} {
    global design routing layout
    read_db $odb
    set ::clock_tree_built 1
    read_constraints $::env(FLOW_SDC)
    source $design(platform)/setRC.tcl
    set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
    set_dont_use $layout(dont_use)
}

# Each signal and clock net's pins, as a sorted list of instance and pin
# names with the location of each instance and, with MASTERS, its master,
# by net name. Without the masters, a net whose entry repair leaves as it
# was keeps its routed wires, however its cells were sized.
proc net_pins {{masters 1}} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
            if {$masters} {
                lappend pin [[$inst getMaster] getName]
            }
            lappend list $pin
        }
        foreach bterm [$net getBTerms] {
            lappend list [list PIN [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# Times every net whose pins are as in BEFORE (net_pins 0) on its
# routed parasitics from SPEF again; the nets that repair made or
# reconnected keep their placement estimates. Repair estimates every net
# on a cell that it sizes, and the estimate of a routed net can be far
# from its wires: in round 1 of run eco-9 the estimate of one hub net gave
# 21.8 fF where its wires have 35.5 fF, which took a PF register write
# from +72.6 to +143.5 ps in repair's timing; hold repair then spent that
# slack on an HB4xp67 cell (124 ps) and the path came out of the route at
# -62.2 ps (run probe-3).
proc restore_routed {spef before tag} {
    global build spef_keep
    set changed {}
    dict for {name pins} [net_pins 0] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    set list $build/objects/eco_$tag.changed
    set out [open $list w]
    puts $out [join $changed \n]
    close $out
    set kept $build/objects/eco_$tag.spef
    puts [exec python3 $spef_keep $spef $list $kept]
    read_spef -increment -corner slow $kept
    read_spef -increment -corner fast $kept
    file delete $kept
    puts [format "eco: %d nets made or reconnected keep their estimates, the others their routed parasitics; setup %.1f ps, hold %.1f ps" \
        [llength $changed] [sta::worst_slack -max -corner slow] [hold_slack]]
}

# Pins of the endpoints whose hold slack is under MARGIN at either corner.
proc hold_endpoints {margin} {
    set pins {}
    foreach corner {fast slow} {
        foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                -group_path_count 5000 -endpoint_path_count 1] {
            lappend pins [get_full_name [get_property $end endpoint]]
        }
    }
    return [lsort -unique $pins]
}

# A delay cell before each endpoint whose hold slack is under MARGIN, the
# smallest of layout(hold_cells) that meets it without taking the pin's
# setup slack under SETUP_MARGIN; an endpoint whose setup slack is already
# under SETUP_MARGIN is left and named. On release-3's detailed route this
# took hold from -30.9 ps at SS and -17.5 ps at FF to +13.7 and +6.3 ps
# with 384 cells, and shift-mode hold from -12.5 to +8.1 ps with 8 more
# (run probe-9). Returns the number of cells.
proc mend_hold {margin setup_margin} {
    global layout
    # HB1 to HB4 by name, the shortest delay first
    set cells [lsort $layout(hold_cells)]
    set mended 0
    set left {}
    foreach name [hold_endpoints $margin] {
        set pin [get_pins $name]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= $margin} continue
        if {$setup < $setup_margin} {
            lappend left [format "%s (hold %.1f, setup %.1f ps)" $name $hold $setup]
            continue
        }
        set inst [insert_buffer -load_pins $pin -buffer_cell [lindex $cells 0] \
            -buffer_name mend_hold -net_name mend_hold]
        set kept [lindex $cells 0]
        foreach cell [lrange $cells 1 end] {
            if {[get_property $pin slack_min] >= $margin} break
            replace_cell $inst $cell
            if {[get_property $pin slack_max] < $setup_margin} {
                replace_cell $inst $kept
                break
            }
            set kept $cell
        }
        incr mended
        if {[get_property $pin slack_min] < $margin} {
            lappend left [format "%s (hold %.1f ps with %s)" $name [get_property $pin slack_min] $kept]
        }
    }
    puts "mend_hold: $mended delay cells, [llength $left] endpoints left[expr {[llength $left] ? ": [join [lrange $left 0 9] {; }]" : ""}]"
    return $mended
}

# Takes the wires of NETS off; returns how many had wires.
proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# The net that a message names, as it prints it (brackets escaped or not).
proc printed_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco: a message names net $name, which is no net of the database"
}

# The net on a pin that the router names, as it prints it (instance/pin,
# brackets escaped or not).
proc pin_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set slash [string last / $candidate]
        set inst [$block findInst [string range $candidate 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "eco: the router names pin $name, which is on no net of the database"
}

if {$try == 0} {
    open_round $input.odb
    # Parasitics: the extraction for every net as routed, and placement
    # estimates for each net that repair makes or changes. Without an
    # estimate first, repair timed its new nets with no wire at all: round 1
    # of run eco-8 counted +10.2 ps of setup before routing and -20.7 ps
    # after it, on an APB read whose new slew buffer drives 58 loads and
    # 36 fF across the hub.
    estimate_parasitics -placement
    read_spef -corner slow $input.spef
    read_spef -corner fast $input.spef
    set block [ord::get_db_block]

    # misses on the routed wires
    set setup [sta::worst_slack -max -corner slow]
    set layout_hold [hold_slack]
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
    drop_regions

    # nets and cells before the round
    set before [net_pins]
    set connections [net_pins 0]
    set masters [cell_masters]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    # repair
    # The nets that repair makes have only placement estimates until they
    # are routed and extracted, so a hold cell may not take a path's setup
    # slack below the setup margin, and the next round repairs what the new
    # wires change.
    # Setup repair swaps no pins and clones no gates: on the extraction of
    # round 2 of run eco-5, four pin swaps took the worst path from -47.5 to
    # -7.9 ps in repair's own timing (run probe-1), yet after the route the
    # same path, with the same cells, was back at -47.5 ps. Without them
    # repair reaches -17.0 ps on that database (runs probe-1 and eco-7).
    # Nor does it take buffers out: that merges two nets, and the
    # incremental global route, which follows every change from here on,
    # then merges their routes too, which stopped setup repair in round 2 of
    # run release-1 with GRT-0703 (no segment of the merged route reaches a
    # pin) on the first round's database.
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
    # Each repair step is followed by the routed parasitics of the nets
    # whose pins stay (restore_routed): repair also estimates the nets of
    # the moves that it tries and takes back. Setup repair runs twice, and
    # hold repair until hold is met on the restored parasitics, up to
    # eco(hold_passes) times: after one pass, hold read +8.0 ps in repair's
    # timing and -20.8 ps once the routed parasitics were back (run
    # probe-3).
    # Rebuffering builds each net's tree from the incremental global route.
    # In round 3 of run release-6 that stopped the session with RSZ-0074 on
    # one net (its route reached one of six loads), on the same net again
    # after a whole new global route, and without rebuffering setup repair
    # gained nothing on that database (run probe-13). Such a net goes to
    # the skip list, the session ends with status 4, and flow/flow.mk runs
    # the repair session again with each listed net marked don't-touch,
    # which keeps repair from rebuffering it; the marks come off again
    # before the database is written.
    set skipped {}
    if {[file exists $skip_list]} {
        set in [open $skip_list]
        foreach name [split [string trim [read $in]] \n] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco round $round: $name in $skip_list is no net of $input.odb"
            }
            $net setDoNotTouch 1
            lappend skipped $name
        }
        close $in
        puts "eco round $round: [llength $skipped] nets left alone by repair: [join $skipped {, }]"
    }
    # SLVT from round eco(slvt_round) on, for setup repair alone: each SLVT
    # cell that no other pattern of layout(dont_use) holds back is freed for
    # it. After release-6's round 2 the worst path (-10.0 ps) ran through 14
    # LVT gates that repair could neither size nor rebuffer (run probe-14).
    set slvt {}
    if {$round >= $eco(slvt_round)} {
        foreach cell [get_lib_cells *_ASAP7_75t_SL] {
            set name [get_name $cell]
            set held 0
            foreach pattern $layout(dont_use) {
                if {$pattern ne "*_SL" && [string match $pattern $name]} {
                    set held 1
                }
            }
            if {!$held} {
                lappend slvt $cell
            }
        }
        if {![llength $slvt]} {
            error "eco round $round: no SLVT cell to free for setup repair"
        }
        unset_dont_use $slvt
        puts "eco round $round: [llength $slvt] SLVT cells free for setup repair"
    }
    foreach step {1 2} {
        if {[catch {tee -variable messages [list repair_timing -setup -setup_margin $eco(setup_margin) \
                -repair_tns $route(repair_tns) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]} message]} {
            if {[regexp {RSZ-0074\][^\n]* and net '([^']+)'} $messages -> printed]} {
                set net [printed_net $printed]
                if {[$net getName] in $skipped} {
                    error "eco round $round: rebuffering stopped again on net [$net getName], which the skip list holds"
                }
                set out [open $skip_list a]
                puts $out [$net getName]
                close $out
                puts "eco round $round: rebuffering stopped on net [$net getName] (RSZ-0074); the repair session runs again with that net left alone"
                exit 4
            }
            error $message
        }
        restore_routed $input.spef $connections setup_$step
    }
    if {[llength $slvt]} {
        set_dont_use $slvt
    }
    foreach name $skipped {
        [$block findNet $name] setDoNotTouch 0
    }
    for {set pass 1} {$pass <= $eco(hold_passes)} {incr pass} {
        repair_hold $eco(hold_margin) $eco(hold_buffer_percent) $eco(setup_margin)
        restore_routed $input.spef $connections hold_$pass
        if {[hold_slack] >= 0 && [shift_hold_slack] >= 0} break
    }
    # Hold repair leaves endpoints that it reports as met in its own timing
    # and that miss on the restored parasitics; further passes add nothing
    # (runs probe-6, probe-7 and release-3). Each of them gets a delay cell
    # before its pin (mend_hold), in both modes, and again on the restored
    # parasitics until hold is met there, up to eco(mend_passes) times: one
    # pass on release-3's route met hold in its own timing and read -6.4 ps
    # on the restored parasitics (run probe-10).
    for {set pass 1} {$pass <= $eco(mend_passes)} {incr pass} {
        if {[hold_slack] >= 0 && [shift_hold_slack] >= 0} break
        mend_hold $eco(hold_margin) $eco(setup_margin)
        shift_timing
        mend_hold $eco(hold_margin) $eco(setup_margin)
        layout_timing
        restore_routed $input.spef $connections mend_$pass
    }
    puts [format "eco round %d: after repair, setup %.1f ps, hold %.1f ps, shift-mode hold %.1f ps (new nets on placement estimates)" \
        $round [sta::worst_slack -max -corner slow] [hold_slack] [shift_hold_slack]]

    # Cells that the repair left as they were are locked while the new and
    # resized ones are legalised, so that only those move.
    legalise_changed $masters
    global_connect

    # touched nets: each net that is new or whose pins, or the place or
    # master of a cell on it, changed
    set after [net_pins]
    set touched [dict create]
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        dict set touched $name [$block findNet $name]
    }

    # wires
    # eco(reroute) touched takes off the wires of the touched nets alone, so
    # that every other wire, and the timing on it, stays as it was. all
    # takes off every signal and clock wire, and the router then routes the
    # whole block again from its guides, which moved the worst setup path by
    # tens of ps in each round (round 1 of run release-1: +10.1 ps before
    # the route, -66.4 ps after it, and 58 min in the router). near takes
    # off, besides the touched nets, the wires of every net on a cell within
    # about eco(reroute_radius) um of a changed cell.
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
            set stripped [dict values $touched]
            set bin [expr {max(1, round($eco(reroute_radius) * [$block getDbUnitsPerMicron]))}]
            set near_bins [dict create]
            set near_nets [dict create]
            foreach inst [$block getInsts] {
                set name [$inst getName]
                if {[dict exists $cells $name]
                    && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
                set box [$inst getBBox]
                for {set bx [expr {[$box xMin] / $bin - 1}]} {$bx <= [$box xMax] / $bin + 1} {incr bx} {
                    for {set by [expr {[$box yMin] / $bin - 1}]} {$by <= [$box yMax] / $bin + 1} {incr by} {
                        dict set near_bins $bx,$by 1
                    }
                }
            }
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
                set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
                if {![dict exists $near_bins $x,$y]} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    if {[dict exists $touched [$net getName]] || [dict exists $near_nets [$net getName]]} continue
                    dict set near_nets [$net getName] 1
                    lappend stripped $net
                }
            }
        }
        default {
            error "eco(reroute) is $eco(reroute); it must be all, touched or near"
        }
    }
    # The incremental global route gives new guides to each net whose pins
    # moved to other routing cells; the others keep theirs.
    set destroyed [destroy_wires $stripped]
    puts "eco round $round: [dict size $touched] nets touched, wires of $destroyed nets taken off (eco(reroute) $eco(reroute))"
    global_route -end_incremental
    set unguided 0
    dict for {name net} $touched {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
            if {$unguided < 5} {
                puts "eco round $round: touched net $name has no guides"
            }
            incr unguided
        }
    }
    if {$unguided} {
        error "eco round $round: $unguided touched nets have no guides after the incremental global route"
    }
    write_db ${output}_pre.odb
    file delete -force $access_list
    puts "eco round $round: repaired; the route follows in a session of its own"
    exit
}

# A route try: the repaired database, with the wires of the nets on which
# an earlier try found a pin without access point taken off as well.
open_round ${output}_pre.odb
set block [ord::get_db_block]
set nets {}
if {$try > 1 || [file exists $access_list]} {
    set in [open $access_list]
    foreach name [split [string trim [read $in]] \n] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco round $round: $name in $access_list is no net of ${output}_pre.odb"
        }
        lappend nets $net
    }
    close $in
}
puts "eco round $round, try $try: wires of [destroy_wires $nets] more nets taken off ([llength $nets] named by earlier tries)"

# detailed route
set start [clock seconds]
set command [list detailed_route -output_drc $build/reports/5_3_eco_${round}_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $droute(end_iteration) -verbose 1]
if {[catch {tee -variable messages $command} error]} {
    set pins {}
    if {[info exists messages]} {
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $messages]
    }
    if {![llength $pins]} {
        error "eco round $round: detailed route stopped: $error"
    }
    set out [open $access_list a]
    set named {}
    foreach {- pin} $pins {
        set net [[pin_net $pin] getName]
        puts $out $net
        lappend named "$pin ($net)"
    }
    close $out
    puts "eco round $round, try $try: no access point on [join $named {, }] after [expr {[clock seconds] - $start}] s; their nets go to the next try"
    exit 3
}
unset -nocomplain messages
puts "eco round $round, try $try: detailed route [expr {[clock seconds] - $start}] s"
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
    [sta::worst_slack -max -corner slow] [hold_slack] [shift_hold_slack]]
report_stage 5_3_eco_$round

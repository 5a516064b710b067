# Sign-off timing trim on the routed database: threshold-voltage swaps only,
# no new cell and no new wire.
#
# The ECO rounds time the slow and the fast corner in one session, where the
# port budgets' reference register (at_mean_arrival in the mode SDCs) is the
# one nearest the mean clock arrival at both corners at once. Sign-off times
# each corner in a session of its own, where the reference is the register
# nearest that corner's mean. On the database of run release-10 the two
# choices stood 21.7 ps apart at SS (west_port.skid_data[4]_reg in the flow,
# template_store.read_config_data[0]_reg in sign-off), so every input port's
# budget ended 21.7 ps later in sign-off: ECO round 3 met setup at +2.7 ps in
# the flow, and signoff-13 read -8.1 ps on sts_valid into
# side_effect.init_drain[3]_reg.
#
# This stage times the database as sign-off does: one corner and one mode a
# session, the liberty of that corner alone, the parasitics of the last ECO
# round (FLOW_TRIM_SPEF) read before the SDC. FLOW_TRIM_STEP selects the
# session:
#   swap   func at the slow corner. While the worst setup path is below
#          trim(setup_margin), the combinational LVT or RVT cell with the
#          largest delay on it that has an SLVT twin free under
#          layout(dont_use) is swapped to that twin, up to trim(max_swaps)
#          swaps. The twins share the footprint and the pin shapes, so the
#          routed wires stay. Writes 5_4_trim_swap.odb.
#   check  FLOW_TRIM_MODE (SDC FLOW_TRIM_SDC) at FLOW_TRIM_CORNER on
#          5_4_trim_swap.odb: fails
#          (status 1) on negative hold, and at the slow corner on negative
#          setup too.
# flow/flow.mk runs the swap session, then the three check sessions (func at
# the fast corner, shift at both), and renames the database 5_4_trim.odb
# once all pass.

source $::env(FLOW_DESIGN)/setup.tcl
source [file join [file dirname [info script]] checks.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212

set step $::env(FLOW_TRIM_STEP)
set corner $::env(FLOW_TRIM_CORNER)
set mode $::env(FLOW_TRIM_MODE)
set label "trim $step, $mode at $corner"
if {$step eq "swap" && ($corner ne "slow" || $mode ne "func")} {
    error "$label: the swap session times func at the slow corner"
}

# one corner, as sign-off reads it: standard cells first for ps and fF
foreach flavour $libraries(all_flavours) {
    foreach lib [lsort [glob $build/lib/$corner/asap7sc7p5t_*_${flavour}_*.lib]] {
        read_liberty $lib
    }
}
foreach macro $design(macros) {
    read_liberty $build/lib/$corner/$macro.lib
}
read_db [expr {$step eq "swap" ? "$build/5_3_eco.odb" : "$build/5_4_trim_swap.odb"}]
read_spef $::env(FLOW_TRIM_SPEF)
set ::clock_tree_built 1
read_constraints $::env(FLOW_TRIM_SDC)
if {[lsearch -glob $::check_lines "fail:*"] >= 0} {
    puts "$label: the constraints did not read cleanly"
    exit 1
}

proc worst {side} {
    return [sta::worst_slack -$side]
}

if {$step eq "swap"} {
    set margin $trim(setup_margin)
    # SLVT twins that no other pattern of layout(dont_use) holds back
    proc free_twin {master} {
        global layout
        if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} { return "" }
        if {[get_lib_cells -quiet */$twin] eq ""} { return "" }
        foreach pattern $layout(dont_use) {
            if {$pattern ne "*_SL" && [string match $pattern $twin]} { return "" }
        }
        return $twin
    }
    proc sequential {master} {
        foreach pattern {SDF* DFF* ICG* DHL* DLL*} {
            if {[string match $pattern $master]} { return 1 }
        }
        return 0
    }
    puts [format "%s: before, setup %.1f ps, hold %.1f ps" $label [worst max] [worst min]]
    set swaps {}
    while {[llength $swaps] < $trim(max_swaps)} {
        set slack [worst max]
        if {$slack >= $margin} { break }
        # the worst path as report_checks prints it, the first of the report
        # sorted by slack: on each cell's output pin the delay column is that
        # cell's delay
        tee -variable text -quiet {report_checks -path_delay max -group_path_count 1 -sort_by_slack \
            -format full -digits 3}
        set best ""
        set best_delay -1
        set endpoint ""
        foreach line [split $text \n] {
            if {[regexp {slack \((MET|VIOLATED)\)} $line]} break
            if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} continue
            if {![regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)\s*$} $line \
                    -> delay inst_name pin_name master]} continue
            set inst_name [string map {[ \\[ ] \\]} $inst_name]
            set pin [get_pins -quiet $inst_name/$pin_name]
            if {$pin eq "" || [sta::pin_direction $pin] ne "output" || [sequential $master]} continue
            set twin [free_twin $master]
            if {$twin ne "" && $delay > $best_delay} {
                set best [get_cells $inst_name]
                set best_delay $delay
                set best_twin $twin
            }
        }
        if {$best eq ""} {
            puts [format "%s: the worst path (%.1f ps, into %s) has no cell left to swap" $label $slack $endpoint]
            break
        }
        set name [get_full_name $best]
        set from [get_name [$best liberty_cell]]
        replace_cell $best [lindex [get_lib_cells */$best_twin] 0]
        lappend swaps "$name $from $best_twin"
        puts [format "%s: %.1f ps into %s: %s %s (%.1f ps) to %s" $label $slack $endpoint $name $from \
            $best_delay $best_twin]
    }
    set setup [worst max]
    set hold [worst min]
    puts [format "%s: after %d swaps, setup %.1f ps, hold %.1f ps" $label [llength $swaps] $setup $hold]
    set file [open $build/reports/5_4_trim.swaps w]
    puts $file [join $swaps \n]
    close $file
    record_check setup [expr {$setup >= 0}] [format "%.1f ps, %s" $setup $label]
    record_check hold [expr {$hold >= 0}] [format "%.1f ps, %s" $hold $label]
    write_checks 5_4_trim_swap
    if {$setup < 0 || $hold < 0} { exit 1 }
    write_db $build/5_4_trim_swap.odb
    exit
}

set setup [worst max]
set hold [worst min]
puts [format "%s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
record_check hold [expr {$hold >= 0}] [format "%.1f ps, %s" $hold $label]
if {$corner eq "slow"} {
    record_check setup [expr {$setup >= 0}] [format "%.1f ps, %s" $setup $label]
}
write_checks 5_4_trim_$mode-$corner
if {[lsearch -glob $::check_lines "fail:*"] >= 0} { exit 1 }

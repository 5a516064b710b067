# Scan insertion on the globally placed database: flop swap and chain stitching
source [file join [file dirname [info script]] open.tcl]

read_db $build/3_place_gp.odb
source $design(platform)/setRC.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
set_dont_use $layout(dont_use)

set block [ord::get_db_block]
set db [ord::get_db]
set chains $scan(chains)
set scan_enable [[$block findBTerm $scan(enable)] getNet]

# Replaces an instance by one of another master under the same name, place
# and placement group. The scan flop has pins that the plain flop lacks, so
# it is created anew and the plain flop's nets are carried over by pin name.
# A new instance joins no group, which left the PF registers outside their
# region from here on (run grt-9).
proc replace_master {inst master} {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Names the clock that a flop sees in shift mode: test for the flops behind
# the test clock multiplexer, core for the rest, gated or not.
proc clock_domain {net} {
    set name [$net getName]
    if {![info exists ::clock_domains($name)]} {
        set ::clock_domains($name) [trace_clock $net]
    }
    return $::clock_domains($name)
}

proc trace_clock {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return core
        }
        set cell [$driver getInst]
        if {[string match $::scan(test_mux) [$cell getName]]} {
            return test
        }
        set clock [$cell findITerm CLK]
        if {$clock eq "NULL"} {
            return core
        }
        set net [$clock getNet]
    }
    return core
}

# flop swap
set flops {}
set swapped 0
foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $from -> drive flavour]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst [replace_master $inst $master]
    [$inst findITerm SE] connect $scan_enable
    lappend flops $inst
    incr swapped
}
puts "scan: $swapped flops swapped for SDFH"

# flop records
# Each record is x, y, domain, first-stage flag, instance and clock net.
set records {}
foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock [[$inst findITerm CLK] getNet]
    set domain [clock_domain $clock]
    set first [string match $scan(first_stage) [$inst getName]]
    lappend records [list $x $y $domain $first $inst [$clock getName]]
}

# strips
# Flops are cut west to east into strips of equal count, one a chain. Each
# chain climbs the western half of its strip and comes back down the eastern
# half, so that both ends lie at the south edge with the scan ports. Within
# a bin the flops of one clock branch follow each other.
set records [lsort -integer -index 0 $records]
set total [llength $records]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set bin [expr {round($scan(bin_height) * [$block getDefUnits])}]

proc serpentine {records bin upward} {
    set keyed {}
    foreach record $records {
        lassign $record x y
        set row [expr {$y / $bin}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] [lindex $record 5] \
            [expr {$upward ? $along : -$along}] $record]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -index 1 $keyed]
    set ordered {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

set orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set strip [lsort -integer -index 0 [lrange $records $start [expr {$start + $length - 1}]]]
    set half [expr {$length / 2}]
    set order [concat \
        [serpentine [lrange $strip 0 [expr {$half - 1}]] $bin 1] \
        [serpentine [lrange $strip $half end] $bin 0]]
    lappend orders $order
    incr start $length
}

# domain runs
# The flops behind the test clock multiplexer are gathered into one run
# where the first of them falls, so that a chain passes between the test
# and core clocks at most twice.
set grouped {}
foreach order $orders {
    set core {}
    set test {}
    set first_test -1
    foreach record $order {
        if {[lindex $record 2] eq "test"} {
            if {$first_test < 0} {
                set first_test [llength $core]
            }
            lappend test $record
        } else {
            lappend core $record
        }
    }
    if {$first_test < 0} {
        lappend grouped $core
    } else {
        lappend grouped [linsert $core $first_test {*}$test]
    }
}

# synchroniser ends
# A chain must not end on a synchroniser's first stage, so such a last flop
# trades places with the nearest earlier flop of its domain that is not one.
set orders {}
foreach order $grouped {
    set last [expr {[llength $order] - 1}]
    if {[lindex $order $last 3]} {
        set domain [lindex $order $last 2]
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            set record [lindex $order $index]
            if {![lindex $record 3] && [lindex $record 2] eq $domain} break
        }
        if {$index < 0} {
            error "scan: no flop to end a chain on in place of [[lindex $order $last 4] getName]"
        }
        set moved [lindex $order $last]
        lset order $last [lindex $order $index]
        lset order $index $moved
    }
    lappend orders $order
}

# ports by x
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set box [[$block findBTerm "$scan(in)\[$chain\]"] getBBox]
    lappend ports [list [$box xMin] $chain]
}
set ports [lsort -integer -index 0 $ports]

# stitching
# A lockup latch, open while its clock is low, follows the last flop before
# each change between the test and core clocks. The test branch and the core tree are built
# apart and their skew is unknown here, so the latch gives the shift path
# half a period of hold margin whichever branch comes late.
set lockup_master [$db findMaster $scan(lockup)]
set report [open $build/reports/scan_chains.txt w]
set listing [open $build/scan_chains.txt w]
set lockups 0
foreach order $orders port $ports {
    set chain [lindex $port 1]
    set net [[$block findBTerm "$scan(in)\[$chain\]"] getNet]
    set previous_domain ""
    set changes 0
    set branches 0
    set previous_clock ""
    set previous_inst ""
    foreach record $order {
        lassign $record x y domain first inst
        set clock [[$inst findITerm CLK] getNet]
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$changes"]
            lassign [$previous_inst getLocation] lx ly
            $latch setLocation $lx $ly
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${changes}_q"]
            [$latch findITerm Q] connect $net
            puts $listing "$chain lockup [$latch getName]"
            incr changes
            incr lockups
        }
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            incr branches
        }
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
            [$inst findITerm QN] connect $net
        }
        puts $listing "$chain flop [$inst getName]"
        set previous_domain $domain
        set previous_clock $clock
        set previous_inst $inst
    }
    # The net that tied the output low keeps its other loads under a new name,
    # since write_verilog would otherwise tie the port through its name.
    set out [$block findBTerm "$scan(out)\[$chain\]"]
    set tie [$out getNet]
    $out disconnect
    if {$tie ne "NULL"} {
        $tie rename "$scan(out)_tie_$chain"
    }
    # The chain's end reaches the port through a gate that holds it low
    # while scan_en is low, so that the port stays known in the functional
    # mode (the RTL ties it low, and no scan flop has a reset), and then
    # through a port buffer. Both start beside the last flop; incremental
    # placement then moves them toward the pin.
    lassign [$previous_inst getLocation] bx by
    lassign $layout(port_gate) gate_cell gate_in gate_enable gate_out
    set gate [odb::dbInst_create $block [$db findMaster $gate_cell] "$scan(out)_gate_$chain"]
    $gate setLocation $bx $by
    $gate setPlacementStatus PLACED
    [$gate findITerm $gate_in] connect $net
    [$gate findITerm $gate_enable] connect $scan_enable
    set net [odb::dbNet_create $block "$scan(out)_gated_$chain"]
    [$gate findITerm $gate_out] connect $net
    lassign $layout(port_buffer) buffer_cell buffer_in buffer_out
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] "$scan(out)_buffer_$chain"]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    [$buffer findITerm $buffer_in] connect $net
    set net [odb::dbNet_create $block "$scan(out)\[$chain\]"]
    [$buffer findITerm $buffer_out] connect $net
    $out connect $net
    set length [llength $order]
    set line [format "chain %d: %d flops, %d inversions (%s), %d lockup latches, %d clock branch changes, ends on %s" \
        $chain $length $length [expr {$length % 2 ? "inverting" : "true"}] $changes $branches [$previous_inst getName]]
    puts $report $line
    puts "scan: $line"
}
close $listing
close $report
puts "scan: $lockups lockup latches"

# placement of the new cells
read_constraints $::env(FLOW_SDC)
global_connect
global_placement -incremental -timing_driven -routability_driven \
    -density $place(density) -pad_left $place(pad_left) -pad_right $place(pad_right)
global_connect
estimate_parasitics -placement

# checks and report
check_macros
check_supply_pins
check_endpoints
report_stage 3_scan
write_checks 3_scan
write_db $build/3_scan.odb
write_verilog $build/3_scan.v

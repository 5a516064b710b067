source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] regions.tcl]

read_db $build/3_place.odb
read_constraints $::env(FLOW_SDC)
source $design(platform)/setRC.tcl
set_routing_layers -signal $routing(signal_layers) -clock $routing(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $layout(dont_use)
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder puts macros on a macro tree of their own, which clocks
# them well before their registers. Their pins come off before the tree and
# join the register tree's leaves after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $cts(macro_clock_pin)]
    lappend macro_clocks $pin [$pin getNet]
    $pin disconnect
}

# clock tree
# The builder's own allowance for the clock gates' subtrees overshoots (the
# gates with eight registers came 130 ps after those with 192), so it is
# left out and the branches are balanced below.
# No non-default rules: every gated subtree's root got double spacing, the
# global route overflowed and spent over 40 extra passes taking the rules
# off the PF clock gates' roots one at a time (run grt-12, stopped after
# 88 min). Without them it ended with no overflow (run grt-14).
# No dummy loads: the builder put 1,268 of them on the trees, three on each
# 32-register PF clock gate, whose trees overlap in the PF register file
# where detailed routing stalled (runs/routing.rst); the branches are
# balanced below with delay cells at their gates instead.
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_enable -repair_clock_nets -no_insertion_delay -dont_use_dummy_load -apply_ndr none

# SRAM clock pins on the register tree
# Each pin joins the leaf net nearest to it among those below its old net
# that clock registers, reached through tree buffers only, so that neither a
# clock gate nor a mid-tree level comes in between. This comes ahead of the
# balancing, which then counts the macros' pin load.
foreach {pin root} $macro_clocks {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nets [list $root]
    set leaves {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$iterm getSigType] eq "CLOCK" && ![string match ICG* [[$inst getMaster] getName]]} {
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {$registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves $net
        }
    }
    set nearest $root
    set distance -1
    foreach net $leaves {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < 0 || $gap < $distance} {
            set nearest $net
            set distance $gap
        }
    }
    $pin connect $nearest
    puts [format "macro clock: %s on %s, %.1f um from its driver" [[$pin getInst] getName] \
        [$nearest getName] [ord::dbu_to_microns [expr {max($distance, 0)}]]]
}

# clock port buffers
# buffer_ports leaves the clock ports alone, and the builder puts the root
# buffer at the centre of its sinks, so that the constraints' driving cell
# drove the whole wire from the pin to the root: clkbuf_0_clk/A at
# 323.6 ps of slew at SS against the limit of 320 ps, 126 um from the clk
# pin on the west edge (sign-off run signoff-9, database of run release-3).
# Each port in cts(port_buffers) gets a buffer of the tree's root size on
# the core's edge beside its pin, which drives that wire instead. It is
# named as a tree buffer (clkbuf_port_PORT, with the number that
# insert_buffer appends), so that the walks above and below and the tree's
# locking in detailed placement take it as one.
proc clock_port_buffer {port} {
    global cts
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port buffer: no port $port, or no net on it"
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        error "clock port buffer: port $port has no pin shape"
    }
    set box [[lindex $pins 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {![llength $loads]} {
        error "clock port buffer: nothing on the net of port $port"
    }
    insert_buffer -buffer_cell $cts(root_buffer) -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_port_$port -net_name clkbuf_port_net_$port
    set iterms [[$bterm getNet] getITerms]
    set inst [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "NULL"}]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cts(root_buffer)} {
        error "clock port buffer: port $port drives [llength $iterms] pins after insert_buffer, not one buffer"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "clock port buffer: %s at (%.1f, %.1f) um drives %d loads of port %s" [$inst getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $loads] $port]
}
foreach port $cts(port_buffers) {
    clock_port_buffer $port
}

# propagated clocks
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# branch handles
# A branch is the set of registers behind one clock gate, or behind one leaf
# buffer of the ungated tree. Its handle is the gate's clock pin or the leaf
# buffer's input, where a delay chain can go without touching other branches.
# A register that hangs on a net that also feeds the tree is a branch of its
# own, handled at its clock pin.
# Registers behind the APB clock multiplexer are on pclk and left alone.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A group buffer of the leaf clusters below counts as its registers.
proc registers_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match clock_group_* [[$iterm getInst] getName]]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match ICG* [$master getName]] || [string match BUF* [$master getName]] \
                || [string match HB* [$master getName]]} {
            return 0
        }
    }
    return 1
}

proc branch_handle {net} {
    set name [$net getName]
    if {[info exists ::handles($name)]} {
        return $::handles($name)
    }
    set leaf ""
    set handle ""
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} {
            set handle $leaf
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set handle [$driver findITerm CLK]
            break
        }
        if {![string match BUF* $master] && ![string match HB* $master]} break
        if {$leaf eq "" && ![string match clock_group_* [$driver getName]]} {
            set leaf [expr {[registers_only $net] ? [$driver findITerm A] : "register"}]
        }
        set net [[$driver findITerm A] getNet]
    }
    set ::handles($name) $handle
    return $handle
}

proc branch_arrivals {} {
    array unset ::handles
    set branches [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set handle [branch_handle [$clock getNet]]
        if {$handle eq ""} continue
        if {$handle eq "register"} {
            set handle $clock
        }
        set pin [get_pins -quiet [$inst getName]/CLK]
        if {$pin eq "" || [get_property $pin is_register_clock] != 1} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk"} continue
        dict lappend branches $handle [get_property $pin arrival_max_rise]
    }
    set means [dict create]
    dict for {handle arrivals} $branches {
        dict set means $handle [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}

proc arrival_spread {means} {
    set values [lsort -real [dict values $means]]
    return [format "%d branches, mean arrival %.1f to %.1f ps" [llength $values] [lindex $values 0] [lindex $values end]]
}

# pure register leaves
# Without the builder's allowance, the tree puts clock gates and registers
# on one leaf net. The registers and macro pins of such a net get a leaf
# buffer of their own, so that each branch is balanced at one pin.
# The nets on the clock pins of registers and macros, by name, in the
# order of their first instance.
proc sink_clock_nets {} {
    global cts
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} continue
        set clock [$inst findITerm [expr {[$master isBlock] ? $cts(macro_clock_pin) : "CLK"}]]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        dict set nets [[$clock getNet] getName] [$clock getNet]
    }
    return $nets
}
set clock_nets [sink_clock_nets]
set isolated 0
dict for {name net} $clock_nets {
    set driver [clock_driver $net]
    if {[registers_only $net] || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set sinks {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [string match BUF* $master] || [string match HB* $master]} continue
        if {![[$inst getMaster] isBlock] && [$iterm getSigType] ne "CLOCK"} continue
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    if {![llength $sinks]} continue
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]]
    insert_buffer -buffer_cell $cts(root_buffer) -load_pins $sinks -location $location \
        -buffer_name clock_leaf_$isolated -net_name clock_leaf_net_$isolated
    incr isolated
}
puts "clock tree: $isolated leaf nets split from their clock gates"
estimate_parasitics -placement

# leaf clusters
# The registers behind one PF clock gate spread with the bit slices across
# the PF register file, so that the builder's leaf nets there spanned up to
# 100 um and carried 46 fF of wire: 249 ps of clock slew at TT against a
# limit of 60 ps, on 2,120 PF register clock pins (database of run final-2).
# Each leaf net whose registers and driver spread over more than
# cts(leaf_span) (half the perimeter of their box) gets a buffer for each
# group of registers within cts(cluster_span) and cts(cluster_size), at the
# group's centre (moved there, since insert_buffer may leave it beside the
# driver); the groups come from halving the registers along the
# longer side of their box. The registers of a leaf net that also clocks
# SRAMs are grouped whatever their spread, and the SRAM clock pins keep the
# leaf driver to themselves: two template macros' pins on one leaf net left
# its registers at 66 ps of clock slew at TT (route-8 database, extracted).
# This comes ahead of the balancing, which then counts the extra level.
proc leaf_groups {points span size} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] < 2 || ($width + $height <= $span && [llength $points] <= $size)} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span $size] \
        [leaf_groups [lrange $sorted $half end] $span $size]]
}

set leaf_nets [dict filter [sink_clock_nets] script {name net} {
    set driver [clock_driver $net]
    expr {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && [registers_only $net]}
}]
set spread 0
set grouped 0
dict for {name net} $leaf_nets {
    set driver [clock_driver $net]
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set points {}
    set macros 0
    set xs [list [ord::dbu_to_microns $driver_x]]
    set ys [list [ord::dbu_to_microns $driver_y]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            incr macros
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        lappend points [list $x $y [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $iterm]
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {![llength $points] || ($span <= $cts(leaf_span) && !$macros)} continue
    incr spread
    foreach group [leaf_groups $points $cts(cluster_span) $cts(cluster_size)] {
        set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
        insert_buffer -buffer_cell $cts(root_buffer) -net [get_nets -of_objects [lindex $group 0 2]] \
            -load_pins [lmap point $group {lindex $point 2}] -location [list $x $y] \
            -buffer_name clock_group_$grouped -net_name clock_group_net_$grouped
        [[[[lindex $group 0 3] getNet] getFirstOutput] getInst] setLocation \
            [expr {int([ord::microns_to_dbu $x])}] [expr {int([ord::microns_to_dbu $y])}]
        incr grouped
    }
}
puts "clock tree: $spread leaf nets split (registers over more than $cts(leaf_span) um, or beside SRAM clock pins), $grouped group buffers"
estimate_parasitics -placement

# branch balancing
# Each early branch gets a chain of delay cells at its handle, sized from
# the cells' delay at the slow corner with about 1 fF of load; a few rounds
# take up what the first estimate missed. The target is the latest branch.
# Each cell is moved onto its handle, since insert_buffer left chains beside
# the driver, where the last weak delay cell drove the whole wire to a PF
# clock gate (12 fF, 227 ps of slew and a branch 270 ps late, run grt-9).
proc add_delay {handle deficit} {
    global cts
    lassign [$handle getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set pin [get_pins [[$handle getInst] getName]/[[$handle getMTerm] getName]]
    set added 0
    while {$deficit > $cts(balance_tolerance)} {
        set chosen ""
        foreach {cell delay} $cts(delay_cells) {
            if {$delay <= $deficit + $cts(balance_tolerance)} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} break
        insert_buffer -buffer_cell $chosen -net [get_nets -of_objects $pin] -load_pins $pin \
            -location $location -buffer_name clock_balance_$::inserted -net_name clock_balance_net_$::inserted
        [[[$handle getNet] getFirstOutput] getInst] setLocation $x $y
        set deficit [expr {$deficit - [dict get $cts(delay_cells) $chosen]}]
        incr ::inserted
        incr added
    }
    return $added
}

set file [open $build/reports/4_cts_balance.rpt w]
set means [branch_arrivals]
puts $file "before balancing: [arrival_spread $means]"
set inserted 0
for {set round 1} {$round <= $cts(balance_rounds)} {incr round} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set changed 0
    dict for {handle mean} $means {
        if {$target - $mean > $cts(balance_tolerance)} {
            incr changed [add_delay $handle [expr {$target - $mean}]]
        }
    }
    estimate_parasitics -placement
    set means [branch_arrivals]
    puts $file "round $round: $changed delay cells, target [format %.1f $target] ps, [arrival_spread $means]"
    if {!$changed} break
}
puts $file "$inserted delay cells in all"

# tree legalisation
join_regions
set_placement_padding -global -left $place(detail_pad) -right $place(detail_pad)
detailed_placement

# settling after legalisation
# The legaliser moves the delay cells of a chain, which all stand on their
# handle, up to 20 um apart, and a weak delay cell then drives a long wire:
# on the tree of run empty-2 the branches' mean arrivals spread from 596.4
# to 617.9 ps before legalisation and from 598.6 to 757.4 ps after it (one
# bank's merge gate behind three HB1 cells 4 to 20 um apart). The worst
# setup path of run final-3 was launched 105 ps after its capture at SS
# from such a spread. Each settling round measures the legalised tree,
# takes out of each late branch the chain cell whose delay best matches
# the excess, gives each early branch cells as above, and legalises again.
# Delay cells that come out are joined across: their input net takes
# their loads.
proc chain_cells {handle} {
    set chain {}
    set net [$handle getNet]
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq "NULL" || ![string match clock_balance_* [$driver getName]]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

proc remove_delay_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    [$inst findITerm Y] disconnect
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc cell_delay {inst} {
    set name [$inst getName]
    return [expr {[get_property [get_pins $name/Y] arrival_max_rise] \
        - [get_property [get_pins $name/A] arrival_max_rise]}]
}

for {set round 1} {$round <= $cts(settle_rounds)} {incr round} {
    estimate_parasitics -placement
    set means [branch_arrivals]
    puts $file "settling $round, legalised: [arrival_spread $means]"
    set removed 0
    set added 0
    dict for {handle mean} $means {
        set excess [expr {$mean - $target}]
        if {$excess > $cts(balance_tolerance)} {
            set best ""
            set error $excess
            foreach inst [chain_cells $handle] {
                set miss [expr {abs($excess - [cell_delay $inst])}]
                if {$miss < $error} {
                    set best $inst
                    set error $miss
                }
            }
            if {$best ne ""} {
                remove_delay_cell $best
                incr removed
            }
        } elseif {-$excess > $cts(balance_tolerance)} {
            incr added [add_delay $handle [expr {-$excess}]]
        }
    }
    puts $file "settling $round: $removed delay cells out, $added in, target [format %.1f $target] ps"
    if {!$removed && !$added} break
    join_regions
    detailed_placement
}
estimate_parasitics -placement
puts $file "settled: [arrival_spread [branch_arrivals]]"
close $file

# scan order by clock branch
# The chains were stitched by location before the tree, so that neighbouring
# flops often hang on different leaf nets, whose skew at the fast corner
# their links then need hold cells for. Within each run of flops between
# lockup latches the ends stay, and the flops between follow each other by
# leaf net, the nets in the order in which they first come.
proc restitch_by_leaf {listing report} {
    set block [ord::get_db_block]
    set runs {}
    set run {}
    set chain ""
    set file [open $listing]
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        if {![regexp {^(\d+) (flop|lockup) (\S+)$} $line -> number kind name]} {
            error "scan order: cannot read '$line' in $listing"
        }
        if {$number ne $chain || $kind eq "lockup"} {
            if {[llength $run]} {
                lappend runs $run
            }
            set run {}
            set chain $number
        }
        if {$kind eq "flop"} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "scan order: no flop $name in the database"
            }
            lappend run $inst
        }
    }
    close $file
    if {[llength $run]} {
        lappend runs $run
    }

    set before 0
    set after 0
    set orphans {}
    foreach run $runs {
        set leaves [dict create]
        foreach inst [lrange $run 1 end-1] {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set order [concat [lindex $run 0] {*}[dict values $leaves] [lindex $run end]]
        for {set index 1} {$index < [llength $run]} {incr index} {
            foreach {list counter} [list $run before $order after] {
                set net_a [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]
                set net_b [[[lindex $list $index] findITerm CLK] getNet]
                if {$net_a ne $net_b} {
                    incr $counter
                }
            }
        }
        if {$order eq $run} continue
        for {set index 1} {$index < [llength $order]} {incr index} {
            set scan_in [[lindex $order $index] findITerm SI]
            set old [$scan_in getNet]
            set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
            if {$old eq $source} continue
            set driver [$old getFirstOutput]
            $scan_in disconnect
            $scan_in connect $source
            if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                lappend orphans [$driver getInst]
            }
        }
    }

    # Buffers that repair had put on a scan link and that now drive nothing
    set removed 0
    while {[llength $orphans]} {
        set inst [lindex $orphans 0]
        set orphans [lrange $orphans 1 end]
        set output [$inst getFirstOutput]
        set net [$output getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        set input [[$inst findITerm A] getNet]
        $output disconnect
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        incr removed
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [llength [$input getITerms]] == 1 \
                && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend orphans [$driver getInst]
        }
    }
    set line "scan order: [llength $runs] runs, links between leaf nets $before before and $after after, $removed link buffers removed"
    puts $line
    set file [open $report w]
    puts $file $line
    close $file
}
restitch_by_leaf $build/scan_chains.txt $build/reports/4_cts_scan_order.rpt

# propagated clocks
# The port budgets count from the mean clock arrival, which the SDC takes
# from the built tree only when read again.
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
tee -file $build/reports/4_cts_pre_repair.rpt -quiet {report_wns -digits 1}
tee -file $build/reports/4_cts_pre_repair.rpt -append -quiet {report_tns -digits 1}
tee -file $build/reports/4_cts_pre_repair.rpt -append -quiet {report_worst_slack -min -digits 1}

# timing repair
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $cts(setup_margin)
repair_hold $cts(hold_margin) $cts(hold_buffer_percent)
global_connect

# detailed placement
# The tree's cells and the clock gates stay where the settling left them:
# only repair's cells move.
join_regions
set tree_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[regexp {^(clkbuf_|clock_)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend tree_cells $inst
    }
}
detailed_placement
foreach inst $tree_cells {
    $inst setPlacementStatus PLACED
}
optimize_mirroring
estimate_parasitics -placement

# clock reports
# The fakeram views themselves ask 50 ps of hold on each input, so repair
# gives the macros no margin of their own; their worst inputs are listed.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set file $build/reports/4_cts.clock.rpt
tee -file $file -quiet {report_clock_skew -setup -corner slow -digits 1}
tee -file $file -append -quiet {report_clock_skew -hold -corner fast -digits 1}
tee -file $file -append -quiet {report_clock_latency -include_internal_latency -digits 1}
tee -file $file -append -quiet [list report_checks -path_delay min -corner fast -to $macro_inputs \
    -group_path_count 20 -format end -digits 1]
tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -violators}
set out [open $build/reports/4_cts_balance.rpt a]
puts $out "after repair: [arrival_spread [branch_arrivals]]"
close $out

# checks and report
check_macros
check_cells
check_supply_pins
check_endpoints
report_stage 4_cts
write_checks 4_cts
write_db $build/4_cts.odb

# Worst setup slack of every bank's distribution and return paths at the slow corner

# design and parasitics
source [file join [file dirname [info script]] open_check.tcl]
open_check bank_paths func.sdc

# Synthesis names each flop after the RTL variable it holds, in the module
# that holds it: the issue unit's bus registers are issue.op_*, the station's
# g_channel[c].station.bank_op_*, a bank's merged word
# g_channel[c].g_bank[i].bank.merged_data and the return station's word
# g_channel[c].station.ret_data.
proc cells {pattern} {
    set found [get_cells -hier -quiet -regexp $pattern]
    if {![llength $found]} {
        puts "bank_paths: FAIL, no cell matches $pattern"
        exit 1
    }
    return $found
}

proc word_cells {bus word} {
    set found {}
    foreach cell [cells [format {^%s\[[0-9]+\]_reg$} $bus]] {
        regexp {\[([0-9]+)\]_reg$} [get_full_name $cell] -> bit
        if {$bit / 32 == $word} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        puts "bank_paths: FAIL, no flop holds word $word of $bus"
        exit 1
    }
    return $found
}

# Returns {slack startpoint endpoint} of the worst path, or an empty list.
proc worst_path {from to} {
    set worst {}
    foreach path [find_timing_paths -from $from -to $to -path_delay max -corner slow \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# paths
set issue [cells {^issue\..*}]
set bank_rows {}
set channel_rows {}
for {set channel 0} {$channel < 4} {incr channel} {
    set outbound [cells [format {^g_channel\[%d\]\.station\.bank_op_.*_reg$} $channel]]
    set outbound_gates [cells [format {^g_channel\[%d\]\.station\.op_[ab]_gate\..*} $channel]]
    set return_station [concat \
        [word_cells [format {g_channel\[%d\]\.station\.ret_data} $channel] 0] \
        [cells [format {^g_channel\[%d\]\.station\.ret_(valid|uncorrectable)_reg$} $channel]]]

    for {set position 0} {$position < 4} {incr position} {
        set bank [format {^g_channel\[%d\]\.g_bank\[%d\]\.bank\.} $channel $position]
        set inputs [cells "$bank\input_.*_reg\$"]
        set merged [concat \
            [word_cells "$bank\merged_data" 0] \
            [cells "$bank\(ret_valid|ret_uncorrectable\)_reg\$"]]
        lappend bank_rows [list "bank [expr {4 * $channel + $position}]" \
            [worst_path $outbound $inputs] [worst_path $merged $return_station]]
    }

    lappend channel_rows [list "channel $channel" \
        [worst_path $issue [concat $outbound $outbound_gates]] [worst_path $return_station [all_registers]]]
}

# table
set rows [concat $bank_rows $channel_rows]
set lines [list \
    "Spine setup slack (ps) at the slow corner, [file tail $database][expr {$spef ne "" ? ", [file tail $spef]" : ", placement parasitics"}]" \
    "A bank row runs from the station into the bank's input register and from the bank's merged register" \
    "into the return station. A channel row runs from the issue register into the station and from the" \
    "return station into the completion queue." \
    "" \
    [format "%-10s %12s  %-50s %-50s %12s  %-50s %s" \
        row distribution start end return start end]]
set misses {}
set worst_slack {}
foreach row $rows {
    lassign $row name distribution_path return_path
    set fields [list $name]
    foreach path [list $distribution_path $return_path] direction {distribution return} {
        if {![llength $path]} {
            lappend misses "$name $direction has no path"
            lappend fields - - -
            continue
        }
        lassign $path slack start end
        if {$slack <= 0} {
            lappend misses "$name $direction [format %.1f $slack] ps"
        }
        if {![llength $worst_slack] || $slack < [lindex $worst_slack 0]} {
            set worst_slack [list $slack "$name $direction"]
        }
        lappend fields [format %.1f $slack] $start $end
    }
    lappend lines [format "%-10s %12s  %-50s %-50s %12s  %-50s %s" {*}$fields]
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
foreach line $lines {
    puts $line
}

if {[llength $misses]} {
    puts "bank_paths: FAIL, [llength $misses] of [expr {2 * [llength $rows]}] spine groups miss: [join $misses {, }] (table in $report)"
    exit 1
}
puts "bank_paths: pass, worst spine slack [format %.1f [lindex $worst_slack 0]] ps ([lindex $worst_slack 1]), table in $report"

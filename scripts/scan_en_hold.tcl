# Hold and setup of the scan enable in its shift-mode window, slow and fast corners

# design and parasitics
source [file join [file dirname [info script]] open_check.tcl]
open_check scan_en_hold shift.sdc

# The integration notes (section Scan) let scan_en change from 1.0 to 4.0 ns
# after the rising edge of clk at the pin. CHECK_SCAN_EN_WINDOW moves the
# window for the check's own tests.
set window {1000 4000}
if {[info exists ::env(CHECK_SCAN_EN_WINDOW)] && $::env(CHECK_SCAN_EN_WINDOW) ne ""} {
    set window $::env(CHECK_SCAN_EN_WINDOW)
}
lassign $window earliest latest

# The shift mode holds scan_en at 1. Here it is free, with the window's
# delays counted from the clock edge at the pin, so every SE and clock-gate
# test-enable pin is timed against the edge before and after a change.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max $latest [get_ports scan_en]
set_input_delay -clock clk -min $earliest [get_ports scan_en]

# Every scan flop's SE pin must be reached, or the check has nothing to judge.
set enables [get_pins -hierarchical -quiet -filter "direction == input" */SE]
set lines [list \
    "scan_en window [format %.1f [expr {$earliest / 1000.0}]] to [format %.1f [expr {$latest / 1000.0}]] ns after the clk edge at the pin, shift mode" \
    "[file tail $database][expr {$spef ne "" ? ", [file tail $spef]" : ", placement parasitics"}], [llength $enables] SE pins" \
    "" \
    [format "%-6s %-6s %10s %10s  %s" corner check slack endpoints worst]]
set misses {}
foreach corner {slow fast} {
    foreach check {min max} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $check -corner $corner \
                       -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set name [expr {$check eq "min" ? "hold" : "setup"}]
        if {![llength $paths]} {
            lappend misses "$corner $name has no path"
            lappend lines [format "%-6s %-6s %10s %10s  %s" $corner $name - 0 -]
            continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        set slack [get_property $worst slack]
        if {$slack < 0} {
            lappend misses "$corner $name [format %.1f $slack] ps"
        }
        if {$check eq "min" && [llength $paths] < [llength $enables]} {
            lappend misses "$corner $name reaches [llength $paths] endpoints, fewer than the [llength $enables] SE pins"
        }
        lappend lines [format "%-6s %-6s %10.1f %10d  %s" $corner $name $slack [llength $paths] \
                           [get_full_name [get_property $worst endpoint]]]
    }
}

file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
foreach line $lines {
    puts $line
}

if {![llength $enables]} {
    puts "scan_en_hold: FAIL, no SE pin in the design"
    exit 1
}
if {[llength $misses]} {
    puts "scan_en_hold: FAIL, [join $misses {, }] (table in $report)"
    exit 1
}
puts "scan_en_hold: pass (table in $report)"

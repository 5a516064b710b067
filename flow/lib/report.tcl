# Stage report: setup at the slow corner, hold at the worse of the slow and
# the fast corner. On the detailed route of run release-2 hold read
# -43.3 ps at the fast corner and -77.3 ps at the slow one
# (g_channel[1].g_bank[0].bank.input_keep[12]_reg/D), which sign-off
# checks too.

proc report_stage {stage} {
    set file $::build/reports/$stage.timing.rpt
    tee -file $file -quiet {report_checks -path_delay max -corner slow -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    foreach corner {fast slow} {
        tee -file $file -append -quiet [list report_checks -path_delay min -corner $corner -group_path_count 3 \
            -format full_clock_expanded -digits 1]
    }
    tee -file $file -append -quiet {report_wns -digits 1}
    tee -file $file -append -quiet {report_tns -digits 1}
    tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -file $file -append -quiet {report_design_area}
    report_units $file

    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr total
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {$total ? 100.0 * $slvt / $total : 0}]
    set wns [expr {min(0.0, [sta::worst_slack -max -corner slow])}]
    set tns [sta::total_negative_slack -max -corner slow]
    set hold [hold_slack]
    set summary [format "%s: setup wns %.1f ps, tns %.1f ps (slow); hold worst %.1f ps (slow and fast); %d cells, SLVT %.1f%%" \
        $stage $wns $tns $hold $total $share]
    puts $summary
    set out [open $file a]
    puts $out $summary
    close $out
}

# Worst setup slack, failing endpoints and their total by unit, the unit
# being the endpoint's first level of hierarchy (a bank or station by channel,
# top for registers of the top module, ports for outputs).
proc report_units {file} {
    tee -variable ends -quiet {report_checks -path_delay max -corner slow -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1}
    set units {}
    foreach line [split $ends \n] {
        if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> endpoint slack]} continue
        set endpoint [string map {\\ {}} $endpoint]
        if {![regexp {^(g_channel\[\d+\]\.(?:g_bank\[\d+\]\.bank|station))\.} $endpoint -> unit]} {
            set unit [lindex [split $endpoint .] 0]
            if {$unit eq $endpoint} {
                set unit [expr {[string match */* $endpoint] ? "top" : "ports"}]
            }
        }
        if {![dict exists $units $unit]} {
            dict set units $unit [list $slack 0 0.0]
        }
        lassign [dict get $units $unit] worst failing total
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        dict set units $unit [list [expr {min($worst, $slack)}] $failing $total]
    }
    set out [open $file a]
    puts $out [format "\n%-40s %10s %8s %12s" unit "worst ps" failing "total ps"]
    foreach {unit figures} [lsort -stride 2 -real -index {1 0} $units] {
        lassign $figures worst failing total
        puts $out [format "%-40s %10.1f %8d %12.1f" $unit $worst $failing $total]
    }
    close $out
}

# worst hold slack over the slow and the fast corner
proc hold_slack {} {
    return [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
}

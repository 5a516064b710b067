# Stage checks, written to reports/STAGE.checks as pass and fail lines

set ::check_lines {}

proc record_check {name passed detail} {
    set verdict [expr {$passed ? "pass" : "fail"}]
    lappend ::check_lines "$verdict: $name: $detail"
    puts "check $verdict: $name: $detail"
}

proc write_checks {stage} {
    set file [open $::build/reports/$stage.checks w]
    puts $file [join $::check_lines \n]
    close $file
}

# Reads the SDC and fails on every warning that it raises, which is how
# OpenSTA reports a name that matches nothing (STA-0366, STA-0363, ...).
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $messages]
    record_check sdc [expr {[llength $warnings] == 0}] \
        "[llength $warnings] warnings reading $sdc [join $warnings {; }]"
}

proc check_endpoints {} {
    tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    set findings [regexp -all -inline -line {^Warning: .*$} $messages]
    set lines [llength [split [string trim $messages] \n]]
    record_check constrained [expr {[string trim $messages] eq ""}] \
        "check_setup gave $lines lines [join $findings {; }]"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend problems "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    record_check macros [expr {[llength $problems] == 0}] \
        "[expr {[llength $boxes] / 2}] macros [join $problems {; }]"
}

proc check_supply_pins {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    record_check supply_pins [expr {[llength $open] == 0}] \
        "[llength $open] supply pins on no net [lrange $open 0 9]"
}

proc check_grid {} {
    foreach net {VDD VSS} {
        set failed [catch {check_power_grid -net $net -error_file $::build/reports/grid_$net.rpt} message]
        record_check "grid $net" [expr {!$failed}] [expr {$failed ? $message : "every shape and instance connected"}]
    }
}

proc check_cells {} {
    set failed [catch {check_placement -verbose -report_file_name $::build/reports/placement.rpt} result]
    set passed [expr {!$failed && ($result eq "" || $result == 0)}]
    record_check placement $passed "check_placement: [string trim $result]"
}

# Database, constraints and parasitics for a timing check on a layout stage

# Reads CHECK_DATABASE with the SDC of one mode, and CHECK_SPEF when it is set,
# else placement parasitics. Sets database, report and spef.
proc open_check {check sdc} {
    global database report spef design
    foreach name {CHECK_DATABASE CHECK_REPORT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "$check: FAIL, $name is not set"
            exit 1
        }
    }
    set database $::env(CHECK_DATABASE)
    set report $::env(CHECK_REPORT)
    set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
    foreach file [concat [list $database] $spef] {
        if {![file isfile $file]} {
            puts "$check: FAIL, no file at $file"
            exit 1
        }
    }

    set root [file normalize [file join [file dirname [info script]] ..]]
    uplevel #0 [list source [file join $root flow lib open.tcl]]

    # The SDC propagates the clocks only once a clock tree is built, that is
    # from stage 4 on.
    set ::clock_tree_built [expr {[regexp {^(\d+)_} [file tail $database] -> stage] && $stage >= 4}]
    read_db $database
    read_sdc [file join $root constraints $sdc]
    if {$spef ne ""} {
        read_spef $spef
    } else {
        source $design(platform)/setRC.tcl
        estimate_parasitics -placement
    }
}

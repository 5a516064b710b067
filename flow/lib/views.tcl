source [file join [file dirname [info script]] open.tcl]

proc fail {message} {
    error "views: FAIL, $message"
}

set top $::env(FLOW_TOP)
set views $build/views
if {[info exists ::env(FLOW_MODE)]} {
    set inputs [list $build/6_final.odb $views/$top.spef $::env(FLOW_SDC)]
} else {
    set inputs [list $build/6_final.odb $build/6_final.spef]
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}

read_db $build/6_final.odb

if {[info exists ::env(FLOW_MODE)]} {
    # constraints of one mode
    # Written rather than copied: the port budgets keep this layout's
    # reference pins and need no sign-off script. A name that matches
    # nothing would silently drop its constraint from the view, so any
    # warning while reading stops the session.
    read_spef $views/$top.spef
    set ::clock_tree_built 1
    tee -variable messages [list read_sdc $::env(FLOW_SDC)]
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $messages]
    if {[llength $warnings]} {
        fail "$::env(FLOW_SDC) gave [llength $warnings] warnings: [join $warnings {; }]"
    }
    write_sdc -no_timestamp $views/$top.$::env(FLOW_MODE).sdc
} else {
    # parasitics
    # The final stage's extraction uses the platform's one process model, so
    # the one SPEF serves every corner.
    file copy -force $build/6_final.spef $views/$top.spef

    # abstract
    # Each layer that the block uses is obstructed whole, as in the kit's SRAM
    # views, and the supply pins are the M9 straps.
    set lef $views/$top.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set file [open $lef]
    set pins [regexp -all -line {^  PIN } [read $file]]
    close $file
    set ports [llength [[ord::get_db_block] getBTerms]]
    if {$pins != $ports} {
        fail "$lef has $pins pins for $ports ports"
    }

    # netlists
    # The plain netlist leaves out the cells that have no timing view, which
    # are the fill, decap and tap cells. The power-aware one keeps every cell.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/$top.v
    write_verilog -include_pwr_gnd $views/$top.pwr.v
}

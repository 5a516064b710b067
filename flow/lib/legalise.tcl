# Legalisation of the cells that repair changed, for the global-route repair
# and the ECO rounds

source [file join [file dirname [info script]] regions.tcl]

# Master of every cell, by name, for legalise_changed.
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalises the cells that repair added or resized since cell_masters gave
# MASTERS: the others are locked meanwhile, so that only those move. With
# every cell free, legalisation inside an incremental global route moved
# most of the 65,000 cells a little and the route then stopped on a wrapped
# edge usage (GRT-0229, runs/routing.rst). With the others locked, the
# legaliser can find no room for a changed cell in a crowded spot of its
# region: a resized flop in channel 0 stopped the global-route repair of
# run empty-1 with DPL-0017, and a hold cell the first ECO round of run
# eco-3 with DPL-0036. Each retry in legalise(retries) is a radius and a
# largest move, in um: the locked cells within the radius of each cell that
# the legaliser names are set free, and the legaliser may move cells that
# far (0 keeps its default of 500 sites and 100 rows). The hold cell of
# eco-3 found no site with 6 cells set free within 30 um, so it stood where
# few cells are, and only a longer move can place it.
# A resized cell that the legaliser names goes back to the master it had
# before repair, without using a retry: it fitted there with that master.
# The cell that DPL-0017 names need not be one that repair changed: when a
# cell of a region finds no site, the legaliser places the whole region
# again from its edges and names the cell that it cannot place then (run
# grt-17, an unchanged bank flop). The ECO rounds therefore drop the
# regions first (flow/lib/eco.tcl). Returns the number locked at the first
# try.
proc legalise_changed {masters} {
    global legalise
    join_regions
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set retries $legalise(retries)
    set attempt 0
    set legalise_reverted 0
    set command detailed_placement
    while {[catch {tee -variable messages $command} error]} {
        set failed [dict create]
        if {[info exists messages]} {
            foreach {- name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)\s*$} $messages] {
                dict set failed $name 1
            }
            foreach {- name} [regexp -all -inline -line {DPL-0017\] cannot place instance (\S+)\.\s*$} $messages] {
                dict set failed $name 1
            }
        }
        if {![dict size $failed]} {
            error "legalise_changed: detailed placement stopped and named no cell: $error"
        }
        set reverted {}
        foreach name [dict keys $failed] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![dict exists $masters $name]} continue
            set old [dict get $masters $name]
            if {$old eq [[$inst getMaster] getName]} continue
            set master [[ord::get_db] findMaster $old]
            if {$master eq "NULL" || ![$inst swapMaster $master]} {
                error "legalise_changed: $name cannot go back to $old"
            }
            lappend reverted "$name to $old"
            dict unset failed $name
        }
        if {[llength $reverted]} {
            puts "legalise_changed: [llength $reverted] resized cells without room back to their old master: [join [lrange $reverted 0 4] {, }]"
            incr legalise_reverted [llength $reverted]
            if {![dict size $failed]} {
                unset -nocomplain messages
                continue
            }
        }
        if {$attempt >= [llength $retries]} {
            error "legalise_changed: [dict size $failed] cells still unplaced after [llength $retries] retries: $error"
        }
        lassign [lindex $retries $attempt] radius_um move
        set radius [expr {round($radius_um * [$block getDbUnitsPerMicron])}]
        set boxes {}
        set where {}
        foreach name [dict keys $failed] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "legalise_changed: the legaliser names $name, which is no cell"
            }
            set box [$inst getBBox]
            if {[llength $where] < 5} {
                lappend where [format "%s at (%.1f, %.1f)" $name [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
                    [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
            }
            lappend boxes [list [expr {[$box xMin] - $radius}] [expr {[$box yMin] - $radius}] \
                [expr {[$box xMax] + $radius}] [expr {[$box yMax] + $radius}]]
        }
        set freed 0
        foreach inst $locked {
            if {[$inst getPlacementStatus] ne "LOCKED"} continue
            lassign [$inst getLocation] x y
            foreach box $boxes {
                lassign $box left bottom right top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    $inst setPlacementStatus PLACED
                    incr freed
                    break
                }
            }
        }
        set command [expr {$move > 0 ? [list detailed_placement -max_displacement $move] : "detailed_placement"}]
        puts "legalise_changed: no room for [join $where {, }]"
        puts "legalise_changed: [dict size $failed] cells without room; $freed locked cells within $radius_um um set free, then $command"
        incr attempt
        unset -nocomplain messages
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "legalise_changed: [llength $locked] cells locked, $attempt retries, $legalise_reverted resized cells back to their old master"
    return [llength $locked]
}

# Placement regions

# Buffers that repair adds join no region, and the detailed placer keeps
# them out of every region's rows. Each one in a region's tier joins the
# nearest region there, so that it can stay beside the logic it drives.
# A cell's tier is judged at its centre, because repair puts a port's buffer
# on the pin, just outside the rows, where the placer finds it no site.
proc join_regions {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {![llength $groups]} continue
        foreach box [$region getBoundaries] {
            lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        lassign [$inst getLocation] x y
        set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
        set nearest ""
        set distance 0
        foreach region $regions {
            lassign $region left bottom right top group
            if {$y < $bottom || $y >= $top} continue
            set gap [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
            if {$nearest eq "" || $gap < $distance} {
                set nearest $group
                set distance $gap
            }
        }
        if {$nearest ne ""} {
            $nearest addInst $inst
            incr joined
        }
    }
    puts "join_regions: $joined cells joined a region"
}

# The placement regions have done their work once the cells are placed:
# the global-route repair and the ECO rounds drop them, so that a cell that
# repair adds or resizes takes the nearest free site, inside a channel
# region or not. With the regions kept, a region cell that finds no site
# near it makes the legaliser take up every cell of that region and place
# them all again from the region's edges, and it then names whichever cell
# it cannot place (DPL-0017 on an unchanged bank flop in the global-route
# repair of run empty-2). Round 1 of run eco-4 stopped on DPL-0017, and its
# retry did not end in 3 h 40 min. In the global-route repair of run
# release-2, DPL-0017 named an unchanged bank flop, the second retry set
# 679 cells within 30 um free and the legaliser moved cells by up to
# 64.5 um; the stage ended at -58.6 ps of setup and -41.9 ps of hold,
# against +20.1 ps of setup in repair's own timing.
proc drop_regions {} {
    set block [ord::get_db_block]
    set cells 0
    set dropped 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
            incr cells
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
        incr dropped
    }
    puts "drop_regions: $dropped placement regions dropped, $cells cells were in them"
}

# Placement regions

# Buffers that repair adds join no region, and the detailed placer keeps
# them out of every region's rows. Each one in a region's tier joins the
# nearest region there, so that it can stay beside the logic it drives.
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
# edge usage (GRT-0229, runs/routing.rst). Returns the number locked.
proc legalise_changed {masters} {
    join_regions
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [llength $locked]
}

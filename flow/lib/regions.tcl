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

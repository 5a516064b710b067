source [file join [file dirname [info script]] open.tcl]

# netlist
read_synthesised_netlist

# core size
# The core is floorplan(core_width) wide, a whole number of row heights, and
# floorplan(aspect) times as high, as fixed at RTL freeze; the utilisation
# that the cells and macros give is reported.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $floorplan(site)]
    if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width $floorplan(core_width)
set rows [expr {$core_width / $row_height}]
if {abs($rows - round($rows)) > 1e-6} {
    error "floorplan: a core width of $core_width um is not a whole number of $row_height um rows"
}
set core_height [expr {$floorplan(aspect) * $core_width}]
puts [format "floorplan: %.1f um2 of cells and macros, core %.2f x %.2f um, utilisation %.2f%%" \
    $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# The die keeps the core's aspect, with a margin that keeps the outer rails'
# vias inside the grid. A side margin of 1.08 um gives a lower margin of
# 2.16 um, a whole number of rows and of M4 tracks, so that the south banks
# sit flush with the core on track.
set margin_x $floorplan(core_margin)
set margin_y [expr {$floorplan(aspect) * $margin_x}]
initialize_floorplan -site $floorplan(site) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $design(platform)/openRoad/make_tracks.tcl

# macros, pin sides and grid of the design
source $::env(FLOW_DESIGN)/floorplan.tcl
check_macros

# taps
tapcell -distance $floorplan(tap_distance) \
    -tapcell_master $floorplan(tap_cell) \
    -endcap_master $floorplan(tap_cell) \
    -halo_width_x $floorplan(macro_halo) \
    -halo_width_y $floorplan(macro_halo)

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]

# checks and report
check_supply_pins
check_grid
report_stage 2_floorplan
write_checks 2_floorplan
write_db $build/2_floorplan.odb

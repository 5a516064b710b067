# Simeulue-CSE floorplan: state banks in two tiers, template macros at the hub,
# pin sides and power grid

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

# Returns {numbers instance} pairs for the instances of a macro, the numbers
# being what the pattern captures from the hierarchical name, where odb
# escapes the generate indices (g_bank\[2\]).
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [$inst getName]
        set numbers [lrange [regexp -inline $pattern [string map {\\ {}} $name]] 1 end]
        if {![llength $numbers]} {
            error "floorplan: $master instance $name does not match $pattern"
        }
        lappend found $numbers $name
    }
    return $found
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# state banks
# Bank b sits in channel b[3:2] from west to east, in the north tier when b[1]
# is set, and west of its channel when b[0] is clear. A fakeram has all pins on
# its x=0 edge with address and control at the top, so the orientations turn
# the pins into the channel and the address pins toward the hub band. The two
# banks of neighbouring pairs stand back to back, and the width left over is
# shared between the four channels.
set banks {}
foreach {numbers name} [find_macros fakeram7_2048x39 $floorplan(bank_pattern)] {
    lassign $numbers channel position
    dict set banks [expr {4 * $channel + $position}] $name
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
    error "floorplan: state bank indices [lsort -integer [dict keys $banks]] are not 0 to 15"
}
lassign [master_size fakeram7_2048x39] bank_width bank_height
set channel_width [expr {($core_width - 8 * $bank_width) / 4}]
if {$channel_width < $floorplan(channel_min)} {
    error "floorplan: channels of [format %.2f $channel_width] um are narrower than $floorplan(channel_min) um"
}
set pair_pitch [expr {2 * $bank_width + $channel_width}]
set bank_orientation {0,0 MY 0,1 R0 1,0 R180 1,1 MX}

dict for {index name} $banks {
    set channel [expr {$index >> 2}]
    set tier [expr {($index >> 1) & 1}]
    set side [expr {$index & 1}]
    set x [expr {$core_left + $channel * $pair_pitch + $side * ($bank_width + $channel_width)}]
    set y [expr {$tier ? $core_top - $bank_height : $core_bottom}]
    place_macro -macro_name $name -location [list $x $y] \
        -orientation [dict get $bank_orientation $tier,$side]

    # place_macro puts the pins on the M4 tracks, which can lift a north
    # bank past the core edge by less than a track.
    set inst [$block findInst $name]
    set overhang [expr {[[$inst getBBox] yMax] - [$core yMax]}]
    if {$overhang > 0} {
        set track [[[ord::get_db_tech] findLayer M4] getPitch]
        lassign [$inst getLocation] location_x location_y
        $inst setPlacementStatus PLACED
        $inst setLocation $location_x [expr {$location_y - $track * int(ceil(double($overhang) / $track))}]
        $inst setPlacementStatus LOCKED
    }
}

# hub band and channels
set hub_bottom [expr {$core_bottom + $bank_height}]
set hub_top [expr {$core_top - $bank_height}]
set spine_y [expr {($hub_bottom + $hub_top) / 2}]
set channel_left {}
for {set channel 0} {$channel < 4} {incr channel} {
    lappend channel_left [expr {$core_left + $channel * $pair_pitch + $bank_width}]
}

# template macros
# PF p's macro stands between channels p[1] and p[1]+1, the pair centred on the
# spine and facing a gap that holds its address and read registers, so that no
# macro covers the spine where a channel meets it. PF p[0] = 0 is the west one.
set templates {}
foreach {numbers name} [find_macros fakeram_256x128 $floorplan(template_pattern)] {
    dict set templates [lindex $numbers 0] $name
}
if {[lsort -integer [dict keys $templates]] ne {0 1 2 3}} {
    error "floorplan: template indices [lsort -integer [dict keys $templates]] are not 0 to 3"
}
lassign [master_size fakeram_256x128] template_width template_height
dict for {index name} $templates {
    set pair [expr {$index >> 1}]
    set side [expr {$index & 1}]
    set centre [expr {[lindex $channel_left $pair] + $channel_width + $bank_width}]
    set x [expr {$side ? $centre + $floorplan(template_gap) / 2 : $centre - $floorplan(template_gap) / 2 - $template_width}]
    set y [expr {$spine_y - $template_height / 2}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$side ? "R0" : "MY"}]
}

# bank logic in the channels
# Each bank's registers are held in its channel beside the macro pins by an
# inclusive region, so that its pipeline and merge unit stay there and other
# cells may still use the room. Flat synthesis names only the flops after
# their bank, and the logic between them follows.
set halo [ord::microns_to_dbu $floorplan(macro_halo)]
set groups {}
for {set channel 0} {$channel < 4} {incr channel} {
    set left [ord::microns_to_dbu [lindex $channel_left $channel]]
    set right [expr {$left + [ord::microns_to_dbu $channel_width]}]
    foreach tier {0 1} name {south north} {
        set region [odb::dbRegion_create $block channel${channel}_$name]
        $region setRegionType INCLUSIVE
        if {$tier} {
            odb::dbBox_create $region [expr {$left + $halo}] [ord::microns_to_dbu $hub_top] \
                [expr {$right - $halo}] [$core yMax]
        } else {
            odb::dbBox_create $region [expr {$left + $halo}] [$core yMin] \
                [expr {$right - $halo}] [ord::microns_to_dbu $hub_bottom]
        }
        dict set groups $channel,$tier [odb::dbGroup_create $region channel${channel}_$name]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set numbers [lrange [regexp -inline $floorplan(bank_pattern) [string map {\\ {}} [$inst getName]]] 1 end]
    if {[llength $numbers]} {
        lassign $numbers channel position
        [dict get $groups $channel,[expr {$position >> 1}]] addInst $inst
    }
}

# channel mouths
# Soft blockages keep global placement from packing the mouths, where every
# channel's buses turn into the hub band; repair can still use them.
foreach left $channel_left {
    set right [expr {$left + $channel_width}]
    foreach edge [list $hub_bottom $hub_top] {
        set blockage [odb::dbBlockage_create $block \
            [ord::microns_to_dbu $left] [ord::microns_to_dbu [expr {$edge - $floorplan(mouth_depth) / 2}]] \
            [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$edge + $floorplan(mouth_depth) / 2}]]]
        $blockage setSoft
    }
}

# pin sides
# Requests and status-sets enter the west edge of the hub band with the core
# clock and reset between them, results leave its east edge, APB comes in at
# the north edge above one channel and the test pins at the south edge below
# another.
proc edge_range {low high} {
    return [format "%.3f-%.3f" $low $high]
}
set request_pins {req_valid req_ready req_write req_rid[*] req_reg[*] req_be[*] req_tag[*] req_data[*]}
set status_pins {sts_valid sts_ready sts_func[*] sts_dword[*] sts_mask[*]}
set completion_pins {cpl_valid cpl_ready cpl_status[*] cpl_tag[*] cpl_data[*]}
set event_pins {evt_valid evt_ready evt_code[*] evt_func[*] evt_value[*]}
set apb_pins {pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr[*] apb_pwdata[*] apb_prdata[*]}
set test_pins {test_mode scan_en scan_in[*] scan_out[*]}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set quarter [expr {($hub_top - $hub_bottom) / 4}]
set_io_pin_constraint -pin_names [port_names $request_pins] -group -order \
    -region left:[edge_range [expr {$spine_y + 4}] [expr {$hub_top - $quarter / 4}]]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -group -order \
    -region left:[edge_range [expr {$spine_y - 2}] [expr {$spine_y + 2}]]
set_io_pin_constraint -pin_names [port_names $status_pins] -group -order \
    -region left:[edge_range [expr {$hub_bottom + $quarter / 4}] [expr {$spine_y - 4}]]
set_io_pin_constraint -pin_names [port_names $completion_pins] -group -order \
    -region right:[edge_range [expr {$spine_y + 2}] [expr {$hub_top - $quarter / 4}]]
set_io_pin_constraint -pin_names [port_names $event_pins] -group -order \
    -region right:[edge_range [expr {$hub_bottom + $quarter / 4}] [expr {$spine_y - 2}]]

set apb_left [lindex $channel_left $floorplan(apb_channel)]
set_io_pin_constraint -pin_names [port_names $apb_pins] -group -order \
    -region top:[edge_range [expr {$apb_left + 1}] [expr {$apb_left + $channel_width - 1}]]
set test_left [lindex $channel_left $floorplan(test_channel)]
set_io_pin_constraint -pin_names [port_names $test_pins] -group -order \
    -region bottom:[edge_range [expr {$test_left + 1}] [expr {$test_left + $channel_width - 1}]]

# power grid
# Rails on M1 and M2, straps on M5 to M7 that cross the macros and reach
# their M4 supply pins through the macro grids, and M8 and M9 for supply
# alone, with the block pins on M9.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) -pitch $pdn(m7_pitch) -offset $pdn(m7_offset)
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -spacing $pdn(m8_spacing) -pitch $pdn(m8_pitch) -offset $pdn(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -spacing $pdn(m9_spacing) -pitch $pdn(m9_pitch) -offset $pdn(m9_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the deck's via spacing above M6, so these
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(m8_m9_cut_pitch)

foreach macro $design(macros) {
    define_pdn_grid -name $macro -voltage_domains CORE -macro -cells $macro \
        -halo [lrepeat 4 $floorplan(macro_halo)]
    add_pdn_connect -grid $macro -layers {M4 M5}
}

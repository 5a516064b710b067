# Read-back of the hand-off views, as a chip integrator reads them

proc fail {message} {
    puts "read_views: FAIL, $message"
    exit 1
}

foreach name {VIEWS_DIR VIEWS_STEP VIEWS_CORNERS VIEWS_LIBRARIES FLOW_DESIGN FLOW_TOP FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set top $::env(FLOW_TOP)
set corners $::env(VIEWS_CORNERS)
set work $views/check
if {![file isdirectory $views]} {
    fail "no views folder at $views"
}
file mkdir $work
if {![file isfile $::env(FLOW_DESIGN)/setup.tcl]} {
    fail "no flow settings at $::env(FLOW_DESIGN)/setup.tcl"
}
source $::env(FLOW_DESIGN)/setup.tcl

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

proc need {args} {
    foreach file $args {
        if {![file isfile $file] || [file size $file] == 0} {
            fail "$file is missing or empty"
        }
    }
}

# Runs a read or link command and stops on an error or on any warning that
# it raises, which is how the readers report a pin, net or name that does
# not match. With -allow, the warnings that match the pattern are returned
# instead.
proc read_checked {args} {
    set allow ""
    if {[lindex $args 0] eq "-allow"} {
        set allow [lindex $args 1]
        set args [lrange $args 2 end]
    }
    if {[catch {tee -variable messages -quiet $args} error]} {
        fail "[lindex $args 0] [file tail [lindex $args end]]: $error"
    }
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) [A-Z]+-\d+.*$} $messages]
    set allowed [expr {$allow eq "" ? {} : [lsearch -all -inline -regexp $warnings $allow]}]
    set others [expr {$allow eq "" ? $warnings : [lsearch -all -inline -not -regexp $warnings $allow]}]
    if {[llength $others]} {
        fail "[lindex $args 0] [file tail [lindex $args end]] gave [llength $others] warnings: [join [lrange $others 0 4] {; }]"
    }
    return $allowed
}

# what was read, one line a view, for the report
proc note {text} {
    set file [open $::work/read_$::label.txt a]
    puts $file $text
    close $file
}

proc kit_lefs {} {
    global libraries design
    read_lef $libraries(tech_lef)
    foreach flavour $libraries(all_flavours) {
        read_lef [glob $design(platform)/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_*.lef]
    }
}

proc macro_lefs {} {
    global design
    foreach macro $design(macros) {
        read_lef $design(platform)/lef/$macro.lef
    }
}

proc kit_libraries {corner with_macros} {
    global design
    set folder $::env(VIEWS_LIBRARIES)/$corner
    set found [lsort [glob -nocomplain $folder/asap7sc7p5t_*.lib]]
    if {![llength $found]} {
        fail "no standard-cell Liberty in $folder"
    }
    if {$with_macros} {
        foreach macro $design(macros) {
            need $folder/$macro.lib
            lappend found $folder/$macro.lib
        }
    }
    foreach lib $found {
        read_liberty $lib
    }
}

# Netlist with its parasitics; gives the parasitics line of the report.
proc read_block {netlist spef {allow ""}} {
    global top
    read_checked read_verilog $netlist
    set ::link_warnings [read_checked -allow $allow link_design $top]
    read_checked read_spef $spef
    tee -variable annotation -quiet {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "report_parasitic_annotation gave no count of unannotated drivers"
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "report_parasitic_annotation gave no count of partially annotated drivers"
    }
    return "$unannotated unannotated and $partial partially annotated drivers"
}

proc clock_of {port} {
    return [expr {[string match apb_* $port] || $port eq "presetn" ? "pclk" : "clk"}]
}

proc signal_ports {} {
    set names {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name ni {clk pclk}} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# The arrival where a path passes the block's own pin: the top's pin on the
# block instance, or the port itself in the block.
proc arrival_at {points pin_of port} {
    set name [format $pin_of $port]
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq $name} {
            return [get_property $point arrival]
        }
    }
    fail "a path from $port does not pass $name"
}

# Port timing as {port kind value} rows, in ps from the clock edge at the
# block's clock pin. An input gives the latest and earliest arrival that its
# registers accept, an output its arrival from the registers, and a path
# from an input to an output through logic alone its delay. The pins of
# every path are kept in ::port_paths, because a path lasts only until the
# next search.
proc port_timing {pin_of} {
    set rows {}
    set ::port_paths {}
    foreach port [signal_ports] {
        set object [get_ports $port]
        set input [expr {[get_property $object direction] eq "input"}]
        foreach delay {max min} {
            if {$input} {
                set paths [find_timing_paths -from $object -path_delay $delay \
                    -group_path_count 1000 -endpoint_path_count 1]
            } else {
                # Not -unique_paths_to_endpoint, which keeps the path from
                # the reset pin and drops the one from the register behind
                # the same gate.
                set paths [find_timing_paths -to $object -path_delay $delay \
                    -group_path_count 50 -endpoint_path_count 50]
            }
            set worst {}
            foreach path $paths {
                set points [get_property $path points]
                set first [lindex $points 0]
                set last [lindex $points end]
                set from_port [get_property [get_property $first pin] is_port]
                set to_port [get_property [get_property $last pin] is_port]
                if {$from_port && $to_port} {
                    # Counted once, from the input.
                    if {!$input} continue
                    set kind through
                    set value [expr {[get_property $last arrival] - [get_property $first arrival]}]
                } elseif {$input && $delay eq "max"} {
                    set kind latest
                    set value [expr {[arrival_at $points $pin_of $port] + [get_property $path slack]}]
                } elseif {$input} {
                    set kind earliest
                    set value [expr {[arrival_at $points $pin_of $port] - [get_property $path slack]}]
                } else {
                    set kind "clock to output"
                    set value [get_property $last arrival]
                }
                set pins {}
                foreach point $points {
                    lappend pins [get_full_name [get_property $point pin]]
                }
                lappend ::port_paths [list $port "$kind $delay" $pins]

                set key "$kind $delay"
                set tighter [expr {$kind eq "latest" || ($kind ne "earliest" && $delay eq "min") ? "<" : ">"}]
                if {![dict exists $worst $key] || [expr [list $value $tighter [dict get $worst $key]]]} {
                    dict set worst $key $value
                }
            }
            dict for {key value} $worst {
                lappend rows [list $port $key [format %.1f $value]]
            }
        }
    }
    return $rows
}

proc write_rows {file rows} {
    set out [open $file w]
    foreach row $rows {
        puts $out [join $row \t]
    }
    close $out
}

# Rows of a result file written by an earlier step, each with exactly
# width fields.
proc read_rows {file width} {
    if {![file isfile $file]} {
        fail "no read-back result at $file"
    }
    set in [open $file]
    set text [string trim [read $in]]
    close $in
    set rows {}
    set number 0
    foreach line [split $text \n] {
        incr number
        if {$line eq ""} continue
        set row [split $line \t]
        if {[llength $row] != $width} {
            fail "$file line $number has [llength $row] fields, not $width: $line"
        }
        lappend rows $row
    }
    return $rows
}

if {$step in {model block}} {
    if {![info exists ::env(VIEWS_CORNER)] || $::env(VIEWS_CORNER) ni $corners} {
        fail "VIEWS_CORNER must be one of $corners"
    }
    set corner $::env(VIEWS_CORNER)
    set label ${step}_$corner
    file delete $work/read_$label.txt
}

if {$step eq "model"} {
    set lef $views/$top.lef
    set liberty $views/${top}_$corner.lib
    need $lef $liberty

    # kit and views
    kit_lefs
    read_checked read_lef $lef
    kit_libraries $corner 0
    read_checked read_liberty $liberty

    # top
    # Written from the abstract's pins, each of which must then find its pin
    # in the model.
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "$lef holds no macro $top"
    }
    set buses {}
    set supplies 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            incr supplies
            continue
        }
        set name [$mterm getName]
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
            if {[dict exists $buses $base]} {
                lassign [dict get $buses $base] direction high low
                set high [expr {max($high, $index)}]
                set low [expr {min($low, $index)}]
            } else {
                set high $index
                set low $index
            }
            dict set buses $base [list $direction $high $low]
        } else {
            dict set buses $name [list $direction]
        }
    }
    set wrapper ${top}_top
    set verilog $work/$wrapper.v
    set out [open $verilog w]
    puts $out "module $wrapper ([join [dict keys $buses] {, }]);"
    dict for {name fields} $buses {
        lassign $fields direction high low
        puts $out "  $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
    }
    set connections {}
    foreach name [dict keys $buses] {
        lappend connections ".$name\($name\)"
    }
    puts $out "  $top block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_checked read_verilog $verilog
    read_checked link_design $wrapper

    set signal_pins 0
    set missing {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr signal_pins
        set pin [get_pins -quiet block/[$mterm getName]]
        if {![llength $pin] || [get_property $pin lib_pin_name] eq ""} {
            lappend missing [$mterm getName]
        }
    }
    if {[llength $missing]} {
        fail "$liberty has no pin for [llength $missing] LEF pins: [lrange $missing 0 9]"
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    note [format "%-24s abstract of %s, %.3f x %.3f um, %d signal and %d supply pins" \
        [file tail $lef] $top $width $height $signal_pins $supplies]
    note [format "%-24s timing model at %s, every signal pin of the abstract found in it, linked in %s" \
        [file tail $liberty] $corner $wrapper]

    # constraints
    # Every data port is timed from or to its clock's edge at the block's
    # pin, with no budget, so that the model's arcs show as they are. The
    # clocks must be propagated: with ideal clocks the timer takes the
    # model's clock tree arcs off every arc, as though the block's
    # registers were clocked at its pin.
    create_clock -name clk -period 1000 [get_ports clk]
    create_clock -name pclk -period 10000 [get_ports pclk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    foreach port [signal_ports] {
        set object [get_ports $port]
        if {[get_property $object direction] eq "input"} {
            set_input_delay 0 -clock [clock_of $port] $object
            set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $object
        } else {
            set_output_delay 0 -clock [clock_of $port] $object
            set_load 4 $object
        }
    }

    write_rows $work/model_$corner.tsv [port_timing block/%s]

    # insertion delay in the model
    set file [open $liberty]
    set text [read $file]
    close $file
    set rows {}
    foreach clock {clk pclk} {
        set pattern [string map [list CLOCK $clock] {pin\("CLOCK"\) \{(.*?)\n\s*pin\(}]
        if {![regexp $pattern $text -> body]} {
            fail "$liberty has no pin $clock"
        }
        foreach side {min max} {
            set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
            if {![regexp $pattern $body -> value]} {
                fail "$liberty gives no scalar ${side}_clock_tree_path on $clock"
            }
            lappend rows [list $clock $side [format %.1f $value]]
        }
    }
    write_rows $work/model_tree_$corner.tsv $rows
    puts "read_views: $corner model read and linked in $wrapper"
    exit 0
}

if {$step eq "block"} {
    set netlist $views/$top.v
    set spef $views/$top.spef
    set sdc $views/$top.func.sdc
    need $netlist $spef $sdc

    # kit, macros and views
    kit_lefs
    macro_lefs
    kit_libraries $corner 1
    set parasitics [read_block $netlist $spef]
    note [format "%-24s netlist, %d instances, linked" [file tail $netlist] [llength [get_cells *]]]
    note [format "%-24s parasitics, %s" [file tail $spef] $parasitics]

    # constraints
    # The models are written without the driving cell on the clock ports,
    # which would add its delay to every arc, so the block is timed without
    # it too. Every other line of the func view stands.
    set file [open $sdc]
    set lines [split [read $file] \n]
    close $file
    set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell .*\[get_ports \{(clk|pclk)\}\]$}]
    if {[llength $lines] - [llength $kept] != 2} {
        fail "$sdc has no driving cell line for each of clk and pclk"
    }
    set timed $work/$top.func.sdc
    set file [open $timed w]
    puts $file [join $kept \n]
    close $file
    read_checked read_sdc $timed
    note [format "%-24s func constraints, %d lines, read without warnings less the two clock drivers" \
        [file tail $sdc] [llength $lines]]

    set srams {}
    foreach inst [get_cells *] {
        if {[string match fakeram* [get_property $inst ref_name]]} {
            dict set srams [get_full_name $inst] [get_property $inst ref_name]
        }
    }
    if {![dict size $srams]} {
        fail "$netlist has no fakeram instance"
    }
    write_rows $work/block_$corner.tsv [port_timing %s]

    # paths on the SRAMs
    # The fakeram Liberty is typical only, so a port arc whose paths pass an
    # SRAM is an estimate at every corner.
    set rows {}
    foreach entry $::port_paths {
        lassign $entry port kind pins
        foreach pin $pins {
            set instance [file dirname $pin]
            if {[dict exists $srams $instance]} {
                lappend rows [list $port $kind $instance [dict get $srams $instance]]
                break
            }
        }
    }
    write_rows $work/sram_$corner.tsv [lsort -unique $rows]

    # insertion delay
    # The late arrival of the rising edge at every register's clock pin,
    # the SRAMs left out. all_registers puts the APB registers behind the
    # test clock multiplexer under clk as well, so a register counts only
    # under the one clock that reaches it.
    set rows {}
    foreach clock {clk pclk} {
        set arrivals {}
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set instance [file dirname [get_full_name $pin]]
            if {[dict exists $srams $instance]} continue
            if {[lmap reaching [get_property $pin clocks] {get_name $reaching}] ne $clock} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {![llength $arrivals]} {
            fail "no register is clocked by $clock"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend rows [list $clock [llength $arrivals] [format %.1f [tcl::mathfunc::min {*}$arrivals]] \
            [format %.1f $mean] [format %.1f [tcl::mathfunc::max {*}$arrivals]]]
    }
    write_rows $work/tree_$corner.tsv $rows
    puts "read_views: $corner block read, linked and timed"
    exit 0
}

if {$step eq "other"} {
    set label other
    file delete $work/read_$label.txt
    set power_netlist $views/$top.pwr.v
    set spef $views/$top.spef
    set sdc $views/$top.shift.sdc
    set gds $views/$top.gds
    need $power_netlist $spef $sdc $gds

    # power-aware netlist and shift constraints
    # The shift mode is read at the slow corner, where it is timed.
    kit_lefs
    macro_lefs
    kit_libraries slow 1
    # The kit's SRAM Liberty has no supply pins, so the link reports the
    # supply connections of every SRAM, and the tap and fill cells have no
    # Liberty at all. Those are counted, and any other warning still stops
    # the read-back.
    set allow {STA-0201\] .* port (VDD|VSS) not found|ORD-2011\] LEF master \S+ has no liberty cell}
    set parasitics [read_block $power_netlist $spef $allow]
    set supplies 0
    set physical {}
    foreach warning $::link_warnings {
        if {[regexp {instance \\?(\S+)\s+port (VDD|VSS) not found} $warning -> instance]} {
            set cell [get_cells -quiet $instance]
            if {![llength $cell] || ![string match fakeram* [get_property $cell ref_name]]} {
                fail "supply port of $instance not found, and $instance is no SRAM"
            }
            incr supplies
        } elseif {[regexp {LEF master (\S+) has no liberty cell} $warning -> master]} {
            if {![string match TAPCELL* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
                fail "$master in $power_netlist has no Liberty cell and is no tap, fill or decap cell"
            }
            lappend physical $master
        } else {
            fail "cannot read the link warning: $warning"
        }
    }
    note [format "%-24s power-aware netlist, %d instances, linked" [file tail $power_netlist] [llength [get_cells *]]]
    note [format "%-24s %d SRAM supply connections without a Liberty pin, no Liberty cell for %s" \
        "" $supplies [expr {[llength $physical] ? [join [lsort $physical] {, }] : "no cell"}]]
    note [format "%-24s parasitics on that netlist, %s" [file tail $spef] $parasitics]
    read_checked read_sdc $sdc
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne "clk"} {
        fail "$sdc defines the clocks {$clocks}, not clk alone"
    }
    note [format "%-24s shift constraints, read without warnings, clock clk of %.1f ns" \
        [file tail $sdc] [expr {[get_property [get_clocks clk] period] / 1000.0}]]

    # layout stream
    # A stream starts with a HEADER record, and each structure is named in a
    # STRNAME record (type 6, data type 6), so the top must have one.
    set file [open $gds rb]
    set head [read $file 4]
    set text [read $file]
    close $file
    binary scan $head Scu length type
    if {$type != 0} {
        fail "$gds does not begin with a stream HEADER record"
    }
    set name $top
    if {[string length $name] % 2} {
        append name \0
    }
    set record [binary format Scc [expr {4 + [string length $name]}] 6 6]$name
    if {[string first $record $text] < 0} {
        fail "$gds holds no structure $top"
    }
    note [format "%-24s layout stream, %.1f MB, structure %s found" \
        [file tail $gds] [expr {[file size $gds] / 1e6}] $top]
    puts "read_views: shift constraints, power-aware netlist and layout stream read"
    exit 0
}

if {$step ne "report"} {
    fail "VIEWS_STEP is $step, not model, block, other or report"
}

set report [open $views/read_back.rpt w]
puts $report "Read-back of the views in $views"
if {[info exists ::env(VIEWS_SOURCE)]} {
    puts $report "Views written from $::env(VIEWS_SOURCE)"
}

# views read
puts $report "\nViews read"
set steps {}
foreach corner $corners {
    lappend steps model_$corner block_$corner
}
foreach name [lappend steps other] {
    set file $work/read_$name.txt
    if {![file isfile $file]} {
        fail "step $name left no record of what it read"
    }
    set in [open $file]
    foreach line [split [string trim [read $in]] \n] {
        puts $report [format "%-12s %s" $name $line]
    }
    close $in
}

# comparison
# Buses are shown by the bit with the tightest model figure, beside the
# block's figure for that bit and the largest gap over the bus.
puts $report "\nPort timing in ps from the clock edge at the block's clock pin. latest and earliest: the"
puts $report "arrival window that an input's registers accept; clock to output: the output's arrival;"
puts $report "through: an input to output path. The block is timed with the func view less the driving"
puts $report "cell on the clock ports, which the models leave out, so its figures include the func"
puts $report "mode's clock uncertainty and derates and the model's do not."
set mismatches 0
foreach corner $corners {
    set figures {}
    foreach source {model block} {
        foreach row [read_rows $work/${source}_$corner.tsv 3] {
            lassign $row port key value
            dict set figures $key $port $source $value
        }
    }
    puts $report "\nCorner $corner"
    puts $report [format "%-22s %-22s %-14s %10s %10s %8s %10s" port kind bit model block gap "bus gap"]
    foreach key [lsort [dict keys $figures]] {
        set groups {}
        dict for {port sources} [dict get $figures $key] {
            regsub {\[\d+\]$} $port {} base
            dict lappend groups $base $port
        }
        set tighter [expr {[string match latest* $key] || ([string match "* min" $key] && ![string match earliest* $key]) ? "<" : ">"}]
        foreach base [lsort -dictionary [dict keys $groups]] {
            set chosen ""
            set largest 0.0
            foreach port [dict get $groups $base] {
                set sources [dict get $figures $key $port]
                if {![dict exists $sources model] || ![dict exists $sources block]} {
                    set side [expr {[dict exists $sources model] ? "block" : "model"}]
                    puts $report [format "%-22s %-22s %-14s  no arc in the $side" $base $key $port]
                    incr mismatches
                    continue
                }
                set model [dict get $sources model]
                set gap [expr {[dict get $sources block] - $model}]
                set largest [expr {max($largest, abs($gap))}]
                if {$chosen eq "" || [expr [list $model $tighter [dict get $figures $key $chosen model]]]} {
                    set chosen $port
                }
            }
            if {$chosen eq ""} continue
            set model [dict get $figures $key $chosen model]
            set block [dict get $figures $key $chosen block]
            puts $report [format "%-22s %-22s %-14s %10.1f %10.1f %8.1f %10.1f" $base $key \
                [expr {$chosen eq $base ? "" : [string range $chosen [string length $base] end]}] \
                $model $block [expr {$block - $model}] $largest]
        }
    }
}

# SRAM paths
puts $report "\nPort arcs that pass a fakeram (typical-only Liberty, so an estimate at every corner)"
set any 0
foreach corner $corners {
    foreach row [read_rows $work/sram_$corner.tsv 4] {
        puts $report [format "%-6s %-22s %-22s %s (%s)" $corner {*}$row]
        set any 1
    }
}
if {!$any} {
    puts $report "none: no port arc passes an SRAM, at any corner"
}

# insertion delay
set table [open $views/clock_latency.rst w]
set source [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : $views}]
puts $table ".. Generated by scripts/read_views.tcl from the views of $source; do not edit."
puts $table ""
puts $table ".. list-table:: Clock insertion delay in func mode (ps), from the views of [file tail $source]"
puts $table "   :header-rows: 1"
puts $table ""
set bullet "*"
foreach heading {clock corner registers "block min" "block mean" "block max" "model min" "model max"} {
    puts $table "   $bullet - $heading"
    set bullet " "
}
puts $report "\nClock insertion delay (ps): late rising arrival at the register clock pins, and the model's clock tree arcs"
foreach clock {clk pclk} {
    foreach corner $corners {
        set block [lsearch -inline -index 0 [read_rows $work/tree_$corner.tsv 5] $clock]
        set model_rows [lsearch -all -inline -index 0 [read_rows $work/model_tree_$corner.tsv 3] $clock]
        set model_min [lindex [lsearch -inline -index 1 $model_rows min] 2]
        set model_max [lindex [lsearch -inline -index 1 $model_rows max] 2]
        if {![llength $block] || $model_min eq "" || $model_max eq ""} {
            fail "no insertion delay of $clock at $corner"
        }
        lassign $block name registers low mean high
        puts $report [format "%-5s %-5s %6d registers, min %7.1f mean %7.1f max %7.1f, model %7.1f to %7.1f" \
            $clock $corner $registers $low $mean $high $model_min $model_max]
        set bullet "*"
        foreach cell [list "``$clock``" $corner $registers $low $mean $high $model_min $model_max] {
            puts $table "   $bullet - $cell"
            set bullet " "
        }
    }
}
close $table
close $report

if {$mismatches} {
    fail "$mismatches port arcs are in one view and not the other ($views/read_back.rpt)"
}
puts "read_views: all views read and linked; report in $views/read_back.rpt"

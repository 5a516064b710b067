source [file join [file dirname [info script]] open.tcl]

read_db $build/5_4_trim.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $design(platform)/setRC.tcl

# fill
# Only filler cells go in after routing: decap cells have M1 shapes of their
# own, which can break spacing to the routed wires.
filler_placement $fill(cells)
global_connect

# final database
# Extraction drops the router's patches, so the database, DEF and netlist
# are written first. The netlist leaves out the cells without a timing view
# (fill, decap and taps).
check_cells
check_supply_pins
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $design(platform)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# checks and report
check_endpoints
report_stage 6_final
set file $build/reports/6_final.clock.rpt
tee -file $file -quiet {report_clock_skew -setup -corner slow -digits 1}
tee -file $file -append -quiet {report_clock_skew -hold -corner fast -digits 1}
tee -file $file -append -quiet {report_clock_latency -include_internal_latency -digits 1}
write_checks 6_final

# Timing model of the routed block at the corner in FLOW_CORNER

source $::env(FLOW_DESIGN)/setup.tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set top $::env(FLOW_TOP)
set_thread_count $::env(FLOW_THREADS)

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

proc fail {message} {
    error "timing model: FAIL, $message"
}

foreach file [list $build/6_final.odb $build/views/$top.spef $::env(FLOW_SDC)] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}

# libraries
# The session loads this corner alone. With several corners loaded,
# write_timing_model gives the fast model the slow clock to output, which
# hides hold misses at the top.
define_corners $corner
foreach flavour $libraries(all_flavours) {
    foreach lib [lsort [glob $build/lib/$corner/asap7sc7p5t_*_${flavour}_*.lib]] {
        read_liberty $lib
    }
}
foreach macro $design(macros) {
    read_liberty $build/lib/$corner/$macro.lib
}

read_db $build/6_final.odb
read_spef $build/views/$top.spef

# constraints
set ::clock_tree_built 1
tee -variable messages [list read_sdc $::env(FLOW_SDC)]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $messages]
if {[llength $warnings]} {
    fail "$::env(FLOW_SDC) gave [llength $warnings] warnings: [join $warnings {; }]"
}

write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib

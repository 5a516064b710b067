# Session start for the openroad stages: settings, corners and libraries

source $::env(FLOW_DESIGN)/setup.tcl
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# corners
# Standard cells come first, so that the session keeps their ps and fF.
define_corners slow fast
foreach corner {slow fast} {
    foreach flavour $libraries(all_flavours) {
        foreach lib [lsort [glob $build/lib/$corner/asap7sc7p5t_*_${flavour}_*.lib]] {
            read_liberty -corner $corner $lib
        }
    }
    foreach macro $design(macros) {
        read_liberty -corner $corner $build/lib/$corner/$macro.lib
    }
}

# Kit and macro views with the synthesised netlist, for the stages that start
# from synthesis
proc read_synthesised_netlist {} {
    global libraries design build
    read_lef $libraries(tech_lef)
    foreach flavour $libraries(all_flavours) {
        read_lef [glob $design(platform)/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_*.lef]
    }
    foreach macro $design(macros) {
        read_lef $design(platform)/lef/$macro.lef
    }
    read_verilog $build/1_synth.v
    link_design $::env(FLOW_TOP)
    read_constraints $::env(FLOW_SDC)
}

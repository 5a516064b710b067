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

# Shift-mode timing in a layout session: test_mode and scan_en held at 1 as
# in the shift mode. There the registers behind the APB clock multiplexer
# take the core clock through it, about 180 ps after the core registers at
# SS, so the clk to pclk crossings (the APB reply into apb_prdata) become
# same-clock paths that the layout constraints do not show (hold -62.9 ps at
# SS in shift on run signoff-1). The APB ports, which the layout constraints
# time on pclk, then reach those registers on clk too: the shift mode gives
# them the chain budget, a minimum delay of 0 from the core clock's mean
# arrival, which the layout constraints never apply (hold -4.2 ps at FF on
# apb_pwdata[28] in shift on run signoff-7). shift_timing adds that budget
# beside the pclk one, and layout_timing takes the case analysis off again.
# The added budget stays for the rest of the session: signoff's SDC
# procedures refuse to unset an input delay with a reference pin, after
# which OpenSTA crashes. With test_mode at 0 it adds hold checks only where
# a port meets a clk register: presetn into its core synchroniser and
# apb_pready, which the shift mode times the same way (+113.0 and +206.6 ps
# at FF on the database of run final-4, run probe-2); the rest cross from
# clk to pclk, whose hold is false. On that database the shift-mode hold
# read -11.0 ps here on apb_pwdata[28], where sign-off read -4.2 ps.
proc apb_ports {} {
    return [list \
        [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn}] \
        [get_ports {apb_prdata[*] apb_pready apb_pslverr}]]
}
proc shift_timing {} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    if {![info exists ::shift_budget]} {
        lassign [apb_ports] inputs outputs
        set ::shift_budget [at_mean_arrival clk]
        set_input_delay {*}$::shift_budget -min 0 -add_delay $inputs
        set_output_delay {*}$::shift_budget -min 0 -add_delay $outputs
    }
}
proc layout_timing {} {
    set_case_analysis 0 [get_ports test_mode]
    unset_case_analysis [get_ports scan_en]
}
# worst hold slack in the shift mode, over the slow and the fast corner
proc shift_hold_slack {} {
    shift_timing
    set slack [hold_slack]
    layout_timing
    return $slack
}

# Hold repair with the delay cells of layout(hold_cells) freed for it alone,
# first as the layout constraints stand, then in shift-mode timing
# (shift_timing).
# SETUP_MARGIN is the setup slack that a hold cell may not take a path below.
proc repair_hold {margin percent {setup_margin 0}} {
    global layout
    set cells [get_lib_cells $layout(hold_cells)]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $percent
    shift_timing
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $percent
    layout_timing
    set_dont_use $cells
}

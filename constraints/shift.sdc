# Simeulue-CSE scan shift mode (ps, fF)

# shift clock
# In test mode the clock mux puts the APB flops on clk, so this one clock
# reaches every flop and pclk is left undefined.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Shift runs with test_mode high, so that the clock mux gives the APB flops
# clk, and with scan_en high, so that every flop takes its scan input and
# the clock gates stay open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk]

# scan chains
set_input_delay {*}$shift_clock -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_clock -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_clock -min 0 [get_ports {scan_out[*]}]

# functional ports
# The tester holds them still while the chains shift. They get the chain
# budget so that every path from and to them stays bounded.
set functional_inputs [get_ports {
    rst_n req_valid req_rid[*] req_reg[*] req_be[*] req_data[*] req_tag[*] req_write
    sts_valid sts_func[*] sts_dword[*] sts_mask[*] cpl_ready evt_ready
    presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
}]
set_input_delay {*}$shift_clock -max 4000 $functional_inputs
set_input_delay {*}$shift_clock -min 0 $functional_inputs
set functional_outputs [get_ports {
    req_ready sts_ready
    cpl_valid cpl_tag[*] cpl_status[*] cpl_data[*]
    evt_valid evt_func[*] evt_code[*] evt_value[*]
    apb_prdata[*] apb_pready apb_pslverr
}]
set_output_delay {*}$shift_clock -max 4000 $functional_outputs
set_output_delay {*}$shift_clock -min 0 $functional_outputs

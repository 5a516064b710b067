# Simeulue-CSE functional mode (ps, fF)

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# Held low in functional mode: test_mode makes the clock mux give the APB
# flops pclk, and scan_en leaves the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# west edge, config requests
set request_inputs [get_ports {req_valid req_rid[*] req_reg[*] req_be[*] req_data[*] req_tag[*] req_write}]
set_input_delay {*}$core_clock -max 400 $request_inputs
set_input_delay {*}$core_clock -min 0 $request_inputs
set_output_delay {*}$core_clock -max 450 [get_ports req_ready]
set_output_delay {*}$core_clock -min 0 [get_ports req_ready]

# west edge, status-set events
set status_inputs [get_ports {sts_valid sts_func[*] sts_dword[*] sts_mask[*]}]
set_input_delay {*}$core_clock -max 500 $status_inputs
set_input_delay {*}$core_clock -min 0 $status_inputs
set_output_delay {*}$core_clock -max 450 [get_ports sts_ready]
set_output_delay {*}$core_clock -min 0 [get_ports sts_ready]

# west edge, core reset
# rst_n is synchronous and gates every ready and valid output directly, the
# east ones across the whole block. Integration drives it from a flop beside
# the west edge (100 ps), which leaves 325 ps for the crossing to the east
# outputs.
set_input_delay {*}$core_clock -max 100 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# east edge, completions
set completion_outputs [get_ports {cpl_valid cpl_tag[*] cpl_status[*] cpl_data[*]}]
set_output_delay {*}$core_clock -max 450 $completion_outputs
set_output_delay {*}$core_clock -min 0 $completion_outputs
set_input_delay {*}$core_clock -max 450 [get_ports cpl_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cpl_ready]

# east edge, side-effect events
set event_outputs [get_ports {evt_valid evt_func[*] evt_code[*] evt_value[*]}]
set_output_delay {*}$core_clock -max 550 $event_outputs
set_output_delay {*}$core_clock -min 0 $event_outputs
set_input_delay {*}$core_clock -max 450 [get_ports evt_ready]
set_input_delay {*}$core_clock -min 0 [get_ports evt_ready]

# north edge, APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# south edge, scan ports
# The chains only shift in test mode, but their ends stay timed here at half
# a period, so that no endpoint is left unconstrained once they are stitched.
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# clk and pclk crossing
# APB requests and replies cross by a four-phase handshake. The request and
# acknowledge pass two-flop synchronisers (cse_sync), and the address and data
# are held until the other side has seen the request, so they need only arrive
# within one core period, well inside the synchronisers' two cycles. The
# clocks are asynchronous, so hold has no meaning across the crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# presetn reaches the core's synchroniser straight from its port, and the
# bound counts from the port's arrival, so it is the APB input budget plus
# the same core period.
set_max_delay 5500 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]

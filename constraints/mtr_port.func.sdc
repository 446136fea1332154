# core clock
create_clock -name core_clk -period 680 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 6 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan is off in functional mode, so the scan muxes and the clock gate test pins are held
if {![info exists ::env(SDC_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# environment
set_load 10 [all_outputs]
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_max_transition 110 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it takes a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# inbound flits and upstream credits, to and from the edge band around the corner turn
set inbound [get_ports {array_in_valid array_in_data array_in_stream array_in_last local_in_valid local_in_data local_in_stream local_in_last}]
set_input_delay {*}$core -max 400 $inbound
set_input_delay {*}$core -min 0 $inbound
set upstream [get_ports {array_in_credit array_in_credit_stream local_in_credit local_in_credit_stream}]
set_output_delay {*}$core -max 400 $upstream
set_output_delay {*}$core -min 0 $upstream

# flits to the crossbar, from registers at the pins, and its retires and credits, registered at both ends across the channel
set to_crossbar [get_ports {xbar_array_valid xbar_array_data xbar_array_stream xbar_array_last xbar_array_mask xbar_local_valid xbar_local_data xbar_local_stream xbar_local_last xbar_local_mask}]
set_output_delay {*}$core -max 480 $to_crossbar
set_output_delay {*}$core -min 0 $to_crossbar
set from_crossbar [get_ports {xbar_array_retire xbar_local_retire credit_valid credit_stream}]
set_input_delay {*}$core -max 380 $from_crossbar
set_input_delay {*}$core -min 0 $from_crossbar

# outbound flit feedthrough, crossbar output register to edge band
set feed_in [get_ports {xbar_array_out_valid xbar_array_out_data xbar_array_out_stream xbar_array_out_last xbar_local_out_valid xbar_local_out_data xbar_local_out_stream xbar_local_out_last}]
set_input_delay {*}$core -max 290 $feed_in
set_input_delay {*}$core -min 0 $feed_in
set feed_out [get_ports {array_out_valid array_out_data array_out_stream array_out_last local_out_valid local_out_data local_out_stream local_out_last}]
set_output_delay {*}$core -max 150 $feed_out
set_output_delay {*}$core -min 0 $feed_out

# returned credit feedthrough, edge band to crossbar input register
set credit_in [get_ports {array_out_credit array_out_credit_stream local_out_credit local_out_credit_stream}]
set_input_delay {*}$core -max 150 $credit_in
set_input_delay {*}$core -min 0 $credit_in
set credit_out [get_ports {xbar_array_out_credit xbar_array_out_credit_stream xbar_local_out_credit xbar_local_out_credit_stream}]
set_output_delay {*}$core -max 290 $credit_out
set_output_delay {*}$core -min 0 $credit_out

# configuration bus and reset from the top
set control [get_ports {cfg_valid cfg_write cfg_address cfg_wdata core_rst_n scan_en scan_mode}]
set_input_delay {*}$core -max 400 $control
set_input_delay {*}$core -min 0 $control
set response [get_ports {cfg_ready cfg_rdata cfg_error}]
set_output_delay {*}$core -max 400 $response
set_output_delay {*}$core -min 0 $response

# scan chains
set_input_delay {*}$core -max 300 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 300 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# scan chains carry nothing in functional mode: scan_en is held at 0, so no scan input reaches a flop's data, and only
# a tester samples the scan outputs, in shift mode, whose own constraints time them. setup is left out here, hold stays.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

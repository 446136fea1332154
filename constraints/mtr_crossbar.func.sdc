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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# flits from the port partitions, written straight into the holding queues, and their retires
set from_ports [get_ports {in_valid in_data in_stream in_last in_mask}]
set_input_delay {*}$core -max 280 $from_ports
set_input_delay {*}$core -min 0 $from_ports
set_output_delay {*}$core -max 380 [get_ports in_retire]
set_output_delay {*}$core -min 0 [get_ports in_retire]

# outbound flits, through a port partition feedthrough to the edge band
set outbound [get_ports {out_valid out_data out_stream out_last}]
set_output_delay {*}$core -max 410 $outbound
set_output_delay {*}$core -min 0 $outbound

# returned credits from the edge band, through a port partition feedthrough, and their broadcast
set returned [get_ports {out_credit out_credit_stream}]
set_input_delay {*}$core -max 410 $returned
set_input_delay {*}$core -min 0 $returned
set broadcast [get_ports {credit_north_* credit_east_* credit_south_* credit_west_*}]
set_output_delay {*}$core -max 380 $broadcast
set_output_delay {*}$core -min 0 $broadcast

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

# core and APB clocks, both at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold 6 [get_clocks {core_clk apb_pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode holds scan enable and scan mode high, which opens every clock gate and the scan muxes
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
set apb [at_mean_arrival apb_pclk]

# array links
set_input_delay {*}$core -max 270 [get_ports array_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports array_* -filter "direction == input"]
set_output_delay {*}$core -max 270 [get_ports array_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports array_* -filter "direction == output"]

# local tile ports
set_input_delay {*}$core -max 440 [get_ports local_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports local_* -filter "direction == input"]
set_output_delay {*}$core -max 440 [get_ports local_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports local_* -filter "direction == output"]

# scan and test controls
set_input_delay {*}$core -max 100 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]

# scan chains, all on core_clk but the last, which holds the APB domain's flops
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 103} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# APB and the scan chain of its domain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_input_delay {*}$apb -max 100 [get_ports {scan_in[103]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[103]}]
set_output_delay {*}$apb -max 100 [get_ports {scan_out[103]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[103]}]

# request and acknowledge cross through two-flop synchronizers, and the address, data and response that they qualify
# stay held until the other side has taken them, across a core reset too. one core period bounds every crossing so
# that held data settles before its strobe, and hold is not checked because the two clocks have no phase relation.
set_max_delay 680 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay 680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# with scan mode high the reset pins bypass their synchronizers and reach the registers' reset logic, such as the APB
# slave's request enables, directly. the tester moves them at the shift rate, so release is bounded to one shift
# period from the pin, and hold is not checked because the pins have no clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

name,figure,value
dodger_mtr,bench_cycles,10816
dodger_mtr,bench_output_gbps,376.5
dodger_mtr,cell_area_um2,3917.47
dodger_mtr,core_area_um2,130899
dodger_mtr,die_area_um2,131682
dodger_mtr,excepted_endpoints,744
dodger_mtr,exceptions,18
dodger_mtr,hold_slack_ns,0.003092
dodger_mtr,max_delays_ns,10.68
dodger_mtr,period_ns,0.68
dodger_mtr,power_mw,518.499
dodger_mtr,setup_slack_ns,0.000682
dodger_mtr,synth_cells,10276
dodger_mtr,timed_endpoints,34177
dodger_mtr,wire_length_um,551890
dodger_mtr_b0,bench_cycles,10816
dodger_mtr_b0,bench_output_gbps,376.5
dodger_mtr_b0,cell_area_um2,3919.29
dodger_mtr_b0,core_area_um2,130899
dodger_mtr_b0,die_area_um2,131682
dodger_mtr_b0,eco_changed_pct,0.256992
dodger_mtr_b0,eco_moved_pct,0.350444
dodger_mtr_b0,excepted_endpoints,744
dodger_mtr_b0,exceptions,18
dodger_mtr_b0,hold_slack_ns,0.000624
dodger_mtr_b0,max_delays_ns,10.68
dodger_mtr_b0,period_ns,0.68
dodger_mtr_b0,power_mw,518.854
dodger_mtr_b0,setup_slack_ns,0.001474
dodger_mtr_b0,synth_cells,10276
dodger_mtr_b0,timed_endpoints,34177
dodger_mtr_b0,wire_length_um,551914
mtr_crossbar,bench_cycles,10816
mtr_crossbar,bench_output_gbps,376.5
mtr_crossbar,cell_area_um2,15374.4
mtr_crossbar,core_area_um2,20905.2
mtr_crossbar,die_area_um2,21248.9
mtr_crossbar,excepted_endpoints,64
mtr_crossbar,exceptions,6
mtr_crossbar,hold_slack_ns,0.002251
mtr_crossbar,period_ns,0.68
mtr_crossbar,power_mw,34.7078
mtr_crossbar,setup_slack_ns,0.02007
mtr_crossbar,synth_cells,58204
mtr_crossbar,timed_endpoints,86848
mtr_crossbar,wire_length_um,829138
mtr_crossbar_b0,bench_cycles,10816
mtr_crossbar_b0,bench_output_gbps,376.5
mtr_crossbar_b0,cell_area_um2,15400.4
mtr_crossbar_b0,core_area_um2,20905.2
mtr_crossbar_b0,die_area_um2,21248.9
mtr_crossbar_b0,eco_changed_pct,1.07589
mtr_crossbar_b0,eco_moved_pct,0.443889
mtr_crossbar_b0,excepted_endpoints,64
mtr_crossbar_b0,exceptions,6
mtr_crossbar_b0,hold_slack_ns,0.002991
mtr_crossbar_b0,period_ns,0.68
mtr_crossbar_b0,power_mw,34.7659
mtr_crossbar_b0,setup_slack_ns,0.020995
mtr_crossbar_b0,synth_cells,58204
mtr_crossbar_b0,timed_endpoints,86848
mtr_crossbar_b0,wire_length_um,829360
mtr_port,bench_cycles,10816
mtr_port,bench_output_gbps,376.5
mtr_port,cell_area_um2,7761.08
mtr_port,core_area_um2,14280.3
mtr_port,die_area_um2,14545.9
mtr_port,excepted_endpoints,32
mtr_port,exceptions,6
mtr_port,hold_slack_ns,0.001656
mtr_port,period_ns,0.68
mtr_port,power_mw,113.008
mtr_port,setup_slack_ns,0.016678
mtr_port,synth_cells,49266
mtr_port,timed_endpoints,34718
mtr_port,wire_length_um,466097
mtr_port_b0,bench_cycles,10816
mtr_port_b0,bench_output_gbps,376.5
mtr_port_b0,cell_area_um2,7771.72
mtr_port_b0,core_area_um2,14280.3
mtr_port_b0,die_area_um2,14545.9
mtr_port_b0,eco_changed_pct,0.543328
mtr_port_b0,eco_moved_pct,0.345902
mtr_port_b0,excepted_endpoints,32
mtr_port_b0,exceptions,6
mtr_port_b0,hold_slack_ns,0.001303
mtr_port_b0,period_ns,0.68
mtr_port_b0,power_mw,113.098
mtr_port_b0,setup_slack_ns,0.016176
mtr_port_b0,synth_cells,49266
mtr_port_b0,timed_endpoints,34718
mtr_port_b0,wire_length_um,467394

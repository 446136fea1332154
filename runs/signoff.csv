name,figure,value
mtr_port,bench_cycles,10816
mtr_port,bench_output_gbps,376.5
mtr_port,cell_area_um2,7805.84
mtr_port,core_area_um2,14280.3
mtr_port,die_area_um2,14545.9
mtr_port,excepted_endpoints,32
mtr_port,exceptions,6
mtr_port,hold_slack_ns,-0.000638
mtr_port,period_ns,0.68
mtr_port,power_mw,112.839
mtr_port,setup_slack_ns,0.013441
mtr_port,synth_cells,49275
mtr_port,timed_endpoints,34714
mtr_port,wire_length_um,504302

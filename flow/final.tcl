source flow/setup.tcl
source flow/corners.tcl
source flow/summary.tcl
read_db $results/route.odb
set block [ord::get_db_block]
file mkdir $results/reports

# the platform has one set of extraction rules, so both corners read the same parasitics; the router's own options
# can let a route with faults be extracted
set extract_options [expr {[info exists ::env(PNR_EXTRACT_OPTIONS)] ? $::env(PNR_EXTRACT_OPTIONS) : ""}]
set_cut_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
write_spef $results/final.spef
read_spef $results/final.spef

# port budgets from the registers' mean arrival on the extracted tree, and the SPEF read again after the loads that the
# constraints set
set ::clock_tree_built 1
read_constraints func
read_spef $results/final.spef
if {[file exists flow/$level/final.tcl]} {
  source flow/$level/final.tcl
}

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
  > $results/reports/final_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
  > $results/reports/final_hold.rpt
report_checks -path_delay max -scenes ss -group_path_count 500 -sort_by_slack -format end > $results/reports/final_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_limits.rpt
report_clock_skew > $results/reports/final_skew.rpt
report_clock_latency > $results/reports/final_latency.rpt
stage_summary final

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

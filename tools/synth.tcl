lassign $argv level out threads
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set vts [expr {[info exists ::env(SYNTH_VTS)] ? $::env(SYNTH_VTS) : "LVT RVT SLVT"}]

set_thread_count $threads

# slow corner cells, then the SRAM, whose ns units must not set the time unit
foreach vt $vts {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# DFFHQx4 and DFFLQx4 have Q where their scan twins have QN, so every flop keeps a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}

# registers stay as written so that the RTL check pairs them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$level eq "dodger_mtr"} {
  read_rtl -top $level -blackbox mtr_port -blackbox mtr_crossbar {*}$sources
} else {
  read_rtl -top $level {*}$sources
}
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# port budgets count from the registers' clock, not from the clock pin ahead of an estimated tree
set_clock_latency 0 [all_clocks]

# the clock gates that the RTL places stay, even where an enable looks constant
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_checks -path_count 500 -format end > $out/synth_ends.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v

# threshold voltage share, by cell count
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set report [open $out/synth_vt.txt w]
dict for {flavor count} $counts {
  puts $report [format "%-6s %8d %6.2f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
close $report

source tests/target_figures.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/dodger_mtr/final.v"}]
# an empty TOP_SPEF leaves the top's own nets unannotated, which fails, but lets the partitions be timed before the
# top is routed
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/dodger_mtr/final.spef"}]
set reports [file rootname $::env(FIGURES)]
set sdc constraints/dodger_mtr.$mode.sdc
figure mode $mode
figure corner $corner
figure top_netlist $top_netlist
figure top_spef $top_spef

set judged {annotation setup hold}
set inputs [list $top_netlist $sdc]
if {$top_spef ne ""} {
  lappend inputs $top_spef
}
foreach partition {mtr_port mtr_crossbar} {
  lappend inputs build/$partition/final.v build/$partition/final.spef
}
foreach path $inputs {
  require_file $path $judged
}

# every level's routed netlist, linked flat
read_corner_libraries $corner
foreach partition {mtr_port mtr_crossbar} {
  read_verilog build/$partition/final.v
}
read_verilog $top_netlist
link_design dodger_mtr

# each partition copy as the top netlist names it, with its own level's parasitics
set channel [open $top_netlist]
set copies [regexp -all -inline -line {^\s*(mtr_port|mtr_crossbar)\s+(\S+)\s*\(} [read $channel]]
close $channel
set annotations {}
foreach {line module inst} $copies {
  lappend annotations $inst build/$module/final.spef
}
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
figure copies [expr {[llength $copies] / 3}]
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach {inst spef} $annotations {
  puts "parasitics of $inst from $spef"
  read_spef -path $inst $spef
}

# a driver left without parasitics would be timed as an ideal wire
set missing [unannotated_nets]
figure unannotated_nets [llength $missing]
verdict annotation [expr {[llength $missing] == 0 && [llength $copies] == 15}] \
  "[expr {[llength $copies] / 3}] partition copies, [llength $missing] driven nets without parasitics or with only part\
  of them [lrange $missing 0 4]"

# the top's constraints after the trees. the die port budgets count from the mean clock arrival at the top's own
# registers, as they do when the top is timed with the partitions as macros, so the partitions' registers are kept
# out of the register list while the constraints are read. the SRAM derate is the one setting of the partitions'
# own constraints that their pins do not carry, so it is repeated here.
set copy_names [lmap {line module inst} $copies {set inst}]
rename all_registers all_registers_of_chip
proc all_registers {args} {
  set pins {}
  foreach object [all_registers_of_chip {*}$args] {
    if {[lsearch -exact $::copy_names [lindex [split [get_full_name $object] /] 0]] < 0} {
      lappend pins $object
    }
  }
  return $pins
}
set ::clock_tree_built 1
read_sdc $sdc
rename all_registers {}
rename all_registers_of_chip all_registers
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    verdict setup 0 "slack not measured: $value"
    verdict hold 0 "slack not measured: $value"
    finish
  }
}
figure setup_wns_ps [format %.1f $setup_wns]
figure setup_tns_ps [format %.1f $setup_tns]
figure hold_wns_ps [format %.1f $hold_wns]
figure hold_tns_ps [format %.1f $hold_tns]

# the ten worst paths of each kind, one line each here and in full beside the figures
foreach {kind delay} {setup max hold min} {
  set index 0
  foreach path [lrange [find_timing_paths -path_delay $delay -group_path_count 10 -sort_by_slack] 0 9] {
    incr index
    figure ${kind}_path_$index [format "%.1f %s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
    > ${reports}_$kind.rpt
}

# the same between registers alone, which leaves out the die ports that sign-off of the top already times
set registers [all_registers]
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -from $registers -to $registers -sort_by_slack]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    figure ${kind}_registers_wns_ps [format %.1f [get_property $path slack]]
    figure ${kind}_registers_path [format "%s %s" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

verdict setup [expr {$setup_wns >= 0}] \
  [format "%s at %s: worst %.1f ps, total %.1f ps" $mode $corner $setup_wns $setup_tns]
verdict hold [expr {$hold_wns >= 0}] \
  [format "%s at %s: worst %.1f ps, total %.1f ps" $mode $corner $hold_wns $hold_tns]

finish

# the top's core clock runs as two trees from the die pin: one to the five partition clock pins, balanced by their
# views' insertion delays, and one to the top's own registers, which is then delayed to the partitions' register
# latency. one tree over both balanced the registers behind 13 levels of buffers, so every die port carried 510 ps
# of insertion at SS, and the 5% derates on it left no window for hold and setup at the local inputs.
set tree_padding_cell BUFx12f_ASAP7_75t_L

# B0 keeps this tree and holds every pin to 80 ps at SS. with the libraries' slew aim, one net of the register tree,
# whose two loads sit in the channels above and below the crossbar, was routed over the crossbar at 193 um and reached
# 83.7 ps at SS on sign-off's parasitics against 55 ps in the tree's own estimate (B0 rounds of run 148). aimed at
# 45 ps, the tree's worst routed clock pin came out at 59.4 ps at SS (run 149)
set tree_max_slew 45

# on the extracted wires the register tree came out 25 to 29 ps faster at SS than its placed estimate (runs 75 and 79),
# so the padding aims that much later
set register_tree_lead 27.0

# mean insertion delay behind a partition's clock pin at a corner, from its view
proc view_insertion {partition scene} {
  set file [open $::build/$partition/views/${partition}_$scene.lib]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {values\("([^"]+)"\)} $text -> values
    lappend times [lindex [split $values ,] 2]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# midway between early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_latency {scene} {
  set times {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend times [clock_arrival $pin $scene]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# midway between the earliest and the latest partition's registers, so that the top's registers are balanced against both
proc partition_latency {scene} {
  set latencies {}
  foreach inst [$::block getInsts] {
    set partition [[$inst getMaster] getName]
    if {$partition ni $::partitions} continue
    set pin [get_pins [$inst getName]/core_clk]
    lappend latencies [expr {[clock_arrival $pin $scene] + [view_insertion $partition $scene]}]
  }
  return [expr {([tcl::mathfunc::min {*}$latencies] + [tcl::mathfunc::max {*}$latencies]) / 2.0}]
}

# a buffer at the die pin in front of a set of the clock's loads
proc split_clock {net name iterms} {
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set buffer [odb::dbInst_create $::block $master ${name}_root]
  set branch [odb::dbNet_create $::block $name]
  $branch setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set pin [[lindex [$net getBTerms] 0] getBBox]
  $buffer setLocation [expr {[$pin xMax] + 1000}] [$pin yMin]
  $buffer setPlacementStatus PLACED
  return $branch
}

proc build_clock_tree {tree_buffers tree_options} {
  set core [[lindex [$::block findBTerm core_clk] 0] getNet]
  set to_partitions {}
  set to_registers {}
  foreach iterm [$core getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend to_partitions $iterm
    } else {
      lappend to_registers $iterm
    }
  }
  set partition_net [split_clock $core partition_clock $to_partitions]
  set register_net [split_clock $core register_clock $to_registers]
  detailed_placement
  set apb [[$::block findBTerm apb_pclk] getNet]
  clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $tree_buffers \
    -clk_nets [list [$partition_net getName] [$register_net getName] [$apb getName]] -max_slew $::tree_max_slew \
    {*}$tree_options
  estimate_parasitics -placement

  # delay the earlier tree at its root until the top's registers meet the partitions' latency at SS
  set master [[ord::get_db] findMaster $::tree_padding_cell]
  set added 0
  for {set step 0} {$step < 40} {incr step} {
    set target [expr {[partition_latency ss] + $::register_tree_lead}]
    set latency [register_latency ss]
    puts [format "register tree: %.1f ps at SS against the partitions' %.1f ps, %d padding buffers" $latency $target $added]
    if {abs($latency - $target) <= 8.0} break
    set root [$::block findInst [expr {$latency < $target ? "register_clock_root" : "partition_clock_root"}]]
    set input [[$root findITerm A] getNet]
    set buffer [odb::dbInst_create $::block $master clock_padding_$added]
    set net [odb::dbNet_create $::block clock_padding_net_$added]
    $net setSigType CLOCK
    [$root findITerm A] disconnect
    [$root findITerm A] connect $net
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set box [$root getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + 270 * ($added + 1)}]
    $buffer setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
  }
  detailed_placement
  puts [format "register tree at FF: %.1f ps against the partitions' %.1f ps" [register_latency ff] [partition_latency ff]]
}

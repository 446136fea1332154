source tests/target_figures.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set partitions {mtr_port mtr_crossbar}
set database $::env(DATABASE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set targets [expr {[info exists ::env(TARGETS)] ? $::env(TARGETS) : "build/targets"}]
set suffix [string tolower $corner]
figure level $level
figure clock_${suffix}_database $database
figure clock_${suffix}_parasitics [expr {$spef eq "" ? "estimated" : $spef}]

set judged [list skew_$suffix]
if {$level eq "dodger_mtr"} {
  lappend judged balance_$suffix
}
require_file $database $judged
if {$spef ne ""} {
  require_file $spef $judged
}
read_corner_libraries $corner
if {$level eq "dodger_mtr"} {
  foreach partition $partitions {
    read_liberty build/$partition/views/${partition}_$suffix.lib
  }
}
read_db $database
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# the tree's own delays: the derates are taken off again after the constraints have set them
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
if {$spef eq ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
  set missing [unannotated_nets]
  if {[llength $missing]} {
    foreach target $judged {
      verdict $target 0 "[llength $missing] nets without parasitics from $spef: [lrange $missing 0 4]"
    }
    finish
  }
}
unset_timing_derate

# active edge at every register clock pin of core_clk, counted from the edge's own time
set period [get_property [get_clocks core_clk] period]
set flops {}
foreach {edge offset} [list rise 0.0 fall [expr {$period / 2}]] {
  foreach pin [all_registers -clock_pins -${edge}_clock core_clk] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival]} {
      verdict skew_$suffix 0 "no arrival at [get_full_name $pin]: $arrival"
      finish
    }
    lappend flops [list [get_full_name $pin] [expr {$arrival - $offset}]]
  }
}
if {[llength $flops] == 0} {
  verdict skew_$suffix 0 "no register is clocked by core_clk"
  finish
}

set flops [lsort -real -index 1 $flops]
lassign [lindex $flops 0] earliest_pin earliest
lassign [lindex $flops end] latest_pin latest
set sum 0.0
foreach entry $flops {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / [llength $flops]}]
set skew [expr {$latest - $earliest}]
figure registers_$suffix [llength $flops]
figure insertion_min_${suffix}_ps [format %.1f $earliest]
figure insertion_max_${suffix}_ps [format %.1f $latest]
figure insertion_mean_${suffix}_ps [format %.1f $mean]
figure skew_${suffix}_ps [format %.1f $skew]
puts "  earliest register $earliest_pin, latest $latest_pin"

# SRAM clock pins, which hang on the register tree
set macro_arrivals [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || $master in $partitions} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
    dict lappend macro_arrivals $master [get_property $pin arrival_max_rise]
  }
}
dict for {master arrivals} $macro_arrivals {
  figure ${master}_clock_pins_$suffix [llength $arrivals]
  figure ${master}_clock_min_${suffix}_ps [format %.1f [tcl::mathfunc::min {*}$arrivals]]
  figure ${master}_clock_max_${suffix}_ps [format %.1f [tcl::mathfunc::max {*}$arrivals]]
}

# every register within 30 ps of the mean arrival, which the port budgets count from, allows 60 ps between two
limit skew_$suffix [expr {$skew <= 60.0}] \
  [format "%s: %d registers at %.1f to %.1f ps (mean %.1f), skew %.1f ps (at most 60)" \
    $corner [llength $flops] $earliest $latest $mean $skew]

# the top balances its registers to the partitions' clock pins plus their own mean insertion
if {$level eq "dodger_mtr"} {
  set worst 0.0
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set partition [[$inst getMaster] getName]
    if {$partition ni $partitions} continue
    set pin [get_pins [$inst getName]/core_clk]
    set arrival [get_property $pin arrival_max_rise]
    set path $targets/$partition.clock_$suffix.txt
    if {![string is double -strict $arrival]} {
      lappend missing "arrival at [$inst getName]/core_clk"
      continue
    }
    if {![file exists $path] || ![dict exists [read_figures $path] insertion_mean_${suffix}_ps]} {
      lappend missing $path
      continue
    }
    set inside [dict get [read_figures $path] insertion_mean_${suffix}_ps]
    set offset [expr {$arrival + $inside - $mean}]
    figure partition_pin_[$inst getName]_${suffix}_ps [format %.1f $arrival]
    figure partition_offset_[$inst getName]_${suffix}_ps [format %.1f $offset]
    puts [format "  %s: pin %.1f ps, %.1f ps inside, %+.1f ps from the top's mean" \
      [$inst getName] $arrival $inside $offset]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  if {[llength $missing]} {
    verdict balance_$suffix 0 "not measured: $missing"
  } else {
    limit balance_$suffix [expr {abs($worst) <= 30.0}] \
      [format "%s: partition registers up to %+.1f ps from the top's mean (within 30)" $corner $worst]
  }
}

finish

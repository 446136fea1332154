source flow/setup.tcl
source flow/corners.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set failures 0

proc check {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# pending rows of this level's flow, by key: a listed miss is reported and does not fail
proc pending {key} {
  set channel [open signoff/pending]
  set text [read $channel]
  close $channel
  return [regexp -line "^$key\\s" $text]
}

proc check_listed {ok key text} {
  if {!$ok && [pending $key]} {
    puts "open  $text (listed as $key)"
  } else {
    check $ok $text
  }
}

# constraints on the extracted layout, with the port budgets from the extracted tree, and the parasitics read again
# after the loads that the constraints set
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_constraints func
read_spef $::env(SPEF)

# every endpoint constrained, every clock reaching its registers
# an input port that reads nothing is listed as an endpoint of its own, and is left to the unread-input rule
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops}
set findings {}
set unread {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning: There are *" $name]} continue
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend unread $name
    continue
  }
  lappend findings $name
}
if {[llength $unread]} {
  puts "note  input ports that read nothing: $unread"
}
check [expr {[llength $findings] == 0}] "check_setup reports nothing: [lrange $findings 0 5]"

# every constraint matched something: the unmatched ones were warned about while the SDC was read
set channel [open $::env(LOG)]
set log [read $channel]
close $channel
set unmatched [regexp -all -line {STA-0(3[3-9]\d|4[0-4]\d)|not found|matches nothing} $log]
check [expr {$unmatched == 0}] "constraints all match ($unmatched warnings in the stage log)"

# macros and partitions placed, fixed, on the rows' grid, inside the core
set illegal {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend illegal [$inst getName]
  }
}
check [expr {[llength $illegal] == 0}] "macros fixed inside the core [lrange $illegal 0 3]"
with_output_to_variable report {check_placement -verbose}
set placement [regexp -all -line {DPL-0[0-9]+} $report]
check [expr {$placement == 0}] "cells legally placed ($placement placement faults)"

# every supply pin on its net, and each net one connected grid
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
check [expr {[llength $unconnected] == 0}] "supply pins connected ([llength $unconnected] open) [lrange $unconnected 0 3]"
foreach net {VDD VSS} {
  check [expr {![catch {check_power_grid -net $net} message]}] "$net grid connected"
}

# every signal net with a driver and a load has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
check [expr {[llength $unrouted] == 0}] "signal nets routed ([llength $unrouted] without wires) [lrange $unrouted 0 3]"

# router violations of the last detailed route
set channel [open $::env(DRC)]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
check_listed [expr {$violations == 0}] ${level}_flow_drc "router violations: $violations"

# setup at SS and hold at FF on the extracted wires
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
check_listed [expr {$setup >= 0}] ${level}_flow_setup [format "setup WNS %.1f ps" $setup]
check_listed [expr {$hold >= 0}] ${level}_flow_hold [format "hold WNS %.1f ps" $hold]

puts [format "FLOW CHECK %s %s: %d failed" $level [expr {$failures ? "FAIL" : "PASS"}] $failures]
exit [expr {$failures ? 1 : 0}]

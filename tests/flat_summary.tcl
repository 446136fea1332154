source tests/target_figures.tcl
set folder [lindex $argv 0]
set failed 0

set columns "%-6s %-6s %10s %12s %10s %12s %14s %14s %12s  %s"
puts [format $columns mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "setup, regs" "hold, regs" unannotated \
  verdict]
foreach mode {func shift} {
  foreach corner {ss ff} {
    set path $folder/${mode}_$corner.txt
    if {![file exists $path]} {
      puts "$mode $corner: no figures in $path"
      set failed 1
      continue
    }
    set figures [read_figures $path]
    set verdicts {}
    foreach target {annotation setup hold} {
      if {![dict exists $figures $target] || [dict get $figures $target] ne "PASS"} {
        lappend verdicts $target
      }
    }
    set values {}
    foreach name {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps setup_registers_wns_ps hold_registers_wns_ps
        unannotated_nets} {
      lappend values [expr {[dict exists $figures $name] ? [dict get $figures $name] : "-"}]
    }
    puts [format $columns $mode $corner {*}$values \
      [expr {[llength $verdicts] ? "FAIL [join $verdicts {, }]" : "PASS"}]]
    if {[llength $verdicts]} {
      set failed 1
    }
  }
}
exit $failed

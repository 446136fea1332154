package require json
source tests/target_figures.tcl
set runs [expr {[info exists ::env(SIGNOFF_RUNS)] ? $::env(SIGNOFF_RUNS) : "build/signoff"}]
set layouts [expr {[info exists ::env(LAYOUTS)] ? $::env(LAYOUTS) : "build"}]
figure level dodger_mtr
figure ir_runs $runs

# worst drop of each supply net in one level's sign-off run, as the run's ir items give it
proc level_drops {level} {
  set path $::runs/$level/report.json
  set layout $::layouts/$level/final.def
  if {![file exists $path]} {
    error "no sign-off report of $level ($path)"
  }
  if {![file exists $layout]} {
    error "no layout of $level ($layout)"
  }
  if {[file mtime $path] < [file mtime $layout]} {
    error "$path is older than $layout"
  }
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks ir items]} {
    error "$path holds no ir check"
  }
  set status [expr {[dict exists $report checks ir status] ? [dict get $report checks ir status] : "unknown"}]
  if {$status ni {pass fail open}} {
    set first [lindex [dict get $report checks ir items] 0]
    set text [expr {[dict exists $first text] ? [dict get $first text] : ""}]
    error "the ir check of $level did not run ($status): $text"
  }
  set drops [dict create]
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    set text [dict get $item text]
    if {![regexp {^drop/(.+)$} $name -> net]} continue
    if {[dict get $item status] eq "error" || ![regexp {^([-+0-9.eE]+) %} $text -> share]
        || ![string is double -strict $share]} {
      error "$path, $name was not measured: $text"
    }
    dict set drops $net $share
  }
  if {[dict size $drops] == 0} {
    error "$path gives no drop of any supply net"
  }
  return $drops
}

set drops [dict create]
foreach level {dodger_mtr mtr_port mtr_crossbar} {
  if {[catch {level_drops $level} result]} {
    verdict ir_share 0 $result
    finish
  }
  dict for {net share} $result {
    figure ir_${level}_${net}_pct $share
  }
  dict set drops $level $result
}

# the drops of the top and of the worst partition add on every rail
set worst 0.0
foreach net [dict keys [dict get $drops dodger_mtr]] {
  set top [dict get $drops dodger_mtr $net]
  set partition 0.0
  foreach level {mtr_port mtr_crossbar} {
    if {![dict exists $drops $level $net]} {
      verdict ir_share 0 "the sign-off run of $level gives no drop on $net"
      finish
    }
    set partition [expr {max($partition, [dict get $drops $level $net])}]
  }
  set sum [expr {$top + $partition}]
  figure ir_${net}_sum_pct [format %.3f $sum]
  puts [format "  %s: top %.3f%% and worst partition %.3f%%, %.3f%% in all" $net $top $partition $sum]
  set worst [expr {max($worst, $sum)}]
}
limit ir_share [expr {$worst <= 3.0}] \
  [format "%.3f%% on the worst rail, top and worst partition added (at most 3%%)" $worst]

finish

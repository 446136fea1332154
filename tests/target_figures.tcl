set figure_lines {}
set failures 0

proc figure {name value} {
  puts "$name $value"
  lappend ::figure_lines "$name $value"
}

proc verdict {name ok text} {
  set word [expr {$ok ? "PASS" : "FAIL"}]
  puts "$word $name: $text"
  lappend ::figure_lines "$name $word"
  if {!$ok} {
    incr ::failures
  }
}

# a target measured against its limit. where it misses and signoff/pending holds a row of its name, the miss is a
# listed one: it prints MISS with its figure and does not fail the check, as sign-off's OPEN does for its own rows.
# PENDING names another list, and the bad inputs of tests/cases run with an empty one. a target that could not be
# measured takes verdict, which fails whether it is listed or not
proc pending_rows {} {
  set path [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
  set rows {}
  if {$path ne ""} {
    set channel [open $path]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(\S+)\s} $line -> key] && ![string match #* $key]} {
        lappend rows $key
      }
    }
    close $channel
  }
  return $rows
}

proc limit {name ok text} {
  if {!$ok && $name in [pending_rows]} {
    puts "MISS $name: $text (listed in signoff/pending)"
    lappend ::figure_lines "$name MISS"
    return
  }
  verdict $name $ok $text
}

# the figures file is written last, so that a check that stops half way leaves none behind
proc finish {} {
  if {[info exists ::env(FIGURES)]} {
    file mkdir [file dirname $::env(FIGURES)]
    set channel [open $::env(FIGURES) w]
    puts $channel [join $::figure_lines \n]
    close $channel
  }
  exit [expr {$::failures ? 1 : 0}]
}

# a missing input fails every target that the check judges
proc require_file {path targets} {
  if {![file exists $path]} {
    foreach target $targets {
      verdict $target 0 "$path does not exist"
    }
    finish
  }
}

proc microns {value} {
  return [expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# fill, tap, decap and end cells carry no logic and are left out of every count
proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    return physical
  }
  return cell
}

# figures that an earlier check wrote for another level
proc read_figures {path} {
  set channel [open $path]
  set figures [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) (.+)$} $line -> name value]} {
      dict set figures $name $value
    }
  }
  close $channel
  return $figures
}

# cell libraries of one corner, with the SRAM view last because it is in ns. where the kit has two releases of a
# library, the earlier is read, as the flow's corner scenes do.
proc read_corner_libraries {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
}

# pins on a net and on the nets joined to it through the hierarchy, the driver among them
proc connected_pin_count {net} {
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    $pins next
    incr count
  }
  $pins finish
  return $count
}

# driven nets that the parasitics leave out, wholly or in part. an output pin that drives no net, or a net that
# reaches no other pin, such as an adder's unused carry, has no wire and nothing to annotate.
proc unannotated_nets {} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers\.(.*)Found \d+ partially unannotated drivers\.(.*)$} $report \
      -> whole part]} {
    error "no count of unannotated drivers in: [string range $report 0 200]"
  }
  set missing {}
  foreach name [regexp -all -inline {\S+} "$whole $part"] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin net] eq "NULL"} continue
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [connected_pin_count $net] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
        continue
      }
    }
    lappend missing $name
  }
  return $missing
}

set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set results $build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set partitions {mtr_port mtr_crossbar}

# cells first: the SRAM view is in ns and must not set the time unit
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "dodger_mtr"} {
  foreach partition $partitions {
    read_liberty $build/$partition/views/${partition}_[string tolower $corner].lib
  }
}

# no scan twin for the Q flops, no new clock gates or latches, and SLVT only by choice
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* *_ASAP7_75t_SL}

proc scan_twin {master} {
  if {[regsub {^DFF([HL])QN(x[123]_ASAP7_75t_[A-Z]+)$} $master {SDF\1\2} twin]} {
    return $twin
  }
  return ""
}

proc read_constraints {mode} {
  read_sdc constraints/$::level.$mode.sdc
  source $::platform/setRC.tcl

  # the platform leaves the mesh layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # settings of the router's own, kept with the tools
  if {[info exists ::env(PNR_TOOL_SETTINGS)]} {
    source $::env(PNR_TOOL_SETTINGS)
  }
}

# a buffer at every port that switches: an input that meets logic, even beside a buffer, and an output driven by logic
# get one beside the pin, kept from later repairs
proc buffer_ports_into {kinds} {
  set count 0
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {core_clk apb_pclk}} continue
    set logic 0
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    foreach iterm [$net getITerms] {
      if {$output != [$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]] || [$master isBlock]} continue
      if {[$master isSequential] ? "registers" in $kinds : "gates" in $kinds} {
        set logic 1
      }
    }
    if {!$logic} continue
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location $location \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr count
  }
  puts "port buffers into [join $kinds { and }]: $count"
  return $count
}

# via resistance for extraction, in ohms a cut: the technology LEF gives none, so extraction would take vias as shorts.
# the values are the platform's estimates, V9 as V8.
proc set_cut_resistance {} {
  set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# buffers and inverters that fan scan enable and scan mode out from their ports
proc scan_tree_buffers {} {
  set tree {}
  set nets [lmap port {scan_en scan_mode} {[$::block findBTerm $port] getNet}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        lappend tree $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set nets $next
  }
  return $tree
}

set level $::env(LEVEL)
set folder $::env(HANDOFF_FOLDER)
set platform $::env(FLOW_HOME)/platforms/asap7
set partitions {mtr_port mtr_crossbar}
set signoff $::env(HANDOFF_SIGNOFF)

# the slow corner, where sign-off's first session takes its reference register. sign-off reads the flops' Liberty
# with the clock gates' arc conditions dropped, and keeps that copy under its liberty folder; the writer reads the
# copy where there is one, since the conditions change the gated arrivals in shift mode and so the register taken
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set file [file normalize [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    if {[file exists $signoff/liberty$file]} {
      set file $signoff/liberty$file
    }
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "dodger_mtr"} {
  foreach partition $partitions {
    read_liberty $folder/${partition}_ss.lib
  }
}

# the abstracts make the SRAMs and the partitions macros, which the mean arrival leaves out
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {$level eq "dodger_mtr"} {
  foreach partition $partitions {
    read_lef $folder/$partition.lef
  }
}

read_verilog $folder/$level.v
link_design $level

# sign-off's own extraction, not the flow's. the register nearest the mean arrival changes with the parasitics, and
# on the flow's SPEF another register than sign-off's is taken
read_spef $signoff/parasitics/SS.spef

set ::clock_tree_built 1
foreach file $::env(HANDOFF_SDC) {
  read_sdc $file
}
write_sdc -no_timestamp $::env(HANDOFF_OUT)

# a signal net loses its wires and a cell its supply pin
set victim ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 2} {
    set victim $net
    break
  }
}
odb::dbWire_destroy [$victim getWire]
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && $iterm ne "NULL"} {
    $iterm disconnect
    break
  }
}

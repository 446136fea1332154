# a bad placed port: one SRAM turned back to R0 so that its pins face the outer side, one array pin
# moved onto the crossbar side, and one scan chain cut open
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}
set pin [lindex [[$block findBTerm {array_in_data[7]}] getBPins] 0]
$pin setPlacementStatus PLACED
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin [$tech findLayer M5] 60000 0 60024 200
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    $si disconnect
    break
  }
}

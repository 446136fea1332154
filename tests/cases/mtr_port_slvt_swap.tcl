# a port with every third logic cell moved to its SLVT twin, as a synthesis run without the SLVT bar would leave it
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [incr index] % 3 == 0} {
    $inst swapMaster $master
  }
}

source flow/setup.tcl
read_db $results/floorplan.odb

# each flop with a scan twin is rebuilt on the twin's master; SE and SI stay open until stitching
set db [ord::get_db]
set block [ord::get_db_block]
set swapped [dict create]
set kept [dict create]
set synchronizers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue

  # synchronizer stages stay plain flops, so that no chain can end on a first stage that samples another domain
  if {[string match {*sync.*} [$inst getName]]} {
    dict incr synchronizers [$master getName]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    dict incr kept [$master getName]
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster $twin] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan findITerm $pin] connect $net
  }
  if {[$inst isPlaced]} {
    $scan setOrient [$inst getOrient]
    $scan setOrigin {*}[$inst getOrigin]
    $scan setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  dict incr swapped "[$master getName] -> $twin"
}

dict for {pair count} $swapped {
  puts [format "%7d  %s" $count $pair]
}
dict for {master count} $kept {
  puts [format "%7d  %s kept, no scan twin" $count $master]
}
dict for {master count} $synchronizers {
  puts [format "%7d  %s kept, synchronizer stage" $count $master]
}

write_db $results/scan.odb

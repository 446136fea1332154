# a port in which the leaf buffer of the clock tree with the most flops was swapped for the weakest RVT buffer, so
# that those flops are clocked far later than the rest
set block [ord::get_db_block]
set weakest ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
  set flops 0
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  if {$flops == [llength $loads] && $flops > $most} {
    set weakest $inst
    set most $flops
  }
}
$weakest swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "weakened [$weakest getName], which clocks $most flops"

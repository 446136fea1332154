# a port netlist that grew by 3,000 scan flops after its core was sized, nearly 10 points of utilization
set block [ord::get_db_block]
set master [[ord::get_db] findMaster SDFHx4_ASAP7_75t_R]
for {set index 0} {$index < 3000} {incr index} {
  odb::dbInst_create $block $master grown_flop_$index
}

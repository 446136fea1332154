# a port whose hold repair added 8,000 more buffers, about 820 um2 in each of the four copies, which takes the
# design's hold buffers to about 8% of its cell area
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
for {set index 0} {$index < 8000} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}

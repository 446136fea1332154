source flow/setup.tcl
read_db $results/final.odb
read_spef $results/final.spef

# the partition's own tree is in its arcs, so the top balances to it
set ::clock_tree_built 1
read_constraints func

file mkdir $results/views
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $level $results/views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}

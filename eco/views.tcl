source flow/setup.tcl
read_db $results/final.odb
read_spef $::env(ECO_VIEW_PARASITICS)

# B0's views take sign-off's parasitics of the partition, whose timing the top relies on; the flow's own extraction
# reads the partition's setup several picoseconds worse, which the views' minimum period would carry to the top
set ::clock_tree_built 1
read_constraints func

file mkdir $results/views
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $level $results/views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}

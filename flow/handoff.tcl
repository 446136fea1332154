source flow/setup.tcl
read_db $results/final.odb
read_spef $results/final.spef

# the routed tree is propagated and the partitions' own trees are in their views' arcs. the SPEF is read again after
# the constraints' port loads, as in the last stage of the flow
set ::clock_tree_built 1
read_constraints func
read_spef $results/final.spef

set out $::env(HANDOFF_OUT)
file mkdir $out
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $level $out/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# ----------------------------------------------------------------------
# final.tcl
# Final database, netlist and hand-off views
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 11_eco

set top         $::env(TOP)
set final_dir   $rev_dir/final
set handoff_dir $rev_dir/handoff
file mkdir $final_dir $handoff_dir

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# written before any extraction, which drops the router's patches
write_def $final_dir/$top.def
write_db  $final_dir/$top.odb
save_stage 12_final

# fill cells carry no logic
write_verilog -remove_cells $::env(FILL_CELLS) $final_dir/$top.v

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The abstract blocks every layer that the layout occupies, so that the
# chip routes over the block only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef

# nominal parasitics, which the corner views are scaled from
extract_stage_parasitics 12_final

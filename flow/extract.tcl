# ----------------------------------------------------------------------
# extract.tcl
# Parasitic corners of the final layout
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set top         $::env(TOP)
set nominal     $::env(EXTRACT_NOMINAL)
set handoff_dir $rev_dir/handoff

# The hand-off parasitics come from this extractor, which sign-off uses too.
# The router's own extraction of the same layout and rules read the ports'
# paths up to 60 ps faster at the slow corner, so that models written from
# it were kinder than sign-off.
read_physical_libraries
read_def $rev_dir/final/$top.def

# the kit's calibrated rules, one model
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $nominal

# ----------------------------------------------------------------------
# Maximum and minimum RC
# ----------------------------------------------------------------------

file mkdir $handoff_dir
write_corner_parasitics $nominal $handoff_dir/$top

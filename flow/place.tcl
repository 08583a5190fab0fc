# ----------------------------------------------------------------------
# place.tcl
# Port buffers and timing-driven global placement
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage 4_grid

buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
global_connect

save_stage 5_place

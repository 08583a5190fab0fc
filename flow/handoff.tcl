# ----------------------------------------------------------------------
# handoff.tcl
# Timing model of one corner, or constraints of one mode
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set top         $::env(TOP)
set corner      $::env(HANDOFF_CORNER)
set mode        $::env(HANDOFF_MODE)
set handoff_dir $rev_dir/handoff
file mkdir $handoff_dir

# One corner a session: with several loaded, a model takes the slow
# clock-to-output at the fast corner too and hides hold at the chip.
read_libraries $corner
read_db $rev_dir/12_final.odb
read_spef $rev_dir/12_final.spef
source $platform_dir/setRC.tcl

# normal operation: scan_en and test_mode held by the mode's constraints
set ::clock_tree_built 1
set ::scan_enable_free 0
set constraints [file dirname $::env(SDC)]/${top}_$mode.sdc

if {$::env(HANDOFF_VIEW) eq "liberty"} {
    # The model counts a clock port's driving cell into every arc, so it
    # is written from the constraints without set_driving_cell.
    set source [open $constraints]
    set kept [open $handoff_dir/model_${mode}.sdc w]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            puts $kept $line
        }
    }
    close $source
    close $kept
    read_sdc $handoff_dir/model_${mode}.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib
} else {
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    write_sdc $handoff_dir/${top}_$mode.sdc
}

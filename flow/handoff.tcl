# ----------------------------------------------------------------------
# handoff.tcl
# Timing model of one corner, or constraints of one mode
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set top         $::env(TOP)
set view        $::env(HANDOFF_VIEW)
set handoff_dir $rev_dir/handoff
set model_dir   $rev_dir/model
file mkdir $handoff_dir $model_dir

# parasitics of each corner, made by extract.tcl
set corner_parasitics [dict create \
    slow $handoff_dir/${top}_max.spef \
    typ  $model_dir/${top}_nominal.spef \
    fast $handoff_dir/${top}_min.spef]

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)

# One corner a session: with several loaded, a model takes the slow
# clock-to-output at the fast corner too and hides hold at the chip.
read_libraries $corner
read_db $rev_dir/12_final.odb
read_spef [dict get $corner_parasitics $corner]

# each mode's constraints as sign-off reads them: func holds scan_en and
# test_mode low, shift holds test_mode high and leaves scan_en free
set ::clock_tree_built 1
set ::scan_enable_free 0
set constraints [file dirname $::env(SDC)]/${top}_$mode.sdc

if {$view eq "liberty"} {
    # The model counts a clock port's driving cell into every arc, so it
    # is written from the constraints without set_driving_cell.
    set source [open $constraints]
    set model_constraints $model_dir/model_${mode}_$corner.sdc
    set kept [open $model_constraints w]
    foreach line [split [read $source] \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            puts $kept $line
        }
    }
    close $source
    close $kept
    read_sdc $model_constraints
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${top}_$corner -cell_name $top $model_dir/${top}_$corner.lib
} elseif {$view eq "sdc"} {
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    write_sdc $handoff_dir/${top}_$mode.sdc
}

# ----------------------------------------------------------------------
# picture.tcl
# Pictures of the placed layout
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set rev_dir      $::env(REV_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}
read_def $rev_dir/7_detail.def

file mkdir $rev_dir/reports

# cells, macros, blockages and pins
save_image -width 1600 -display_option {{Layers/TopMetal1} false} $rev_dir/reports/placed.png
save_image -width 700 -display_option {{Layers/TopMetal1} false} $rev_dir/reports/placed_small.png

# the supply grid over the same
save_image -width 1600 $rev_dir/reports/grid.png

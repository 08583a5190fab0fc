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

# cells and macros with the supply grid
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -width 1600 $rev_dir/reports/placed.png

# cells and macros alone, as a small picture
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
save_image -width 700 $rev_dir/reports/placed_small.png

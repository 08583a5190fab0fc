# ----------------------------------------------------------------------
# picture.tcl
# Pictures of the placed or routed layout
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set rev_dir      $::env(REV_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $sram_dir/lef/$macro.lef
}
# the placed database unless another DEF is named
set name placed
set def_file $rev_dir/7_detail.def
if {[info exists ::env(PICTURE_DEF)]} {
    set def_file $::env(PICTURE_DEF)
    set name $::env(PICTURE_NAME)
}
read_def $def_file

file mkdir $rev_dir/reports

# cells, macros, wires and pins, without the TopMetal1 straps
save_image -width 1600 -display_option {{Layers/TopMetal1} false} $rev_dir/reports/$name.png
save_image -width 700 -display_option {{Layers/TopMetal1} false} $rev_dir/reports/${name}_small.png

# the supply grid over the placement
if {$name eq "placed"} {
    save_image -width 1600 $rev_dir/reports/grid.png
}

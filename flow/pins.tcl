# ----------------------------------------------------------------------
# pins.tcl
# Pin fields placed from the data flow
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage 1_floorplan

set block [ord::get_db_block]
set stage_dir $rev_dir/pins
file mkdir $stage_dir

# ports of the design
set listing [open $stage_dir/ports.txt w]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    puts $listing "[$bterm getName] [$bterm getIoType]"
}
close $listing

exec python3 $::env(SCRIPTS_DIR)/place_pins.py \
    --settings $::env(SETTINGS) --ports $stage_dir/ports.txt \
    --lef-dir $sram_dir/lef --out $stage_dir/pins.txt >@ stdout

set pins [open $stage_dir/pins.txt]
foreach line [split [read $pins] \n] {
    if {[lindex $line 0] ne "pin"} continue
    lassign [split $line] kind name layer x y edge
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
close $pins

save_stage 2_pins

# ----------------------------------------------------------------------
# grid.tcl
# Power grid: rails, straps, SRAM grid and block pins
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage 3_scan

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins; the chip reaches them from
# its own TopMetal2 straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(STRAP_M5_WIDTH) \
    -pitch $::env(STRAP_M5_PITCH) -offset [expr {$::env(STRAP_M5_CENTRE) - $::env(STRAP_M5_WIDTH) / 2.0}] \
    -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) \
    -pitch $::env(STRAP_TM1_PITCH) -offset $::env(STRAP_TM1_OFFSET) -starts_with POWER

# Each strap is joined to the rail beneath it by single stacks every 20 um,
# not by one via array along the whole rail, which would wall off Metal2
# to Metal4 for routes crossing the strap.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 20 Metal3 20 Metal4 20}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The SRAM supply pins run north-south on Metal4: VDD! along the pin edge,
# VDDARRAY! over the array and VSS! full height. Straps every 20 um,
# VDD first at 10 um, cross all three in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
    -halo 4 -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_M5_WIDTH) \
    -pitch $::env(SRAM_M5_PITCH) -offset $::env(SRAM_M5_OFFSET) -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

# The chip feeds the block where its TopMetal2 straps, east-west at
# CHIP_STRAP_PITCH per net and counted from the north edge, cross the
# TopMetal1 straps. The list serves the drop analysis.
file mkdir $rev_dir/grid
set feeds [open $rev_dir/grid/feeds.txt w]
set units [$block getDbUnitsPerMicron]
set top [expr {[[$block getDieArea] yMax] / double($units)}]
set pitch $::env(CHIP_STRAP_PITCH)
foreach net_name {VDD VSS} first [list $::env(CHIP_STRAP_OFFSET) [expr {$::env(CHIP_STRAP_OFFSET) + $pitch / 2}]] {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box getDY] < [$box getDX]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set low [expr {[$box yMin] / double($units)}]
            set high [expr {[$box yMax] / double($units)}]
            for {set y [expr {$top - $first}]} {$y > $low} {set y [expr {$y - $pitch}]} {
                if {$y < $high} {
                    puts $feeds [format "%s %.3f %.3f" $net_name $x $y]
                }
            }
        }
    }
}
close $feeds

save_stage 4_grid

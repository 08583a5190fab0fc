# ----------------------------------------------------------------------
# spares.tcl
# Spare cell clusters and revision tie cells
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage 6_stitch

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stage_dir $rev_dir/spares
file mkdir $stage_dir

# ----------------------------------------------------------------------
# Free row segments
# ----------------------------------------------------------------------

# Spares may not sit in a macro halo, a placement blockage, a delay-line
# region or another cluster; they may sit on cells that global placement
# left there, which the legalizer moves aside.
set blocked {}
set halo [um $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set region_boxes {}
foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# free intervals of a row, with every blocked box taken out, and the
# regions too unless IN_REGIONS
proc free_intervals {row in_regions} {
    lassign $row x0 y0 x1 y1
    set intervals [list [list $x0 $x1]]
    set boxes $::blocked
    if {!$in_regions} {
        set boxes [concat $boxes $::region_boxes]
    }
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $y0 || $by0 >= $y1} continue
        set next {}
        foreach interval $intervals {
            lassign $interval ix0 ix1
            if {$bx1 <= $ix0 || $bx0 >= $ix1} {
                lappend next $interval
                continue
            }
            if {$bx0 > $ix0} { lappend next [list $ix0 $bx0] }
            if {$bx1 < $ix1} { lappend next [list $bx1 $ix1] }
        }
        set intervals $next
    }
    return $intervals
}

# The legal spot for a run of WIDTH nearest (X, Y), as {x y orient
# distance}, or {} if none lies within reach.
proc nearest_spot {x y width reach {in_regions 0}} {
    set best {}
    foreach row $::rows {
        lassign $row x0 y0 x1 y1 orient
        set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
        if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 3])} continue
        foreach interval [free_intervals $row $in_regions] {
            lassign $interval ix0 ix1
            if {$ix1 - $ix0 < $width} continue
            set left [expr {$x - $width / 2}]
            set left [expr {max($ix0, min($ix1 - $width, $left))}]
            set left [expr {$x0 + (($left - $x0 + $::site_width - 1) / $::site_width) * $::site_width}]
            if {$left + $width > $ix1} {
                set left [expr {$left - $::site_width}]
            }
            if {$left < $ix0} continue
            set distance [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 3]} {
                set best [list $left $y0 $orient $distance]
            }
        }
    }
    return $best
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name"
    }
    return $master
}

proc width_of {names} {
    set width 0
    foreach name $names {
        incr width [[master_of $name] getWidth]
    }
    return $width
}

# lays MASTERS out from LEFT on the row at Y as LOCKED, dont_touch
# instances named PREFIX_<kind>_<n>; returns them and takes the run out of
# the free rows
proc lay_out {prefix masters left y orient} {
    set insts {}
    set x $left
    set counts {}
    foreach name $masters {
        set kind [string range $name [string length sg13g2_] end]
        dict incr counts $kind
        set inst [odb::dbInst_create $::block [master_of $name] ${prefix}_${kind}_[expr {[dict get $counts $kind] - 1}]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend insts $inst
        incr x [[master_of $name] getWidth]
    }
    lappend ::blocked [list [expr {$left - 2 * $::site_width}] $y [expr {$x + 2 * $::site_width}] [expr {$y + $::row_height}]]
    return $insts
}

# ----------------------------------------------------------------------
# Revision tie cells
# ----------------------------------------------------------------------

# Both tie cells of each revision bit go side by side next to the gate
# that reads the bit, so that the metal change that swaps them is short.
set revision_bits 0
for {set position 0} {$position < 8} {incr position} {
    set pair {}
    foreach half {high low} {
        set inst [$block findInst "u_regs.u_revision.g_bit\[$position\].u_$half"]
        if {$inst eq "NULL"} {
            error "revision bit $position has no tie cell u_$half"
        }
        lappend pair $inst
    }
    set loads {}
    foreach inst $pair {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                $net setDoNotTouch 1
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} { lappend loads $load }
                }
            }
        }
    }
    if {[llength $loads] != 1} {
        error "revision bit $position drives [llength $loads] pins, not one"
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set width [expr {[[[lindex $pair 0] getMaster] getWidth] + [[[lindex $pair 1] getMaster] getWidth]}]
    set spot [nearest_spot $x $y $width [um 200]]
    if {$spot eq ""} {
        error "no room for revision bit $position"
    }
    lassign $spot left bottom orient
    set x $left
    foreach inst $pair {
        $inst setOrient $orient
        $inst setLocation $x $bottom
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        incr x [[$inst getMaster] getWidth]
    }
    lappend blocked [list [expr {$left - 2 * $site_width}] $bottom [expr {$x + 2 * $site_width}] [expr {$bottom + $row_height}]]
    incr revision_bits
}
puts "spares: $revision_bits revision bits placed"

# ----------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set grid_cells   $::env(SPARE_GRID_CELLS)
set anchor_cells $::env(SPARE_ANCHOR_CELLS)
set grid_width   [width_of $grid_cells]
set anchor_width [width_of $anchor_cells]
set tie_width    [[master_of $::env(SPARE_TIE)] getWidth]

# Ties are counted in, at most MAX_FANOUT inputs each.
proc input_count {names} {
    set count 0
    foreach name $names {
        foreach mterm [[master_of $name] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
                incr count
            }
        }
    }
    return $count
}
proc tie_count {names} {
    expr {([input_count $names] + $::env(MAX_FANOUT) - 1) / $::env(MAX_FANOUT)}
}
set grid_width   [expr {$grid_width + [tie_count $grid_cells] * $tie_width}]
set anchor_width [expr {$anchor_width + [tie_count $anchor_cells] * $tie_width}]

# The core is tiled in squares of about PITCH, and the centre of each tile
# whose cluster fits on free rows within half a pitch is a grid point. The
# pitch nearest SPARE_PITCH that gives exactly SPARE_GRID_CLUSTERS points
# is taken, so that both outlines carry the same set. A point over a macro
# takes the free spot nearest it.
proc grid_points {pitch} {
    set core $::core
    set width  [expr {[$core xMax] - [$core xMin]}]
    set height [expr {[$core yMax] - [$core yMin]}]
    set columns [expr {max(1, round($width / double($pitch)))}]
    set lines   [expr {max(1, round($height / double($pitch)))}]
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $width / $columns)}]
            set y [expr {round([$core yMax] - ($line + 0.5) * $height / $lines)}]
            set spot [nearest_spot $x $y $::grid_width [expr {$pitch / 2}]]
            if {$spot ne ""} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

set wanted $::env(SPARE_GRID_CLUSTERS)
set chosen {}
for {set step 0} {$step <= 60 && $chosen eq ""} {incr step} {
    foreach sign {1 -1} {
        set pitch [um [expr {$::env(SPARE_PITCH) + $sign * $step}]]
        set points [grid_points $pitch]
        if {[llength $points] == $wanted} {
            set chosen [list $pitch $points]
            break
        }
    }
}
if {$chosen eq ""} {
    error "no grid pitch within 60 um of $::env(SPARE_PITCH) gives $wanted clusters"
}
lassign $chosen pitch points
puts "spares: grid pitch [expr {$pitch / double($units)}] um, [llength $points] clusters"

# Anchors where late changes are likeliest: the registers of the bus slave
# and register file, the solver and the combiner with the egress register,
# and the pin edge of every SRAM.
proc register_centre {prefixes} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        foreach prefix $prefixes {
            if {[string first $prefix [$inst getName]] == 0} {
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "no registers under $prefixes"
    }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

set anchors {}
foreach {label prefixes} $::env(SPARE_ANCHORS) {
    lappend anchors [list $label {*}[register_centre [split $prefixes ,]]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_box [[$inst findITerm A_CLK] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - $halo - $row_height}]
    } else {
        set y [expr {[$box yMax] + $halo}]
    }
    lappend anchors [list [$inst getName] $x $y]
}

# ----------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set bus_clock_net [[$block findBTerm s_axi_aclk] getNet]

# one cluster of MASTERS near (X, Y): cells in a row, then ties to every
# input but the clock; flops on CLOCK_NET
proc add_cluster {index label masters x y width clock_net {in_regions 0}} {
    set spot [nearest_spot $x $y $width [um 400] $in_regions]
    if {$spot eq ""} {
        error "no room for spare cluster $index ($label)"
    }
    lassign $spot left bottom orient
    set prefix [format spare_%02d $index]
    set ties {}
    for {set count [tie_count $masters]} {$count > 0} {incr count -1} {
        lappend ties $::env(SPARE_TIE)
    }
    set insts [lay_out $prefix [concat $ties $masters] $left $bottom $orient]

    set tie_nets {}
    set inputs {}
    foreach inst $insts {
        if {[string match *_tielo_* [$inst getName]]} {
            set net [odb::dbNet_create $::block ${prefix}_low_[llength $tie_nets]]
            [$inst findITerm L_LO] connect $net
            lappend tie_nets $net
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
    }
    set fanout $::env(MAX_FANOUT)
    for {set index 0} {$index < [llength $inputs]} {incr index} {
        [lindex $inputs $index] connect [lindex $tie_nets [expr {$index / $fanout}]]
    }

    # cells in a delay-line region join its group, as the region's own do
    foreach box $::region_boxes {
        lassign $box bx0 by0 bx1 by1 group
        if {$left >= $bx0 && $left < $bx1 && $bottom >= $by0 && $bottom < $by1} {
            foreach inst $insts {
                $group addInst $inst
            }
        }
    }

    # flops stay free until the clock tree is built
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    foreach inst $insts {
        $inst setDoNotTouch [expr {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]}]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    puts $::report [format "%s  %-34s  %8.2f %8.2f  %2d cells" $prefix [string map {\\ ""} $label] \
        [expr {$left / double($units)}] [expr {$bottom / double($units)}] [llength $insts]]
}

set report [open $stage_dir/clusters.txt w]
set index 0
foreach point $points {
    lassign $point x y
    add_cluster $index grid $grid_cells $x $y $grid_width $clock_net
    incr index
}
# SRAM pins of the delay lines face their channel regions, so those
# clusters go into the regions
foreach anchor $anchors {
    lassign $anchor label x y
    set clock [expr {$label eq "bus_slave" ? $bus_clock_net : $clock_net}]
    set sram [expr {[$block findInst $label] ne "NULL"}]
    add_cluster $index $label $anchor_cells $x $y $anchor_width $clock $sram
    incr index
}
close $report
puts [exec cat $stage_dir/clusters.txt]

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set kinds {}
set area 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    dict incr kinds [$master getName]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
}
set summary [open $stage_dir/summary.txt w]
puts $summary [format "clusters %d  grid %d  anchors %d  pitch_um %.2f" $index [llength $points] [llength $anchors] \
    [expr {$pitch / double($units)}]]
dict for {name count} $kinds {
    puts $summary [format "%-18s %4d" $name $count]
}
puts $summary [format "cells %d  area_um2 %.1f" [tcl::mathop::+ {*}[dict values $kinds]] \
    [expr {$area / double($units) / $units}]]
close $summary
puts [exec cat $stage_dir/summary.txt]

global_connect

save_stage 6_spares

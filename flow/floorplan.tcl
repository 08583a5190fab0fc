# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, rows, tracks and macro placement
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints

set block [ord::get_db_block]
set stage_dir $rev_dir/floorplan
file mkdir $stage_dir

# ----------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------

set width    $::env(DIE_WIDTH)
set height   $::env(DIE_HEIGHT)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# ----------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------

# Metal1 to Metal5 on the cells' own grid: 0.48 um across, 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# the top metals as the platform lays them
set tracks [open $platform_dir/make_tracks.tcl]
foreach line [split [read $tracks] \n] {
    if {[regexp {^\s*make_tracks\s+TopMetal[12]\s} $line]} {
        eval $line
    }
}
close $tracks

set_routing_layers -signal $::env(SIGNAL_LAYERS)

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# every block instance of the design, by master
set listing [open $stage_dir/macros.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $listing "[$inst getName] [$master getName]"
    }
}
close $listing

exec python3 $::env(SCRIPTS_DIR)/place_macros.py \
    --settings $::env(SETTINGS) --macros $stage_dir/macros.txt \
    --lef-dir $sram_dir/lef --out $stage_dir/plan.txt >@ stdout

set plan [open $stage_dir/plan.txt]
set plan_lines [split [read $plan] \n]
close $plan

foreach line $plan_lines {
    if {[lindex $line 0] ne "macro"} continue
    lassign [split $line] kind name x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Halos and blockages
# ----------------------------------------------------------------------

set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 25

foreach line $plan_lines {
    if {[lindex $line 0] ne "blockage"} continue
    lassign [split $line] kind type x0 y0 x1 y1 label
    if {$type eq "soft"} {
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    } else {
        create_blockage -region [list $x0 $y0 $x1 $y1]
    }
}

# ----------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------

# The revision field's tie cells keep their names and nets, so that a
# metal change can find them.
foreach inst [$block getInsts] {
    if {[string match u_regs.u_revision.* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# One tie cell for each tied pin, named after its load, so that the ties of
# the SRAM pins join their delay line's region below. Placement merges
# neighbours later.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# they stand on the SRAM pins for now; global placement puts them in rows
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

# ----------------------------------------------------------------------
# Delay-line regions
# ----------------------------------------------------------------------

# Gates lost their module names in synthesis, so the cells in front of each
# delay SRAM's inputs, back to the registers, are found by tracing.
proc input_cone {macro} {
    set cone {}
    set front {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "A_CLK"} {
            lappend front [$iterm getNet]
        }
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[dict exists $cone $inst] || [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
                if {[regexp {^sg13g2_(s?df|dl|tie|slgcp|lgcp)} $master]} continue
                dict set cone $inst 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set front $next
    }
    dict keys $cone
}

# The logic of each delay line stays in the channel that its macro faces:
# its named registers and ties by path, its gates by tracing.
set channel_of {}
foreach line $plan_lines {
    if {[lindex $line 0] ne "region"} continue
    set fields [split $line]
    lassign $fields kind label x0 y0 x1 y1
    set parents [lrange $fields 6 end]
    set region [odb::dbRegion_create $block delay_$label]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set group [odb::dbGroup_create $region delay_$label]
    dict set groups $label $group
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach parent $parents {
            if {[string first $parent $name] == 0 && ![[$inst getMaster] isBlock]} {
                $group addInst $inst
                break
            }
            if {$name eq "${parent}u_ram.u_macro"} {
                foreach cell [input_cone $inst] {
                    dict lappend channel_of $cell $label
                }
            }
        }
    }
}

# gates shared by the two channels stay free
dict for {cell labels} $channel_of {
    set labels [lsort -unique $labels]
    if {[llength $labels] == 1 && [$cell getGroup] eq "NULL"} {
        [dict get $groups [lindex $labels 0]] addInst $cell
    }
}
dict for {label group} $groups {
    puts "region delay_$label: [llength [$group getInsts]] cells"
}

save_stage 1_floorplan

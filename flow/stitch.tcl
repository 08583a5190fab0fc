# ----------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage 5_place

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set stage_dir $rev_dir/stitch
file mkdir $stage_dir

set chain_count $::env(SCAN_CHAINS)
set port_buffer [$db findMaster sg13g2_buf_2]

# ----------------------------------------------------------------------
# Scan flip-flops by clock domain
# ----------------------------------------------------------------------

set bus_flops {}
foreach cell [all_registers -clock s_axi_aclk -cells] {
    dict set bus_flops [[sta::sta_to_db_inst $cell] getName] 1
}

set core {}
set bus {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[dict exists $bus_flops [$inst getName]]} {
        lappend bus $inst
    } else {
        lappend core $inst
    }
}
puts "stitch: [llength $core] core flip-flops, [llength $bus] bus flip-flops"

# ----------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------

# A flop whose D comes from a port or from the other clock domain,
# through buffers and inverters at most, is the first stage of a
# synchronizer and must not end a chain.
proc first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[dict exists $domain_of [$driver getName]]} {
            return [expr {[dict get $domain_of [$driver getName]] ne [dict get $domain_of [$inst getName]]}]
        }
        return 0
    }
    return 0
}

set domain_of {}
foreach inst $core { dict set domain_of [$inst getName] core }
foreach inst $bus { dict set domain_of [$inst getName] bus }

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one chain go in sub-rows about 20 um high, from the north,
# west to east and back.
proc serpentine {insts} {
    set step [um 20]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend keyed [list $inst $x $y]
    }
    set keyed [lsort -integer -decreasing -index 2 $keyed]
    if {![llength $keyed]} {
        return {}
    }
    set top [lindex $keyed 0 2]
    set rows {}
    foreach item $keyed {
        dict lappend rows [expr {($top - [lindex $item 2]) / $step}] $item
    }
    set order {}
    foreach row [lsort -integer [dict keys $rows]] {
        set items [lsort -integer -index 1 [dict get $rows $row]]
        if {$row % 2} {
            set items [lreverse $items]
        }
        foreach item $items {
            lappend order [lindex $item 0]
        }
    }
    return $order
}

# chain 0 holds the bus domain; the core domain is cut into bands of
# equal count from the north, one chain each
set chains [list [serpentine $bus]]
set by_height {}
foreach inst $core {
    lappend by_height [list $inst [lindex [centre $inst] 1]]
}
set by_height [lsort -integer -decreasing -index 1 $by_height]
set bands [expr {$chain_count - 1}]
set total [llength $by_height]
for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $total / $bands}]
    set last [expr {($band + 1) * $total / $bands - 1}]
    set members {}
    foreach item [lrange $by_height $first $last] {
        lappend members [lindex $item 0]
    }
    lappend chains [serpentine $members]
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]]
        $iterm connect $net
    }
    return $net
}

proc port_of {name} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] eq $name} {
            return $bterm
        }
    }
    error "no port $name"
}

# The repairs take buffers out that they did not put in themselves, so
# these port buffers are kept by dont_touch.
proc add_buffer {name input output near} {
    set inst [odb::dbInst_create [ord::get_db_block] $::port_buffer $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation {*}$near
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $inst
}

proc remove_unloaded_tie {net} {
    if {$net eq "NULL"} return
    set ties {}
    foreach iterm [$net getITerms] {
        if {[regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            return
        }
    }
    foreach tie $ties {
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

proc port_location {bterm} {
    set box [$bterm getBBox]
    list [expr {[$box xMin] - [um 5]}] [expr {[$box yMin] - [um 10]}]
}

set report [open $stage_dir/chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    if {![llength $chain]} {
        error "scan chain $index is empty"
    }

    # move the last flop that is no synchronizer first stage to the end
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [first_stage [lindex $chain $end] $domain_of]} {
        incr end -1
    }
    if {$end < 0} {
        error "scan chain $index holds only synchronizer first stages"
    }
    if {$end != [llength $chain] - 1} {
        set last [lindex $chain $end]
        set chain [concat [lreplace $chain $end $end] [list $last]]
    }

    # scan_in[index] to the first flop, through a buffer at the port
    set scan_in [port_of "scan_in\[$index\]"]
    set in_net [odb::dbNet_create $block scan_in_buffered_$index]
    add_buffer scan_in_buffer_$index [$scan_in getNet] $in_net [port_location $scan_in]
    [[lindex $chain 0] findITerm SCD] connect $in_net

    set previous [lindex $chain 0]
    set length 0
    foreach inst [lrange $chain 1 end] {
        [$inst findITerm SCD] connect [output_net $previous]
        lassign [centre $previous] x0 y0
        lassign [centre $inst] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        set previous $inst
    }

    # the last flop to scan_out[index]; the port's buffer from a tie cell,
    # if synthesis left one, is kept and takes the flop's output instead
    set scan_out [port_of "scan_out\[$index\]"]
    set out_net [$scan_out getNet]
    set kept 0
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
            set input [$driver findITerm A]
            set constant [$input getNet]
            $input disconnect
            $input connect [output_net $previous]
            remove_unloaded_tie $constant
            set kept 1
        } elseif {[regexp {^sg13g2_tie} $master]} {
            $iterm disconnect
            odb::dbInst_destroy $driver
        }
    }
    if {!$kept} {
        add_buffer scan_out_buffer_$index [output_net $previous] $out_net [port_location $scan_out]
    }

    set kind [expr {$index == 0 ? "bus" : "core"}]
    puts $report [format "chain %2d %-4s %5d flops  %8.0f um  first %s  last %s" $index $kind [llength $chain] \
        [expr {$length / double($units)}] [[lindex $chain 0] getName] [$previous getName]]
}
close $report
puts [exec cat $stage_dir/chains.txt]

global_connect

save_stage 6_stitch

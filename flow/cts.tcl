# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, early SRAM clocks, setup and hold repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_trunk.tcl

load_stage 7_detail {slow fast}

set block [ord::get_db_block]
set db    [ord::get_db]

# The delay-line regions have held that logic in the channels through
# placement. They are released here, because the legalizer keeps every
# cell outside a group out of its region: tree, repair and hold cells for
# the channel logic would otherwise be pushed beyond the next macro row.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Clock arrivals are matched on estimates, which must follow the
# extraction: with plain wire values they read 0.18 ns late (run k04).
estimate_like_extraction $platform_dir/rcx_patterns.rules
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Gate clones
# ----------------------------------------------------------------------

# The tree builder would make the SRAM clocks late, so their pins are
# taken off the clock nets here and given an early tap after the tree.
set held {}
foreach iterm [sram_clock_pins] {
    lappend held [$iterm getInst] [$iterm getNet]
    $iterm disconnect
}

set ::macro_boxes [macro_boxes]
set core_net [[$block findBTerm clk] getNet]
set clones [clone_spread_gates $core_net]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# The builder's own upper levels, with buffers up to CTS_BUF_DISTANCE
# apart, reached the registers sooner and in fewer cells than a scripted
# trunk of taps (runs k03 to k05). Tree balance is left off, because the
# bus clock is matched to the core clock by its port stages below, not by
# a chain at the end of its tree.
clock_tree_synthesis \
    -sink_clustering_size     $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list                 $::env(CTS_BUFFERS) \
    -sink_clustering_buffer   $::env(CTS_LEAF_BUFFERS) \
    -max_slew                 $::env(CTS_MAX_SLEW) \
    -root_buf                 $::env(CTS_ROOT_BUFFER) \
    {*}[clock_tree_limits $::env(CTS_TREE_BUFFERS) $::env(CTS_MAX_SKEW)] \
    {*}[clock_tree_balance_off]

# A buffer at the clk pin drives the wire out to the tree's root, so that
# the port sees one cell input and that wire's delay lies inside the
# block's timing arcs. With the port driving about 700 um of wire, the
# Liberty model's fast corner read hold and clock-to-output up to 6 ps
# kinder than the block timed with its driving cell (run c08).
if {$::env(CLOCK_CORE_PORT_BUFFER) ne ""} {
    set core_stage [lindex [add_port_stages clk [$db findMaster $::env(CLOCK_CORE_PORT_BUFFER)] core_clock 1] 0 0]
    $core_stage setDoNotTouch 1
}

# The spare flops are clock tree sinks, so they are kept from the repairs
# only now.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Bus clock match
# ----------------------------------------------------------------------

# The bus registers sit beside their port, so their tree alone arrives
# about 1 ns before the core registers. Stages of buf_16 at the port and
# at a turning point stretch the wire to the tree's root, as the core's
# upper levels do, until the bus mean meets the core mean at both corners.
set stage_master [$db findMaster $::env(CLOCK_PORT_STAGE_BUFFER)]
set stages [add_port_stages s_axi_aclk $stage_master bus_clock $::env(CLOCK_PORT_STAGES)]
set targets {}
foreach corner {slow fast} {
    lappend targets $corner [register_mean_latency clk $corner]
}
set bus_line [tune_port_stages s_axi_aclk s_axi_aclk $stages $targets [candidate_points $::env(CLOCK_STAGE_GRID)]]
foreach stage [lindex $stages 0] {
    $stage setDoNotTouch 1
}

set report [open $rev_dir/reports/clock_trunk.txt w]
puts $report "gate copies\n[join $clones \n]\n"
puts $report "bus clock stages\n$bus_line"
foreach corner $::corners {
    puts $report [format "%s: core mean %.3f ns, bus mean %.3f ns" $corner \
        [register_mean_latency clk $corner] [register_mean_latency s_axi_aclk $corner]]
}
close $report
puts [exec cat $rev_dir/reports/clock_trunk.txt]

# ----------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------

# rising-edge latency of a pin, midway between early and late
proc pin_latency {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# buffers of a tree from its root net down to the first gate or register
proc tree_buffers {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || ![regexp {^sg13g2_buf_} [$master getName]]} continue
                lappend found $inst
                lappend next [[$inst findITerm X] getNet]
            }
        }
        set front $next
    }
    return $found
}

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# the clock whose source port drives a net
proc clock_of_net {net} {
    foreach bterm [$net getBTerms] {
        foreach clock [all_clocks] {
            if {[$bterm getName] in [lmap source [get_property $clock sources] {get_full_name $source}]} {
                return [get_name $clock]
            }
        }
    }
    error "[$net getName] is no clock source net"
}

proc centre_um {box} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Each SRAM clock pin gets a buffer of its own beside it, fed from the
# tap of its clock's tree within SRAM_TAP_REACH whose arrival comes
# nearest SRAM_CLOCK_ADVANCE ahead of the registers' mean at the slow
# corner, where the SRAM hold needs are largest. A tap is kept only where
# the advance lies between 0 and SRAM_CLOCK_LIMIT at every corner.
set target    $::env(SRAM_CLOCK_ADVANCE)
set limit     $::env(SRAM_CLOCK_LIMIT)
set reach     $::env(SRAM_TAP_REACH)
set fanout    $::env(MAX_FANOUT)
set buffer    [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo      [um $::env(MACRO_HALO)]

# SRAM clock buffers: {macro root buffer}
set sram_taps {}
set index 0
foreach {macro root} $held {
    set pin [$macro findITerm A_CLK]
    lassign [centre_um [$pin getBBox]] pin_x pin_y
    set tap_inst [odb::dbInst_create $block $buffer sram_clock_buffer_$index]
    set local [odb::dbNet_create $block sram_clock_$index]
    [$tap_inst findITerm X] connect $local
    $pin connect $local

    # first row outside the halo on the pin's side, where the legalizer
    # leaves the buffer, so that the tap is chosen on its real wire
    set macro_box [$macro getBBox]
    if {[um $pin_y] < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set buffer_y [expr {[$macro_box yMin] - $halo - $row_height}]
    } else {
        set buffer_y [expr {[$macro_box yMax] + $halo}]
    }
    $tap_inst setLocation [um $pin_x] $buffer_y
    $tap_inst setPlacementStatus PLACED
    lappend sram_taps [list $macro $root $tap_inst]
    incr index
}

# advance of an SRAM at each corner, and whether all lie in the window
proc sram_advances {macro clock mean} {
    set advances {}
    set fits 1
    foreach corner $::corners {
        set advance [expr {[dict get $mean $corner] - [pin_latency [get_pins [$macro getName]/A_CLK] $clock $corner]}]
        dict set advances $corner $advance
        if {$advance < 0.0 || $advance > $::env(SRAM_CLOCK_LIMIT)} {
            set fits 0
        }
    }
    list $fits $advances
}

proc format_advances {advances} {
    join [lmap {corner advance} $advances {format "%s %.3f" $corner $advance}]
}

# A tap high in the tree that drives a long wire to one SRAM delays every
# branch below it, other SRAMs' taps included. Taps are chosen in turn,
# and those that a later choice pushed out of the window are chosen again.
set pending $sram_taps
for {set pass 1} {$pass <= 3 && [llength $pending]} {incr pass} {
    foreach item $pending {
        lassign $item macro root tap_inst
        set clock [clock_of_net $root]
        set mean {}
        foreach corner $::corners {
            dict set mean $corner [register_mean_latency $clock $corner]
        }
        lassign [centre_um [[$macro findITerm A_CLK] getBBox]] pin_x pin_y

        # taps within reach that have room for one more load, by arrival
        set candidates {}
        foreach inst [tree_buffers $root] {
            if {[string match sram_clock_buffer_* [$inst getName]]} continue
            set out [$inst findITerm X]
            if {[loads_of [$out getNet]] >= $fanout && [$out getNet] ne [[$tap_inst findITerm A] getNet]} continue
            lassign [centre_um [$inst getBBox]] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
            lappend candidates [list $inst [pin_latency [get_pins [$inst getName]/X] $clock slow]]
        }
        if {![llength $candidates]} {
            error "no tap of $clock within $reach um of [$macro getName]"
        }

        # the delay from tap to pin is the mean of the tries so far
        set stage_delay 0.0
        set delays {}
        set chosen {}
        set tried 0
        while {$tried < 12 && [llength $candidates]} {
            set wanted [expr {[dict get $mean slow] - $target - $stage_delay}]
            set candidates [lsort -real -index 2 [lmap candidate $candidates {
                lassign $candidate inst arrival
                list $inst $arrival [expr {abs($arrival - $wanted)}]
            }]]
            lassign [lindex $candidates 0] inst arrival
            set candidates [lrange $candidates 1 end]
            incr tried

            set input [$tap_inst findITerm A]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect [[$inst findITerm X] getNet]
            estimate_parasitics -placement

            lassign [sram_advances $macro $clock $mean] fits advances
            puts [format "pass %d, %s: tap %s at %.3f ns, advance %s" $pass [$macro getName] [$inst getName] \
                $arrival [format_advances $advances]]
            lappend delays [expr {[dict get $mean slow] - [dict get $advances slow] - $arrival}]
            set stage_delay [mean_of $delays]
            set miss [expr {abs([dict get $advances slow] - $target)}]
            if {$fits && ($chosen eq "" || $miss < [lindex $chosen 1])} {
                set chosen [list $inst $miss]
            }
            if {$fits && $miss < 0.05} break
        }
        if {$chosen eq ""} {
            error "no tap gives [$macro getName] an advance between 0 and $limit ns"
        }
        set input [$tap_inst findITerm A]
        $input disconnect
        $input connect [[[lindex $chosen 0] findITerm X] getNet]
    }

    estimate_parasitics -placement
    set pending {}
    foreach item $sram_taps {
        lassign $item macro root tap_inst
        set clock [clock_of_net $root]
        set mean {}
        foreach corner $::corners {
            dict set mean $corner [register_mean_latency $clock $corner]
        }
        lassign [sram_advances $macro $clock $mean] fits advances
        if {!$fits} {
            puts "pass $pass: [$macro getName] out of the window, [format_advances $advances]"
            lappend pending $item
        }
    }
}

# Setup repair may resize or move tree cells where slack is near, so each
# tap and its buffer are kept as chosen.
set report [open $rev_dir/reports/sram_clocks.txt w]
foreach item $sram_taps {
    lassign $item macro root tap_inst
    set tap [[[[$tap_inst findITerm A] getNet] getFirstOutput] getInst]
    $tap setDoNotTouch 1
    $tap_inst setDoNotTouch 1
    set clock [clock_of_net $root]
    set mean {}
    foreach corner $::corners {
        dict set mean $corner [register_mean_latency $clock $corner]
    }
    lassign [sram_advances $macro $clock $mean] fits advances
    puts $report [format "%-40s tap %-28s %s" [$macro getName] [$tap getName] [format_advances $advances]]
}
close $report
puts [exec cat $rev_dir/reports/sram_clocks.txt]

detailed_placement
estimate_parasitics -placement
report_corner_timing cts_built

# ----------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_pin_swap -setup_margin $::env(CTS_SETUP_MARGIN)

# Hold cells are counted, those in front of SRAM inputs apart. Delay
# cells in front of SRAM pins can drive long wires beyond the slew limit,
# so the limits are repaired again, and hold after that.
proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc repair_hold {} {
    set before [instance_names]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict set ::hold_cells [$inst getName] 1
        }
    }
}

set hold_cells {}
repair_hold
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $::env(CTS_SETUP_MARGIN)
repair_hold

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# a cell whose output reaches an SRAM input through added cells only
proc feeds_sram {inst added} {
    set front [list $inst]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach cell $front {
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach iterm [[$output getNet] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    if {[[$load getMaster] isBlock]} {
                        return 1
                    }
                    if {[dict exists $added [$load getName]]} {
                        lappend next $load
                    }
                }
            }
        }
        set front $next
    }
    return 0
}

# repairs after a hold pass may have taken some of its cells out again
set kept {}
foreach name [dict keys $hold_cells] {
    if {[$block findInst $name] ne "NULL"} {
        dict set kept $name 1
    }
}
set at_sram 0
foreach name [dict keys $kept] {
    if {[feeds_sram [$block findInst $name] $kept]} {
        incr at_sram
    }
}
set hold_report [open $rev_dir/reports/cts_hold_cells.txt w]
puts $hold_report "hold_cells [dict size $kept]"
puts $hold_report "hold_cells_at_sram_inputs $at_sram"
close $hold_report

estimate_parasitics -placement
report_corner_timing cts
report_limit_violations cts
set misses [report_clock_trees $rev_dir/reports/clock_cts.txt]
if {[llength $misses]} {
    error "SRAM clock advance outside 0 to $limit ns after repair: $misses"
}

save_stage 8_cts

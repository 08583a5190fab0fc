# ----------------------------------------------------------------------
# clock_trunk.tcl
# Scripted clock trunks, taps and gate clones
# ----------------------------------------------------------------------

# distances in microns, positions as {x y}

proc centre_of {inst} {
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_clock_gate {inst} {
    regexp $::clock_gate_pattern [[$inst getMaster] getName]
}

proc input_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# registers behind a clock gate; a gate behind a gate is not expected
proc gate_registers {gate} {
    set registers {}
    foreach iterm [input_iterms [[$gate findITerm GCLK] getNet]] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            error "clock gate [$inst getName] is behind gate [$gate getName]"
        }
        lappend registers $inst
    }
    return $registers
}

proc centroid {points {weights {}}} {
    set sum_x 0.0
    set sum_y 0.0
    set total 0.0
    foreach point $points weight [expr {[llength $weights] ? $weights : [lrepeat [llength $points] 1]}] {
        set sum_x [expr {$sum_x + $weight * [lindex $point 0]}]
        set sum_y [expr {$sum_y + $weight * [lindex $point 1]}]
        set total [expr {$total + $weight}]
    }
    list [expr {$sum_x / $total}] [expr {$sum_y / $total}]
}

# Weighted k-means, started from equal-weight slices along the wider
# axis of the points, so that a run repeats exactly. Returns the cluster
# index of each point.
proc cluster_points {points weights count} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
    set total [tcl::mathop::+ {*}$weights]
    set assignment [lrepeat [llength $points] 0]
    set running 0.0
    foreach index $order {
        set weight [lindex $weights $index]
        lset assignment $index [expr {min($count - 1, int(($running + $weight / 2.0) / $total * $count))}]
        set running [expr {$running + $weight}]
    }

    for {set round 0} {$round < 30} {incr round} {
        set centres {}
        for {set cluster 0} {$cluster < $count} {incr cluster} {
            set members {}
            set member_weights {}
            foreach point $points weight $weights assigned $assignment {
                if {$assigned == $cluster} {
                    lappend members $point
                    lappend member_weights $weight
                }
            }
            lappend centres [expr {[llength $members] ? [centroid $members $member_weights] : [lindex $points 0]}]
        }
        set changed 0
        set index 0
        foreach point $points {
            set best 0
            set best_distance Inf
            for {set cluster 0} {$cluster < $count} {incr cluster} {
                set distance [manhattan $point [lindex $centres $cluster]]
                if {$distance < $best_distance} {
                    set best $cluster
                    set best_distance $distance
                }
            }
            if {$best != [lindex $assignment $index]} {
                lset assignment $index $best
                set changed 1
            }
            incr index
        }
        if {!$changed} break
    }
    return $assignment
}

# nearest legal site of the rows, clear of macros and their halos
proc place_cell {inst point} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign $point x y
    set halo [expr {$::env(MACRO_HALO) + 2.0}]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        set low_x [expr {[$box xMin] / double($units) - $halo}]
        set high_x [expr {[$box xMax] / double($units) + $halo}]
        set low_y [expr {[$box yMin] / double($units) - $halo}]
        set high_y [expr {[$box yMax] / double($units) + $halo}]
        if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
            set moves [list [list $low_x $y] [list $high_x $y] [list $x $low_y] [list $x $high_y]]
            set best [lindex [lsort -real -index 1 [lmap move $moves {list $move [manhattan $move $point]}]] 0 0]
            lassign $best x y
        }
    }
    set core [$block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set left [expr {max([$core xMin], min([$core xMax] - $width, round($x * $units - $width / 2.0)))}]
    set bottom [expr {max([$core yMin], min([$core yMax] - $height, round($y * $units - $height / 2.0)))}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

proc inside_macro {point} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set halo [expr {$::env(MACRO_HALO) + 2.0}]
    lassign $point x y
    foreach box $::macro_boxes {
        lassign $box low_x low_y high_x high_y
        if {$x > $low_x - $halo && $x < $high_x + $halo && $y > $low_y - $halo && $y < $high_y + $halo} {
            return 1
        }
    }
    return 0
}

proc macro_boxes {} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        lappend boxes [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                            [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
    }
    return $boxes
}

# legal points of the core on a grid, for the branch buffers
proc candidate_points {step} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set points {}
    for {set x [expr {[$core xMin] / $units + $step / 2.0}]} {$x < [$core xMax] / $units} {set x [expr {$x + $step}]} {
        for {set y [expr {[$core yMin] / $units + $step / 2.0}]} {$y < [$core yMax] / $units} {set y [expr {$y + $step}]} {
            if {![inside_macro [list $x $y]]} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# ----------------------------------------------------------------------
# Gate clones
# ----------------------------------------------------------------------

# A gate whose registers spread beyond CLOCK_GATE_SPAN (half-perimeter of
# their box) is copied once per CLOCK_GATE_REGISTERS registers, and each
# copy takes the registers of one cluster. Every gate then sits at the
# centroid of its registers.
proc clone_spread_gates {clock_net} {
    set block [ord::get_db_block]
    set report {}
    foreach iterm [input_iterms $clock_net] {
        set gate [$iterm getInst]
        if {![is_clock_gate $gate]} continue
        set registers [gate_registers $gate]
        set points [lmap register $registers {centre_of $register}]
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set parts [expr {int(ceil([llength $registers] / double($::env(CLOCK_GATE_REGISTERS))))}]
        if {$span <= $::env(CLOCK_GATE_SPAN) || $parts < 2} {
            place_cell $gate [centroid $points]
            continue
        }

        set assignment [cluster_points $points [lrepeat [llength $points] 1] $parts]
        set gated_net [[$gate findITerm GCLK] getNet]
        for {set part 1} {$part < $parts} {incr part} {
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
            foreach pin {GATE SCE CLK} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_part$part"]
            [$clone findITerm GCLK] connect $net
            set members {}
            foreach register $registers point $points assigned $assignment {
                if {$assigned == $part} {
                    set pin [clock_pin_of $register $gated_net]
                    $pin disconnect
                    $pin connect $net
                    lappend members $point
                }
            }
            place_cell $clone [centroid $members]
        }
        set members {}
        foreach point $points assigned $assignment {
            if {$assigned == 0} {
                lappend members $point
            }
        }
        place_cell $gate [centroid $members]
        lappend report [format "%-48s %5d registers %7.0f um span %3d copies" [$gate getName] \
            [llength $registers] $span $parts]
    }
    return $report
}

proc clock_pin_of {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input on [$net getName]"
}

# ----------------------------------------------------------------------
# Sinks and taps
# ----------------------------------------------------------------------

# {iterm point weight group} for each sink of a clock net: a register, or
# a gate weighted by its registers. Groups come from CLOCK_GROUPS (name,
# instance name pattern, taps); spares join their nearest tap later.
proc clock_sink_groups {clock_net groups} {
    set sinks {}
    foreach iterm [input_iterms $clock_net] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set weight 1
        if {[is_clock_gate $inst]} {
            set weight [llength [gate_registers $inst]]
        }
        set group ""
        foreach {group_name pattern taps} $groups {
            if {[regexp "^($pattern)" $name]} {
                set group $group_name
                break
            }
        }
        if {$group eq "" && [regexp "^($::env(CLOCK_NEAREST_GROUP))" $name]} {
            set group nearest
        }
        if {$group eq ""} {
            error "clock sink $name belongs to no clock group"
        }
        lappend sinks [list $iterm [centre_of $inst] $weight $group]
    }
    return $sinks
}

# Creates one tap buffer per cluster of each group, at the cluster's
# weighted centroid, and moves the cluster's sinks onto the tap's net.
# Returns {tap_inst point group registers} for each tap.
proc build_taps {clock_net prefix master groups} {
    set block [ord::get_db_block]
    set sinks [clock_sink_groups $clock_net $groups]
    set taps {}
    set tap_sinks {}
    foreach {group_name pattern count} $groups {
        set members [lsearch -all -inline -index 3 $sinks $group_name]
        if {![llength $members]} {
            error "clock group $group_name has no sinks"
        }
        set points [lmap member $members {lindex $member 1}]
        set weights [lmap member $members {lindex $member 2}]

        # more taps while a cluster reaches beyond CLOCK_TAP_RADIUS
        while 1 {
            set assignment [cluster_points $points $weights $count]
            set reach 0.0
            for {set cluster 0} {$cluster < $count} {incr cluster} {
                set cluster_points {}
                set cluster_weights {}
                foreach point $points weight $weights assigned $assignment {
                    if {$assigned == $cluster} {
                        lappend cluster_points $point
                        lappend cluster_weights $weight
                    }
                }
                if {![llength $cluster_points]} continue
                set centre [centroid $cluster_points $cluster_weights]
                foreach point $cluster_points {
                    set reach [expr {max($reach, [manhattan $point $centre])}]
                }
            }
            if {$reach <= $::env(CLOCK_TAP_RADIUS) || $count >= [llength $members]} break
            incr count
        }

        for {set cluster 0} {$cluster < $count} {incr cluster} {
            set cluster_members {}
            foreach member $members assigned $assignment {
                if {$assigned == $cluster} {
                    lappend cluster_members $member
                }
            }
            if {![llength $cluster_members]} continue
            lappend taps [list [centroid [lmap member $cluster_members {lindex $member 1}] \
                                         [lmap member $cluster_members {lindex $member 2}]] $group_name]
            lappend tap_sinks $cluster_members
        }
    }

    # single sinks outside the groups go to the nearest tap
    foreach member [lsearch -all -inline -index 3 $sinks nearest] {
        set best 0
        set best_distance Inf
        set index 0
        foreach tap $taps {
            set distance [manhattan [lindex $member 1] [lindex $tap 0]]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lset tap_sinks $best [concat [lindex $tap_sinks $best] [list $member]]
    }

    set result {}
    set index 0
    foreach tap $taps members $tap_sinks {
        lassign $tap point group_name
        set inst [odb::dbInst_create $block $master ${prefix}_tap_$index]
        set net [odb::dbNet_create $block ${prefix}_tap_$index]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        place_cell $inst $point
        lappend result [list $inst $point $group_name [tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]]
        incr index
    }
    return $result
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# The taps are clustered by place, one branch buffer to each cluster. A
# branch lies where the paths from the root through it to its taps are
# nearest equal in length, with short paths preferred, because one long
# root net with all the detour wire was measured 0.3 to 0.4 ns slower.
proc branch_point {root taps points {length ""}} {
    set best ""
    set best_cost Inf
    foreach point $points {
        set to_branch [manhattan $root $point]
        set lengths [lmap tap $taps {expr {$to_branch + [manhattan $point [lindex $tap 1]]}}]
        set longest [tcl::mathfunc::max {*}$lengths]
        set cost [expr {$longest - [tcl::mathfunc::min {*}$lengths]}]
        if {$length eq ""} {
            set cost [expr {$cost + $::env(CLOCK_BRANCH_LENGTH_WEIGHT) * $longest}]
        } else {
            set cost [expr {$cost + abs($longest - $length)}]
        }
        if {$cost < $best_cost} {
            set best $point
            set best_cost $cost
        }
    }
    return $best
}

# root buffer just inside the core below the clock port
proc port_point {port_name} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set bterm [$block findBTerm $port_name]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    list [expr {max([$core xMin] / $units, min([$core xMax] / $units, $x))}] \
         [expr {max([$core yMin] / $units, min([$core yMax] / $units, $y))}]
}

proc add_buffer {master name input_net point} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    place_cell $inst $point
    return $inst
}

# Root at the port, branches, taps: every path from the root to a tap has
# the same three cells. Returns the lines of the trunk report.
proc build_trunk {clock_net prefix master taps branches root_point points {length ""}} {
    set block [ord::get_db_block]
    set root [odb::dbInst_create $block $master ${prefix}_root]
    set root_net [odb::dbNet_create $block ${prefix}_root]
    $root_net setSigType CLOCK
    [$root findITerm X] connect $root_net
    [$root findITerm A] connect $clock_net
    place_cell $root $root_point

    set tap_points [lmap tap $taps {lindex $tap 1}]
    set assignment [cluster_points $tap_points [lrepeat [llength $taps] 1] $branches]
    set lines {}
    for {set index 0} {$index < $branches} {incr index} {
        set members {}
        foreach tap $taps assigned $assignment {
            if {$assigned == $index} {
                lappend members $tap
            }
        }
        if {![llength $members]} continue
        set point [branch_point $root_point $members $points $length]
        set branch [add_buffer $master ${prefix}_branch_$index $root_net $point]
        foreach tap $members {
            [[lindex $tap 0] findITerm A] connect [[$branch findITerm X] getNet]
            lappend lines [format "%-22s %-22s %-12s %6d registers  root-branch %6.0f  branch-tap %6.0f  path %6.0f um" \
                [[lindex $tap 0] getName] [$branch getName] [lindex $tap 2] [lindex $tap 3] \
                [manhattan $root_point $point] [manhattan $point [lindex $tap 1]] \
                [expr {[manhattan $root_point $point] + [manhattan $point [lindex $tap 1]]}]]
        }
    }
    return $lines
}

# ----------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------

# register clock pins behind each tap, through its gates
proc tap_register_pins {tap} {
    set pins {}
    set front [list [[$tap findITerm X] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [input_iterms $net] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                set output ""
                foreach candidate [$inst getITerms] {
                    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                        set output $candidate
                    }
                }
                if {[is_clock_gate $inst] || [regexp {^sg13g2_buf_} [$master getName]]} {
                    if {$output ne ""} {
                        lappend next [$output getNet]
                    }
                } else {
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set front $next
    }
    return $pins
}

proc tap_mean_latency {pins clock corner} {
    set latencies {}
    foreach pin $pins {
        if {[catch {clock_pin_latency [get_pins $pin] $clock $corner} latency]} {
            error "no $clock latency at $pin: $latency"
        }
        lappend latencies $latency
    }
    mean_of $latencies
}

# One pad buffer right below a tap, so that every path from the root to
# a tap keeps the same cells.
proc add_pad {tap master index} {
    set block [ord::get_db_block]
    set output [$tap findITerm X]
    set lower [$output getNet]
    set pad [odb::dbInst_create $block $master "[$tap getName]_pad_$index"]
    set net [odb::dbNet_create $block "[$tap getName]_pad_$index"]
    $net setSigType CLOCK
    $tap setDoNotTouch 0
    $output disconnect
    $output connect $net
    $tap setDoNotTouch 1
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $lower
    place_cell $pad [centre_of $tap]
    return $pad
}

proc remove_pad {tap pad} {
    set output [$tap findITerm X]
    set lower [[$pad findITerm X] getNet]
    set net [$output getNet]
    $tap setDoNotTouch 0
    $output disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $output connect $lower
    $tap setDoNotTouch 1
}

# Taps whose registers arrive early are slowed towards the target by pad
# buffers below the tap, one at a time as measured. A pad that overshoots
# is tried in the faster cells of CLOCK_PAD_BUFFERS, and taken back where
# none comes nearer the target than the tap without it. Returns report
# lines.
proc balance_taps {taps clock target} {
    set db [ord::get_db]
    set masters [lmap name $::env(CLOCK_PAD_BUFFERS) {$db findMaster $name}]
    set lines {}
    foreach tap $taps {
        set pins [tap_register_pins $tap]
        set latencies [lmap pin $pins {clock_pin_latency [get_pins $pin] $clock slow}]
        set mean [mean_of $latencies]
        set before $mean
        set arrival [clock_pin_latency [get_pins [$tap getName]/X] $clock slow]
        set pads 0
        while {$target - $mean > $::env(CLOCK_TAP_TOLERANCE) && $pads < $::env(CLOCK_TAP_PADS)} {
            set best ""
            foreach master $masters {
                set pad [add_pad $tap $master $pads]
                estimate_parasitics -placement
                set latest [tap_mean_latency $pins $clock slow]
                remove_pad $tap $pad
                if {$best eq "" || abs($latest - $target) < abs([lindex $best 1] - $target)} {
                    set best [list $master $latest]
                }
                if {$latest - $target <= $::env(CLOCK_TAP_TOLERANCE)} break
            }
            if {abs([lindex $best 1] - $target) >= $target - $mean} {
                estimate_parasitics -placement
                break
            }
            add_pad $tap [lindex $best 0] $pads
            estimate_parasitics -placement
            set mean [lindex $best 1]
            incr pads
        }
        lappend lines [format "%-22s %5d registers  tap %.3f  min %.3f  mean %.3f  max %.3f ns  pads %d  mean %.3f ns" \
            [$tap getName] [llength $pins] $arrival [tcl::mathfunc::min {*}$latencies] $before \
            [tcl::mathfunc::max {*}$latencies] $pads $mean]
    }
    return $lines
}

# ----------------------------------------------------------------------
# clock_trunk.tcl
# Clock gate copies and clock port stages
# ----------------------------------------------------------------------

# Distances are in microns and positions {x y}. A net takes its driver's
# name with _out (or a pad's input net _in), since a netlist can't hold a
# net and an instance of one name.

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

proc inside_macro {point} {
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

# points of the core on a grid, clear of macros and their halos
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
# Clock port stages
# ----------------------------------------------------------------------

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
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    place_cell $inst $point
    return $inst
}

# Stages between a clock port and the tree that the builder made there:
# one at the port, and the rest spread evenly along a route out to a
# turning point and back to the tree's loads, so that each drives a like
# share of the wire. Returns {stages centre}, where centre is the loads'
# centroid.
proc add_port_stages {port_name master prefix count} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port_name] getNet]
    set loads [input_iterms $port_net]
    set centre [centroid [lmap iterm $loads {centre_of [$iterm getInst]}]]
    set stages [list [add_buffer $master ${prefix}_stage_0 $port_net [port_point $port_name]]]
    for {set index 1} {$index < $count} {incr index} {
        lappend stages [add_buffer $master ${prefix}_stage_$index [[[lindex $stages end] findITerm X] getNet] $centre]
    }
    set last_net [[[lindex $stages end] findITerm X] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $last_net
    }
    list $stages $centre
}

# stages at even steps along the route from start through turn to end
proc place_stages {stages start turn end} {
    set out [manhattan $start $turn]
    set back [manhattan $turn $end]
    set step [expr {($out + $back) / double([llength $stages] + 1)}]
    set index 1
    foreach stage $stages {
        set walked [expr {$index * $step}]
        if {$walked <= $out} {
            set share [expr {$out > 0 ? $walked / $out : 0.0}]
            lassign [list $start $turn] from to
        } else {
            set share [expr {$back > 0 ? ($walked - $out) / $back : 0.0}]
            lassign [list $turn $end] from to
        }
        place_cell $stage [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                                [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        incr index
    }
}

# The turning point is moved along the points of the grid, by path length
# from the port through it to the loads' centroid, and the point is kept
# where the port's register mean comes nearest the target means at the
# slow and the fast corner, the larger miss counting. Returns the report
# line of the point.
proc tune_port_stages {port_name clock stages_centre targets points} {
    lassign $stages_centre stages centre
    set turning [lrange $stages 1 end]
    set start [port_point $port_name]
    set lengths {}
    foreach point $points {
        set length [expr {round(([manhattan $start $point] + [manhattan $point $centre]) / 50.0) * 50}]
        if {![dict exists $lengths $length] || \
                [manhattan $point $centre] < [manhattan [dict get $lengths $length] $centre]} {
            dict set lengths $length $point
        }
    }
    set best ""
    foreach length [lsort -integer [dict keys $lengths]] {
        if {$length > $::env(CLOCK_PORT_STAGE_REACH)} break
        place_stages $turning $start [dict get $lengths $length] $centre
        estimate_parasitics -placement
        set misses {}
        foreach {corner target} $targets {
            lappend misses [expr {[register_mean_latency $clock $corner] - $target}]
        }
        set worst [tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]]
        if {$best eq "" || $worst < [lindex $best 1]} {
            set best [list $length $worst $misses]
        }
        if {[tcl::mathfunc::min {*}$misses] > $::env(CLOCK_MATCH_TOLERANCE)} break
    }
    lassign $best length worst misses
    place_stages $turning $start [dict get $lengths $length] $centre
    estimate_parasitics -placement
    format "%s: %d stages, path %d um, mean less target %s ns" $port_name [llength $stages] $length \
        [join [lmap {corner target} $targets miss $misses {format "%s %+.3f" $corner $miss}] ", "]
}

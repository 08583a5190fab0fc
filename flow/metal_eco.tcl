# ----------------------------------------------------------------------
# metal_eco.tcl
# Metal-only change of a routed base from a plan
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set top      $::env(TOP)
set step     $::env(ECO_STEP)
set base_dir $::env(ECO_BASE_DIR)
set reports  $rev_dir/reports
set patched  $rev_dir/eco_patched.def
set scratch  $rev_dir/eco_scratch.def
set spliced  $rev_dir/eco_routed.def
set touched_file $rev_dir/eco_touched.txt
set started  [clock milliseconds]
file mkdir $reports $rev_dir/final

proc note {text} {
    set report [open $::reports/metal_eco.txt a]
    puts $report $text
    close $report
    puts "metal_eco: $text"
}

proc plain {name} {
    string map {\\ ""} $name
}

# layers of a net's routed shapes, vias by their cut layer
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    dict keys $layers
}

# A pin's own shapes in the die, one "xmin ymin xmax ymax" each: the pin's
# box alone covers its neighbours where a pin is L-shaped.
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set x0 [$geometry xMin]; set y0 [$geometry yMin]
            set x1 [$geometry xMax]; set y1 [$geometry yMax]
            switch $orient {
                R0 { }
                MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                R180 {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                default {
                    set pin [$iterm getBBox]
                    return [list "[$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax] -"]
                }
            }
            set layer [$geometry getTechLayer]
            set layer [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
            lappend shapes "[expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $layer"
        }
    }
    return $shapes
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc net_source {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        return [centre $driver]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

proc real_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
            incr count
        }
    }
    incr count [llength [$net getBTerms]]
    return $count
}

# setup and hold slack at each macro's enable pins, from the slow and the
# fast corner, one line a pin
proc report_macro_enables {name} {
    set report [open $::reports/${name}_macro_enables.txt w]
    puts $report [format "%-44s %-6s %12s %12s" macro pin setup_slow_ns hold_fast_ns]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        foreach pin_name {A_MEN A_WEN A_REN} {
            set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin_name"]
            set figures {}
            foreach {delay corner} {max slow min fast} {
                sta::redirect_string_begin
                report_checks -to $pin -path_delay $delay -corner $corner -format end -digits 3
                set text [sta::redirect_string_end]
                set slack NA
                foreach line [split $text \n] {
                    if {[regexp {(-?\d+\.\d+)\s*(\((VIOLATED|MET)\))?\s*$} $line -> value]} {
                        set slack $value
                    }
                }
                lappend figures $slack
            }
            puts $report [format "%-44s %-6s %12s %12s" [plain [$inst getName]] $pin_name {*}$figures]
        }
    }
    close $report
}

# The timing here is that of the func mode, as sign-off times it: scan_en
# and test_mode held low by case analysis, which the flow's own reading of
# the constraints leaves free for its repairs.
proc read_func_constraints {} {
    set ::scan_enable_free 0
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    source $::platform_dir/setRC.tcl
}

if {$step ni {apply route finish}} {
    error "ECO_STEP must be apply, route or finish"
}

# ----------------------------------------------------------------------
# Plan applied to the base
# ----------------------------------------------------------------------

if {$step eq "apply"} {
    set ::clock_tree_built 1
    read_libraries {slow fast}
    read_db $base_dir/12_final.odb
    read_func_constraints
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
    set block [ord::get_db_block]
    file delete -force $reports/metal_eco.txt

    # timing of the base, on its own extraction
    read_spef -corner slow $base_dir/12_final_max.spef
    read_spef -corner fast $base_dir/12_final_min.spef
    set before [report_corner_timing eco_before]
    report_macro_enables eco_before
    set limits [open $reports/eco_limits_before.txt w]
    puts $limits [report_limit_violations eco_before]
    close $limits

    # names as the plan writes them
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [plain [$inst getName]] $inst
    }
    set nets {}
    foreach net [$block getNets] {
        dict set nets [plain [$net getName]] $net
    }

    set plan_lines {}
    set source [open $::env(ECO_PLAN)]
    foreach line [split [read $source] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend plan_lines [split $line \t]
    }
    close $source

    set swept {}
    foreach fields $plan_lines {
        if {[lindex $fields 0] eq "sweep"} {
            dict set swept [lindex $fields 1] 1
        }
    }

    # cells whose inputs the plan moves
    set rewired {}
    foreach fields $plan_lines {
        if {[lindex $fields 0] eq "rewire"} {
            dict set rewired [lindex $fields 1] 1
        }
    }

    # A buffered copy of a net that lies behind a moved pin would close a
    # loop through the change, so such copies are never taken.
    proc behind_moved_pin {net} {
        upvar #0 rewired rewired
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                return 0
            }
            if {[dict exists $rewired [plain [$driver getName]]]} {
                return 1
            }
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            if {[llength $inputs] != 1 || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
                return 0
            }
            set net [lindex $inputs 0]
        }
        return 0
    }

    # The cells' Liberty allows a fanout of 8. A buffered copy of a net
    # that is already full is passed over while another has room.
    set max_fanout 8

    # nearest net of a target for a pin at a place
    proc target_net {target place} {
        upvar #0 nets nets insts insts block block swept swept
        set words [split $target " "]
        switch [lindex $words 0] {
            net {
                set best NULL
                set best_distance {}
                set copies {}
                foreach name [lrange $words 1 end] {
                    if {![dict exists $nets $name]} continue
                    set net [dict get $nets $name]
                    if {[behind_moved_pin $net]} continue
                    lappend copies $net
                }
                set open {}
                foreach net $copies {
                    if {[real_loads $net] < $::max_fanout} { lappend open $net }
                }
                if {[llength $open]} { set copies $open }
                set clear {}
                foreach net $copies {
                    if {![dict exists $::avoided net:[plain [$net getName]]]} { lappend clear $net }
                }
                if {[llength $clear]} { set copies $clear }
                foreach net $copies {
                    set from [net_source $net]
                    if {$from eq ""} continue
                    set length [distance $from $place]
                    if {$best eq "NULL" || $length < $best_distance} {
                        set best $net
                        set best_distance $length
                    }
                }
                if {$best eq "NULL"} {
                    error "no net of '$target' in the base"
                }
                return $best
            }
            new {
                return [dict get $nets eco_net_[lindex $words 1]]
            }
            tie {
                lassign $words kind value preferred
                set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
                set chosen NULL
                set pin [expr {$value ? "L_HI" : "L_LO"}]
                # A tie whose net the router marked in two attempts gives
                # way to the nearest other tie of the same value.
                proc tie_avoided {inst pin} {
                    set net [[$inst findITerm $pin] getNet]
                    expr {$net ne "NULL" && [dict exists $::avoided net:[plain [$net getName]]]}
                }
                if {[dict exists $insts $preferred] && ![tie_avoided [dict get $insts $preferred] $pin]} {
                    set chosen [dict get $insts $preferred]
                } else {
                    set best_distance {}
                    foreach inst [$block getInsts] {
                        if {[[$inst getMaster] getName] ne $master} continue
                        set name [plain [$inst getName]]
                        if {[dict exists $swept $name] || [string match spare_* $name]} continue
                        if {[tie_avoided $inst $pin]} continue
                        # each load already on the tie counts as 5 um, as the
                        # whole net is routed again
                        set output [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]]
                        set loads [expr {[$output getNet] eq "NULL" ? 0 : [real_loads [$output getNet]]}]
                        set length [expr {[distance [centre $inst] $place] + $loads * [um 5]}]
                        if {$chosen eq "NULL" || $length < $best_distance} {
                            set chosen $inst
                            set best_distance $length
                        }
                    }
                }
                if {$chosen eq "NULL"} {
                    error "no $master in the base"
                }
                set output [$chosen findITerm [expr {$value ? "L_HI" : "L_LO"}]]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block eco_tie_[plain [$chosen getName]]]
                    $output connect $net
                    dict set nets [$net getName] $net
                }
                note "tie $value from [plain [$chosen getName]]"
                return $net
            }
        }
        error "unknown target '$target'"
    }

    set touched {}
    set gained {}
    proc touch {net} {
        upvar #0 touched touched
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }

    # The flow holds some cells and nets from its repairs by dont_touch,
    # the revision ties among them. A planned change may move their pins,
    # and the hold is put back after.
    set removed_pins {}
    proc move_pin {iterm net} {
        set old [$iterm getNet]
        touch $old
        if {$old ne "NULL"} {
            dict lappend ::removed_pins [$old getName] [pin_shapes $iterm]
        }
        set held {}
        foreach object [list [$iterm getInst] $old $net] {
            if {$object ne "NULL" && [$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend held $object
            }
        }
        if {$old ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        foreach object $held {
            $object setDoNotTouch 1
        }
        touch $net
        dict lappend ::gained [$net getName] $iterm
        return $old
    }

    # ------------------------------------------------------------------
    # spares, nearest free one of each kind to the pins it joins
    # ------------------------------------------------------------------

    # spares whose pins the router could not reach in an earlier attempt
    set avoided {}
    if {[file exists $rev_dir/eco_avoid.txt]} {
        set source [open $rev_dir/eco_avoid.txt]
        foreach name [split [string trim [read $source]] \n] {
            if {$name ne ""} { dict set avoided $name 1 }
        }
        close $source
    }

    if {[dict size $avoided]} {
        note "avoided [join [dict keys $avoided] {, }]"
    }

    # Spare pins under another net's Metal2 wire. The base's router reached
    # such a pin on Metal1 alone, from its tie net's via beside it, and held
    # wiring leaves the new net no way in: the router then marks it. A spare
    # whose pins that the change uses lie so is passed over.
    set spare_pins {}
    set bucket {}
    set pitch [um 20]
    foreach inst [$block getInsts] {
        if {![string match spare_* [plain [$inst getName]]]} continue
        if {[string match *tie* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [$iterm getBBox]
            set own [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
            set index [llength $spare_pins]
            lappend spare_pins [list [plain [$inst getName]] [[$iterm getMTerm] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] $own]
            for {set bx [expr {[$box xMin] / $pitch}]} {$bx <= [$box xMax] / $pitch} {incr bx} {
                for {set by [expr {[$box yMin] / $pitch}]} {$by <= [$box yMax] / $pitch} {incr by} {
                    dict lappend bucket $bx,$by $index
                }
            }
        }
    }
    set ::covered {}
    set blocked_spans {}
    set over {}
    set clear [um 0.31]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set net_name [$net getName]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} continue
            set box [$shape getBox]
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            for {set bx [expr {($x0 - $clear) / $pitch}]} {$bx <= ($x1 + $clear) / $pitch} {incr bx} {
                for {set by [expr {($y0 - $clear) / $pitch}]} {$by <= ($y1 + $clear) / $pitch} {incr by} {
                    if {![dict exists $bucket $bx,$by]} continue
                    foreach index [dict get $bucket $bx,$by] {
                        lassign [lindex $spare_pins $index] spare pin px0 py0 px1 py1 own
                        if {$own eq $net_name} continue
                        # the via pad beside this wire keeps 0.21 um of
                        # spacing and is 0.2 um wide
                        if {$x0 - $clear < $px1 && $x1 + $clear > $px0 && $y0 - $clear < $py1 && $y1 + $clear > $py0} {
                            dict lappend blocked_spans $index [list [expr {$x0 - $clear}] [expr {$x1 + $clear}]]
                        }
                        if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                            dict set over $index 1
                        }
                    }
                }
            }
        }
    }
    # A pin is out of reach where such a wire runs over it and those spans
    # leave no room for a via on it, 0.1 um inside its ends. Beside a wire
    # that only passes close, the router still reaches the pin on Metal1.
    dict for {index spans} $blocked_spans {
        if {![dict exists $over $index]} continue
        lassign [lindex $spare_pins $index] spare pin px0 py0 px1 py1 own
        set at [expr {$px0 + [um 0.1]}]
        set end [expr {$px1 - [um 0.1]}]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span from to
            if {$from > $at} break
            if {$to > $at} { set at $to }
        }
        if {$at > $end} {
            dict set ::covered $spare $pin 1
        }
    }
    set list [open $reports/eco_covered_pins.txt w]
    dict for {spare pins} $::covered {
        puts $list "$spare [join [dict keys $pins] { }]"
    }
    close $list
    note "spare pins under another net's Metal2: [llength [concat {*}[dict values [dict map {k v} $::covered {dict keys $v}]]]] on [dict size $::covered] spares"

    # the input pins of a spare of a kind that a step moves (its output
    # pin, with no wiring yet, has been reached in every try)
    proc moved_pins {plan_lines name kind planned} {
        set pins {}
        foreach fields $plan_lines {
            lassign $fields action step pin target
            if {$step ne $name || [string match "tie 0*" $target]} continue
            if {$action eq "input" && $kind eq $planned} { lappend pins $pin }
            if {$action eq "optinput" && [lindex [split $pin :] 0] eq $kind} { lappend pins [lindex [split $pin :] 1] }
        }
        return $pins
    }
    # A covered pin that stays tied is reached on Metal1 through a
    # neighbour's via on the same tie net, so a spare whose moved pin lies
    # beside one on its own net would cut it off: such a spare is passed
    # over too.
    set ::pin_box {}
    foreach entry $spare_pins {
        lassign $entry spare pin x0 y0 x1 y1 own
        dict set ::pin_box $spare $pin [list $x0 $y0 $x1 $y1 $own]
    }
    set ::beside [um 0.6]
    proc reachable {inst pins} {
        set name [plain [$inst getName]]
        foreach pin $pins {
            if {[dict exists $::covered $name $pin]} { return 0 }
            if {![dict exists $::pin_box $name $pin]} continue
            lassign [dict get $::pin_box $name $pin] x0 y0 x1 y1 own
            dict for {spare covered_pins} $::covered {
                dict for {other ignored} $covered_pins {
                    lassign [dict get $::pin_box $spare $other] a0 b0 a1 b1 other_net
                    if {$other_net ne $own} continue
                    if {$a0 - $::beside < $x1 && $a1 + $::beside > $x0
                        && $b0 - $::beside < $y1 && $b1 + $::beside > $y0} {
                        return 0
                    }
                }
            }
        }
        return 1
    }

    set free {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [plain [$inst getName]]]} continue
        if {[dict exists $avoided [plain [$inst getName]]]} continue
        set master [$inst getMaster]
        set kind [regsub {_\d+$} [regsub {^sg13g2_} [$master getName] ""] ""]
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        if {$open} {
            dict lappend free $kind $inst
        }
    }

    set spare_of {}
    set used {}
    set chosen_kind {}
    set steps_kind {}
    foreach fields $plan_lines {
        if {[lindex $fields 0] eq "spare"} {
            dict set steps_kind [lindex $fields 1] [lindex $fields 2]
        }
    }
    foreach fields $plan_lines {
        lassign $fields action name kind origin
        if {$action ne "spare"} continue
        # The pin that a spare drives counts four times, so that a spare's
        # weak output drives a short wire. A spare that drives an SRAM pin
        # goes to the spare nearest that pin alone, as the macros' Liberty
        # allows 0.6 ns of slew there. An input port's net is left out, as
        # it reaches every spare through buffers.
        set points {}
        set macro_points {}
        foreach other $plan_lines {
            lassign $other other_action other_name pin target
            if {$other_action eq "input" && $other_name eq $name && [string match "net *" $target]} {
                set source_net [dict get $nets [lindex [split $target " "] 1]]
                if {[net_driver $source_net] eq "NULL"} continue
                set from [net_source $source_net]
                if {$from ne ""} { lappend points $from }
            }
            if {$other_action eq "input" && $other_name eq $name && [string match "new *" $target]} {
                set step [lindex [split $target " "] 1]
                if {[dict exists $spare_of $step]} { lappend points [centre [dict get $spare_of $step]] }
            }
            if {$other_action eq "rewire" && $target eq "new $name" && [dict exists $insts $other_name]} {
                set inst [dict get $insts $other_name]
                set box [[$inst findITerm $pin] getBBox]
                set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                lappend points $place $place $place $place
                if {[[$inst getMaster] isBlock]} { lappend macro_points $place }
            }
        }
        if {[llength $macro_points]} {
            set points $macro_points
        }
        if {![llength $points]} {
            error "spare $name joins no placed pin"
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set middle [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        # the planned kind, or an option of the same function whose free
        # spare lies nearer
        set kinds [list $kind]
        foreach other $plan_lines {
            if {[lindex $other 0] eq "option" && [lindex $other 1] eq $name} {
                lappend kinds [lindex $other 2]
            }
        }
        set best NULL
        set best_distance {}
        set planned $kind
        set planned_later {}
        set later 0
        foreach other $plan_lines {
            if {[lindex $other 0] ne "spare"} continue
            if {[lindex $other 1] eq $name} { set later 1; continue }
            if {$later} { dict set planned_later [lindex $other 2] 1 }
        }
        foreach candidate_kind $kinds {
            set pins [moved_pins $plan_lines $name $candidate_kind $planned]
            foreach inst [expr {[dict exists $free $candidate_kind] ? [dict get $free $candidate_kind] : {}}] {
                if {[dict exists $used [$inst getName]]} continue
                if {![reachable $inst $pins]} continue
                # an option's kind gives way to the planned kind within
                # 10 um, and within 40 um where a later step plans that
                # kind, so that a later step finds its spare
                set length [expr {[distance [centre $inst] $middle]
                                  + ($candidate_kind eq $planned ? 0
                                     : ([dict exists $planned_later $candidate_kind] ? [um 40] : [um 10]))}]
                if {$best eq "NULL" || $length < $best_distance} {
                    set best $inst
                    set best_distance $length
                    set best_length [distance [centre $inst] $middle]
                    set kind $candidate_kind
                }
            }
        }
        if {$best eq "NULL"} {
            error "no free spare $kind for $name"
        }
        dict set chosen_kind $name $kind
        # a spare is held from the repairs until a change takes it
        $best setDoNotTouch 0
        dict set used [$best getName] 1
        dict set spare_of $name $best
        dict incr spare_count $kind
        set output [odb::dbNet_create $block eco_net_$name]
        dict set nets eco_net_$name $output
        foreach iterm [$best getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $output
            }
        }
        touch $output
        note "spare $name $kind: [plain [$best getName]], [format %.1f [expr {$best_length / double([$block getDbUnitsPerMicron])}]] um from its pins, for $origin"
    }

    # ------------------------------------------------------------------
    # connections
    # ------------------------------------------------------------------

    set released {}
    foreach fields $plan_lines {
        lassign $fields action name pin target
        switch $action {
            input -
            optinput {
                if {$action eq "input"} {
                    if {[dict get $chosen_kind $name] ne [lindex [dict get $steps_kind $name] 0]} continue
                } else {
                    lassign [split $pin :] option_kind pin
                    if {[dict get $chosen_kind $name] ne $option_kind} continue
                }
                set inst [dict get $spare_of $name]
                set iterm [$inst findITerm $pin]
                # a spare input that its own cluster already ties as wanted stays
                if {[string match "tie *" $target] && [$iterm getNet] ne "NULL"} {
                    set tie [net_driver [$iterm getNet]]
                    set level [lindex [split $target " "] 1]
                    if {$tie ne "NULL" && [[$tie getMaster] getName] eq [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]} {
                        continue
                    }
                }
                set old [move_pin $iterm [target_net $target [centre $inst]]]
                if {$old ne "NULL"} { dict set released [$old getName] $old }
            }
            rewire {
                set inst [dict get $insts $name]
                set iterm [$inst findITerm $pin]
                move_pin $iterm [target_net $target [centre $inst]]
            }
        }
    }

    # ------------------------------------------------------------------
    # fanout of changed nets, through free spare buffers
    # ------------------------------------------------------------------

    # The constraints drive every input port from a buf_2, which can't carry
    # a net across the die, so a port's net that the change spreads wider
    # than port_reach gets a buffer next to the pin first. Loads within the
    # spares' reach of the floorplan share a buffer.
    set cluster_reach [um 250]
    set port_reach [um 500]

    proc input_loads {net} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
                lappend loads $iterm
            }
        }
        return $loads
    }

    proc iterm_place {iterm} {
        centre [$iterm getInst]
    }

    proc free_buffer_near {place} {
        upvar #0 free free used used
        set best NULL
        set best_distance {}
        foreach inst [expr {[dict exists $free buf] ? [dict get $free buf] : {}}] {
            if {[dict exists $used [$inst getName]]} continue
            if {![reachable $inst A]} continue
            set length [distance [centre $inst] $place]
            if {$best eq "NULL" || $length < $best_distance} {
                set best $inst
                set best_distance $length
            }
        }
        if {$best eq "NULL"} {
            error "no free spare buffer near [join $place ,]"
        }
        $best setDoNotTouch 0
        dict set used [$best getName] 1
        dict incr ::spare_count buf
        return $best
    }

    proc nearest_free_buffer {place} {
        upvar #0 free free used used
        set best NULL
        set best_distance 0
        foreach inst [expr {[dict exists $free buf] ? [dict get $free buf] : {}}] {
            if {[dict exists $used [$inst getName]]} continue
            if {![reachable $inst A]} continue
            set length [distance [centre $inst] $place]
            if {$best eq "NULL" || $length < $best_distance} {
                set best $inst
                set best_distance $length
            }
        }
        list $best $best_distance
    }

    # one spare buffer takes over a set of loads of a net
    proc buffer_loads {net loads label} {
        upvar #0 released released block block
        set x 0
        set y 0
        foreach iterm $loads {
            lassign [iterm_place $iterm] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set middle [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
        set buffer [free_buffer_near $middle]
        set output [odb::dbNet_create $block eco_buffer_[$buffer getName]]
        [$buffer findITerm X] connect $output
        touch $output
        foreach iterm $loads {
            move_pin $iterm $output
        }
        set old [move_pin [$buffer findITerm A] $net]
        if {$old ne "NULL"} { dict set released [$old getName] $old }
        note "buffer [plain [$buffer getName]] for $label: [llength $loads] loads of [plain [$net getName]],\
              [format %.1f [expr {[distance [centre $buffer] $middle] / double([$block getDbUnitsPerMicron])}]] um from their middle"
        return $buffer
    }

    # A spare that lies far from the SRAM pin it drives, because the near
    # ones of its kind are taken or out of the router's reach, gets a free
    # spare buffer beside the pin, as the macros allow 0.6 ns of slew. These
    # come before the fanout trees, which can do without some buffers.
    set pin_buffer_reach [um 100]
    foreach fields $plan_lines {
        lassign $fields action name pin target
        if {$action ne "rewire" || ![string match "new *" $target]} continue
        set inst [dict get $insts $name]
        if {![[$inst getMaster] isBlock]} continue
        set spare [dict get $spare_of [lindex [split $target " "] 1]]
        set iterm [$inst findITerm $pin]
        set box [$iterm getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[distance [centre $spare] $place] <= $pin_buffer_reach} continue
        lassign [nearest_free_buffer $place] buffer length
        if {$buffer eq "NULL" || $length > $pin_buffer_reach} {
            note "no free buffer within reach of $name/$pin, driven from [plain [$spare getName]]"
            continue
        }
        $buffer setDoNotTouch 0
        dict set used [$buffer getName] 1
        dict incr ::spare_count buf
        set source [$iterm getNet]
        set output [odb::dbNet_create $block eco_buffer_[$buffer getName]]
        [$buffer findITerm X] connect $output
        touch $output
        move_pin $iterm $output
        set old [move_pin [$buffer findITerm A] $source]
        if {$old ne "NULL"} { dict set released [$old getName] $old }
        note "buffer [plain [$buffer getName]] for $name/$pin, [format %.1f [expr {$length / double([$block getDbUnitsPerMicron])}]] um\
              from the pin, after [plain [$spare getName]]"
    }

    set gained_now $gained
    dict for {name net} $touched {
        if {[$net getSigType] ne "SIGNAL"} continue
        set count [llength [input_loads $net]]
        set from_port [expr {[net_driver $net] eq "NULL" && [llength [$net getBTerms]] > 0}]
        set loads {}
        foreach iterm [expr {[dict exists $gained_now [$net getName]] ? [dict get $gained_now [$net getName]] : {}}] {
            if {[$iterm getNet] eq $net && [lsearch -exact $loads $iterm] < 0} { lappend loads $iterm }
        }
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [iterm_place $iterm] px py
            lappend xs $px
            lappend ys $py
        }
        if {![llength $loads]} continue
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$count <= $max_fanout && !($from_port && $span > $port_reach)} continue
        if {!$from_port && $count - [llength $loads] >= $max_fanout} {
            error "[plain $name] had [expr {$count - [llength $loads]}] loads before the change, so its new ones can't be buffered apart"
        }

        # loads within cluster_reach of each other share a buffer
        set group {}
        for {set index 0} {$index < [llength $loads]} {incr index} {
            dict set group $index $index
        }
        for {set first 0} {$first < [llength $loads]} {incr first} {
            for {set second [expr {$first + 1}]} {$second < [llength $loads]} {incr second} {
                if {[distance [iterm_place [lindex $loads $first]] [iterm_place [lindex $loads $second]]] > $cluster_reach} continue
                set old [dict get $group $second]
                set new [dict get $group $first]
                dict for {member label} $group {
                    if {$label == $old} { dict set group $member $new }
                }
            }
        }
        set clusters {}
        dict for {member label} $group {
            dict lappend clusters $label [lindex $loads $member]
        }
        # a cluster with no free buffer within reach stays on the net itself
        set leaves {}
        set direct {}
        dict for {label members} $clusters {
            if {[llength $members] > $max_fanout} {
                error "[llength $members] loads of [plain $name] lie together, more than one buffer can drive"
            }
            set x 0
            set y 0
            foreach iterm $members {
                lassign [iterm_place $iterm] px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
            }
            lassign [nearest_free_buffer [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]] nearest length
            if {$nearest eq "NULL" || $length > $cluster_reach} {
                lappend direct {*}$members
                note "cluster of [llength $members] loads of [plain $name] without a buffer within reach"
                continue
            }
            lappend leaves [buffer_loads $net $members "cluster [expr {[llength $leaves] + [llength $direct]}]"]
        }
        # loads over the root's fanout go to the nearest buffer with room
        while {[llength $leaves] + [llength $direct] > $max_fanout && [llength $direct]} {
            set iterm [lindex $direct end]
            set best NULL
            set best_length 0
            foreach leaf $leaves {
                set leaf_net [[$leaf findITerm X] getNet]
                if {[real_loads $leaf_net] >= $max_fanout} continue
                set length [distance [centre $leaf] [iterm_place $iterm]]
                if {$best eq "NULL" || $length < $best_length} {
                    set best $leaf
                    set best_length $length
                }
            }
            if {$best eq "NULL"} break
            move_pin $iterm [[$best findITerm X] getNet]
            set direct [lrange $direct 0 end-1]
            note "load [plain [[$iterm getInst] getName]] of [plain $name] on buffer [plain [$best getName]],\
                  [format %.1f [expr {$best_length / double([$block getDbUnitsPerMicron])}]] um away"
        }
        if {[llength $leaves] + [llength $direct] > $max_fanout} {
            error "[plain $name] needs [expr {[llength $leaves] + [llength $direct]}] loads at its first level, more than one buffer can drive"
        }

        # a port's buffers hang on one buffer beside the pin
        if {$from_port} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            set pin [list [$box xMin] [$box yMin]]
            set root [free_buffer_near $pin]
            set output [odb::dbNet_create $block eco_buffer_[$root getName]]
            [$root findITerm X] connect $output
            touch $output
            foreach leaf $leaves {
                move_pin [$leaf findITerm A] $output
            }
            foreach iterm $direct {
                move_pin $iterm $output
            }
            set old [move_pin [$root findITerm A] $net]
            if {$old ne "NULL"} { dict set released [$old getName] $old }
            note "buffer [plain [$root getName]] for the pin of [plain $name]: [llength $leaves] buffers and [llength $direct] loads,\
                  [format %.1f [expr {[distance [centre $root] $pin] / double([$block getDbUnitsPerMicron])}]] um from the pin"
        }
    }

    # spare ties left without loads lose their net
    dict for {name net} $released {
        if {[real_loads $net] == 0} {
            foreach iterm [$net getITerms] { $iterm disconnect }
            odb::dbNet_destroy $net
            dict unset touched $name
        }
    }

    # ------------------------------------------------------------------
    # cells left without loads; they stay placed and joined at their
    # inputs, so that only their output nets are rerouted, which go
    # ------------------------------------------------------------------

    foreach fields $plan_lines {
        lassign $fields action name
        if {$action ne "sweep"} continue
        set inst [dict get $insts $name]
        set open 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [real_loads $net] > 0} {
                set open 0
            }
        }
        if {!$open} continue
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
            touch $net
            $net setDoNotTouch 0
            $iterm disconnect
        }
        note "left without loads [plain [$inst getName]] ([[$inst getMaster] getName])"
    }

    # nets with no driver or no load left go, antenna diodes and all
    foreach name [dict keys $touched] {
        set net [dict get $touched $name]
        if {[net_driver $net] ne "NULL" && [real_loads $net] > 0} continue
        if {[llength [$net getBTerms]]} continue

        # a revision tie keeps its net, as the base's unused one does
        set driver [net_driver $net]
        if {$driver ne "NULL" && [string match u_regs.u_revision.* [plain [$driver getName]]]} {
            note "net $name kept on [plain [$driver getName]] without loads"
            continue
        }
        foreach iterm [$net getITerms] { $iterm disconnect }
        odb::dbNet_destroy $net
        dict unset touched $name
        note "net $name removed"
    }

    # Old wires of the touched nets, and their layers. A net that only lost
    # loads keeps its wiring, to be cut back from the removed pins by
    # scripts/eco_prune.py, so that it is not routed again.
    proc box_text {box} {
        return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    set old_layers {}
    set pruned [open $rev_dir/eco_pruned.txt w]
    dict for {name net} $touched {
        foreach layer [wire_layers $net] { dict set old_layers $layer 1 }
        if {[$net getWire] eq "NULL"} continue
        if {[dict exists $::removed_pins $name] && ![dict exists $::gained $name]
            && [net_driver $net] ne "NULL" && [real_loads $net] > 0 && ![llength [$net getBTerms]]} {
            set pin 0
            foreach shapes [dict get $::removed_pins $name] {
                foreach box $shapes {
                    puts $pruned "removed [plain $name] $pin $box"
                }
                incr pin
            }
            foreach iterm [$net getITerms] {
                foreach box [pin_shapes $iterm] {
                    puts $pruned "kept [plain $name] $pin $box"
                }
                incr pin
            }
            dict unset touched $name
            continue
        }
        odb::dbWire_destroy [$net getWire]
    }
    close $pruned

    set list [open $touched_file w]
    puts $list [join [dict keys $touched] \n]
    close $list
    set layers [open $rev_dir/eco_old_layers.txt w]
    puts $layers [join [dict keys $old_layers] " "]
    close $layers

    foreach kind [lsort [dict keys $free]] {
        set count [expr {[info exists spare_count] && [dict exists $spare_count $kind] ? [dict get $spare_count $kind] : 0}]
        note "spares $kind used $count of [llength [dict get $free $kind]]"
    }
    if {![dict size $free]} {
        note "spares none in the base"
    }
    dict for {corner values} $before {
        note [format "before %-4s setup %.3f ns, hold %.3f ns" $corner [lindex $values 0] [lindex $values 2]]
    }
    write_def $patched
    note "apply [expr {([clock milliseconds] - $started) / 1000.0}] s"
}

# ----------------------------------------------------------------------
# Touched nets routed, every other wire held as a special net
# ----------------------------------------------------------------------

if {$step eq "route"} {
    read_physical_libraries
    read_def $patched
    set block [ord::get_db_block]
    set_routing_layers -signal $::env(SIGNAL_LAYERS)

    set source [open $touched_file]
    set touched {}
    foreach name [split [string trim [read $source]] \n] {
        if {$name ne ""} { dict set touched $name 1 }
    }
    close $source

    # Held wires become special, so that the router treats them as fixed
    # shapes. Their pins stay ordinary: special pins gave the router tens
    # of thousands of markers and blocked spare pins beside them. DEF can't carry a special box that is odd in both
    # directions, so such patches grow by one unit; they only block here.
    set held 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                set x1 [$box xMax]
                set y1 [$box yMax]
                if {([$box xMax] - [$box xMin]) % 2} { incr x1 }
                if {([$box yMax] - [$box yMin]) % 2} { incr y1 }
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] $x1 $y1 NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    note "nets held $held, rerouted [dict size $touched]"

    global_route -critical_nets_percentage 0 -allow_congestion
    lassign [split $::env(SIGNAL_LAYERS) -] bottom top
    detailed_route \
        -bottom_routing_layer $bottom \
        -top_routing_layer    $top \
        -output_drc           $reports/metal_eco_drc.rpt \
        -verbose              1 \
        -or_seed              $::env(ECO_ROUTE_SEED) \
        {*}[expr {[info exists ::env(ECO_ROUTE_OFF_TRACK)] && $::env(ECO_ROUTE_OFF_TRACK) ? "-spread_off_track" : ""}] \
        {*}[expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]
    write_def $scratch

    # Router markers that touch a rerouted net; the held nets keep theirs.
    # A spare under such a marker is written out, so that the next attempt
    # takes another.
    set markers 0
    set blocked {}
    set marked 0
    set source [open $reports/metal_eco_drc.rpt]
    foreach line [split [read $source] \n] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            set marked 0
            foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
                if {[dict exists $touched $name]} {
                    incr markers
                    set marked 1
                    break
                }
            }
        }
        if {$marked && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            set marked 0
            set units [$block getDbUnitsPerMicron]
            set under 0
            # only a spare that the change uses, not an idle neighbour
            foreach inst [$block getInsts] {
                if {![string match spare_* [plain [$inst getName]]]} continue
                if {[string match *tie* [[$inst getMaster] getName]]} continue
                set in_use 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set in_use 1 }
                }
                if {!$in_use} continue
                set box [$inst getBBox]
                if {[$box xMin] <= $x2 * $units && [$box xMax] >= $x1 * $units
                    && [$box yMin] <= $y2 * $units && [$box yMax] >= $y1 * $units} {
                    dict set blocked [plain [$inst getName]] 1
                    set under 1
                }
            }
            # away from a spare, the base net that the change loaded is
            # taken from another copy, where it has one; a spare cluster's
            # tie net is rejoined because the cluster's used spares left it,
            # so those spares are blamed
            if {!$under} {
                foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
                    if {![dict exists $touched $name] || [string match eco_* $name]} continue
                    if {[regexp {^(spare_\d+)_low_\d+$} [plain $name] -> cluster]} {
                        # the used spares of the cluster beside the marker,
                        # or all of them where none is
                        set near [expr {2.0 * $units}]
                        set beside {}
                        set all {}
                        foreach inst [$block getInsts] {
                            if {![string match ${cluster}_* [plain [$inst getName]]]} continue
                            if {[string match *tie* [[$inst getMaster] getName]]} continue
                            foreach iterm [$inst getITerms] {
                                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                                    lappend all [plain [$inst getName]]
                                    set box [$inst getBBox]
                                    if {[$box xMin] - $near <= $x2 * $units && [$box xMax] + $near >= $x1 * $units
                                        && [$box yMin] - $near <= $y2 * $units && [$box yMax] + $near >= $y1 * $units} {
                                        lappend beside [plain [$inst getName]]
                                    }
                                }
                            }
                        }
                        foreach spare [expr {[llength $beside] ? $beside : $all}] {
                            dict set blocked $spare 1
                        }
                    } else {
                        dict set blocked net:[plain $name] 1
                    }
                }
            }
        }
    }
    close $source
    note "router violations on rerouted nets $markers"
    set list [open $rev_dir/eco_blocked.txt w]
    puts -nonewline $list [join [dict keys $blocked] \n]
    close $list
    if {[dict size $blocked]} {
        note "spares under those markers [join [dict keys $blocked] {, }]"
    }

    # new wiring of the touched nets spliced into the patched DEF
    proc net_entries {file_name} {
        set source [open $file_name]
        set lines [split [read $source] \n]
        close $source
        set entries {}
        set inside 0
        set name ""
        set index 0
        foreach line $lines {
            if {[regexp {^NETS } $line]} {
                set inside 1
            } elseif {$inside && [regexp {^END NETS} $line]} {
                set inside 0
            } elseif {$inside && [regexp {^    - (\S+)} $line -> found]} {
                set name $found
                dict set entries $name start $index
            }
            if {$inside && $name ne "" && [regexp {;\s*$} $line]} {
                dict set entries $name end $index
                set name ""
            }
            incr index
        }
        list $lines $entries
    }
    lassign [net_entries $patched] patched_lines patched_entries
    lassign [net_entries $scratch] scratch_lines scratch_entries
    set replace {}
    dict for {name ignored} $touched {
        set escaped [string map {[ \\[ ] \\]} $name]
        foreach key [list $name $escaped] {
            if {![dict exists $scratch_entries $key]} continue
            set from [dict get $scratch_entries $key start]
            set to [dict get $scratch_entries $key end]
            set routing {}
            set routed 0
            for {set index $from} {$index <= $to} {incr index} {
                set line [lindex $scratch_lines $index]
                if {[regexp {^\s*\+ ROUTED} $line]} { set routed 1 }
                if {$routed} { lappend routing $line }
            }
            if {![llength $routing]} continue
            set head_from [dict get $patched_entries $key start]
            set head_to [dict get $patched_entries $key end]
            # the entry's head without its old routing: a net cut back for
            # the router to join has wiring here, which the router loaded,
            # may have moved, and wrote out whole
            set head {}
            for {set index $head_from} {$index <= $head_to} {incr index} {
                set line [lindex $patched_lines $index]
                if {[regexp {^\s*\+ ROUTED} $line]} break
                lappend head $line
            }
            set last [regsub {\s*;\s*$} [lindex $head end] ""]
            set head [lreplace $head end end {*}[expr {$last eq "" ? {} : [list $last]}]]
            dict set replace $head_from [list $head_to [concat $head $routing]]
        }
    }
    set output [open $spliced w]
    set index 0
    set count [llength $patched_lines]
    while {$index < $count} {
        if {[dict exists $replace $index]} {
            lassign [dict get $replace $index] to lines
            puts $output [join $lines \n]
            set index [expr {$to + 1}]
            continue
        }
        if {$index < $count - 1 || [lindex $patched_lines $index] ne ""} {
            puts $output [lindex $patched_lines $index]
        }
        incr index
    }
    close $output
    note "nets spliced [dict size $replace]"
    note "route [expr {([clock milliseconds] - $started) / 1000.0}] s"
    set done [open $rev_dir/eco_route_markers.txt w]
    puts $done $markers
    close $done
}

# ----------------------------------------------------------------------
# Final database, netlist, extraction and timing
# ----------------------------------------------------------------------

if {$step eq "finish"} {
    set ::clock_tree_built 1
    read_libraries {slow fast}
    read_physical_libraries
    read_def $spliced
    read_func_constraints
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
    set block [ord::get_db_block]

    set source [open $touched_file]
    set new_layers {}
    set unrouted {}
    foreach name [split [string trim [read $source]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted $name }
        foreach layer [wire_layers $net] { dict set new_layers $layer 1 }
    }
    close $source
    set source [open $rev_dir/eco_old_layers.txt]
    set old_layers [string trim [read $source]]
    close $source
    note "layers changed [lsort -unique [concat $old_layers [dict keys $new_layers]]]"
    note [string trim "nets left unrouted [llength $unrouted] $unrouted"]
    note "antenna violations [check_antennas -report_file $reports/metal_eco_antennas.rpt]"

    # written before extraction, which drops the router's patches
    write_def $rev_dir/final/$top.def
    write_db  $rev_dir/final/$top.odb
    save_stage 12_final
    write_verilog -remove_cells $::env(FILL_CELLS) $rev_dir/final/$top.v
    file mkdir $rev_dir/handoff
    write_abstract_lef -bloat_occupied_layers $rev_dir/handoff/$top.lef

    extract_stage_parasitics 12_final
    set after [report_corner_timing eco_after]
    report_macro_enables eco_after

    # slew, capacitance and fanout, no worse than the base's
    set source [open $reports/eco_limits_before.txt]
    set limits_before [string trim [read $source]]
    close $source
    set limits_after [report_limit_violations eco_after]
    note "slew, capacitance and fanout violations before $limits_before, after $limits_after"
    if {$limits_after > $limits_before} {
        error "the change adds slew, capacitance or fanout violations (reports/eco_after_limits.rpt)"
    }
    dict for {corner values} $after {
        note [format "after  %-4s setup %.3f ns, hold %.3f ns" $corner [lindex $values 0] [lindex $values 2]]
    }
    note "finish [expr {([clock milliseconds] - $started) / 1000.0}] s"
}

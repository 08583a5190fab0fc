# ----------------------------------------------------------------------
# gcell_usage.tcl
# Global route capacity and usage per gcell
# ----------------------------------------------------------------------

set rev_dir $::env(REV_DIR)
set stage   9_groute

read_db $rev_dir/$stage.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$stage.odb holds no gcell grid"
}

set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]

# signal layers of the flow, given as a range of routing layers
lassign [split $::env(SIGNAL_LAYERS) -] lowest highest
set low  [[$tech findLayer $lowest] getRoutingLevel]
set high [[$tech findLayer $highest] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $low && $level <= $high} {
        lappend layers $layer
    }
}

# ----------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------

# Capacity is the whole track count of a layer in the gcell. Usage counts
# the routed wires and the tracks that blockages and the stage's capacity
# cuts take, so a layer that a macro blocks reads full.
set out_dir $rev_dir/pictures
file mkdir $out_dir
set out [open $out_dir/gcell_usage.txt.new w]
puts $out "stage $stage"
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "x $xs"
puts $out "y $ys"
foreach layer $layers {
    puts $out "layer [$layer getName] [$layer getDirection]"
}

set used 0
for {set ix 0} {$ix < [llength $xs]} {incr ix} {
    for {set iy 0} {$iy < [llength $ys]} {incr iy} {
        set line "gcell $ix $iy"
        foreach layer $layers {
            set capacity [$grid getCapacity $layer $ix $iy]
            set usage    [$grid getUsage $layer $ix $iy]
            append line [format " %g %g" $capacity $usage]
            if {$usage > 0} {
                set used 1
            }
        }
        puts $out $line
    }
}
close $out

# a grid that was never routed has capacity but no usage
if {!$used} {
    file delete $out_dir/gcell_usage.txt.new
    error "$stage.odb has no routing usage in its gcell grid"
}
file rename -force $out_dir/gcell_usage.txt.new $out_dir/gcell_usage.txt
puts "gcell usage: [llength $xs] x [llength $ys] gcells, [llength $layers] layers, $out_dir/gcell_usage.txt"

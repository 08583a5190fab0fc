# ----------------------------------------------------------------------
# eco_spares.tcl
# Spares that a metal-only change uses, with the pins that each one drives
# ----------------------------------------------------------------------
# One line per driven pin: the spare, its kind and cluster, the pin and its
# Manhattan distance from the spare's output pin, in um, from the changed
# layout's final database.

source [file dirname [info script]]/common.tcl

read_db $rev_dir/12_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc middle {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set out [open $rev_dir/reports/eco_spares.tsv w]
puts $out "# spares used by the change, written by flow/eco_spares.tcl from $rev_dir/12_final.odb"
puts $out "spare\tkind\tcluster\tdrives\tdistance_um"
set count 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match spare_* $name] || [string match *tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [middle [$iterm getBBox]] x y
        regexp {^spare_(\d+)_} $name -> cluster
        set kind [regsub {_\d+$} [regsub {^sg13g2_} [[$inst getMaster] getName] ""] ""]
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            lassign [middle [$load getBBox]] lx ly
            set pin "[string map {\\ ""} [[$load getInst] getName]]/[[$load getMTerm] getName]"
            puts $out [format "%s\t%s\t%s\t%s\t%.1f" $name $kind $cluster $pin \
                [expr {(abs($lx - $x) + abs($ly - $y)) / double($units)}]]
        }
        incr count
    }
}
close $out
puts "eco_spares: $count spares in $rev_dir/reports/eco_spares.tsv"

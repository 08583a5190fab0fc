# ----------------------------------------------------------------------
# scan.tcl
# Replaces every flip-flop by its scan twin
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage 2_pins

set db    [ord::get_db]
set block [ord::get_db_block]

# The swap runs before the power grid: the router's own scan_replace
# stops on IHP once the grid exists. Each flop is rebuilt from its twin
# with the same name and nets; SCD stays open until the chains are
# stitched after global placement.
set twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set enable [[$block findBTerm scan_en] getNet]

set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[dict exists $twins $master]} {
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] ${name}__scan]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
        [$twin findITerm SCE] connect $enable
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        $twin rename $name
        if {$group ne "NULL"} {
            $group addInst $twin
        }
        incr swapped
    } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
        lappend plain "$name $master"
    }
}

puts "scan: $swapped flip-flops swapped to their scan twins"
if {[llength $plain]} {
    puts "scan: [llength $plain] sequential cells have no twin:"
    foreach item [lrange $plain 0 19] { puts "  $item" }
}

save_stage 3_scan

# ----------------------------------------------------------------------
# extract.tcl
# Parasitic corners of the final layout
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set top         $::env(TOP)
set nominal     $::env(EXTRACT_NOMINAL)
set handoff_dir $rev_dir/handoff

# The hand-off parasitics come from this extractor, which sign-off uses too.
# The router's own extraction of the same layout and rules read the ports'
# paths up to 60 ps faster at the slow corner, so that models written from
# it were kinder than sign-off.
read_physical_libraries
read_def $rev_dir/final/$top.def

# the kit's calibrated rules, one model
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $nominal

# ----------------------------------------------------------------------
# Maximum and minimum RC
# ----------------------------------------------------------------------

# The kit calibrates its rules at nominal only (rcx_patterns.rules of the
# platform, the kit's librelane/openrcx/IHP_rcx_patterns.rules). Its
# uncalibrated min and max rules for the same extractor put capacitance about
# 12 % below and above their own nominal, and resistance about 17 %. The
# corner views scale the capacitance of the nominal extraction by those 12 %
# and keep its resistance, as sign-off builds its slow and fast corners.
set capacitance_scale {max 1.12 min 0.88}

proc write_scaled_spef {source target factor} {
    set input [open $source]
    set output [open $target.new w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
            puts $output "*C_UNIT [expr {$value * $factor}] $unit"
            set scaled 1
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    if {!$scaled} {
        file delete $target.new
        error "$source has no C_UNIT line"
    }
    file rename -force $target.new $target
}

file mkdir $handoff_dir
dict for {name factor} $capacitance_scale {
    write_scaled_spef $nominal $handoff_dir/${top}_$name.spef $factor
}

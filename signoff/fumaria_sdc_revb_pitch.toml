# ----------------------------------------------------------------------
# fumaria_sdc_revb_pitch.toml
# Revision B fed at another chip strap pitch
# ----------------------------------------------------------------------

# Feed points from make ir_pitch REV=revb PITCH=<pitch>
include = ["signoff/fumaria_sdc_revb.limits.toml", "signoff/fumaria_sdc_common.toml", "signoff/fumaria_sdc_released.toml", "build/ir_pitch/$rev/power_$pitch.toml"]
design  = "design.json"

[vars]
rev   = "revb"
pitch = "200"

[files]
synth = "build/synth/fumaria_sdc.v"
def   = "build/$rev/final/fumaria_sdc.def"
gds   = "build/$rev/final/fumaria_sdc.gds"

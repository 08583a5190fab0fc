# ----------------------------------------------------------------------
# fumaria_sdc_pitch.toml
# Revision A fed at another chip strap pitch
# ----------------------------------------------------------------------

# Feed points from make ir_pitch REV=reva PITCH=<pitch>
include = ["signoff/fumaria_sdc.limits.toml", "signoff/fumaria_sdc_common.toml", "signoff/fumaria_sdc_released.toml", "build/ir_pitch/$rev/power_$pitch.toml"]
design  = "design.json"

[vars]
rev   = "reva"
pitch = "200"

[files]
synth = "build/synth/fumaria_sdc.v"
def   = "build/$rev/final/fumaria_sdc.def"
gds   = "build/$rev/final/fumaria_sdc.gds"

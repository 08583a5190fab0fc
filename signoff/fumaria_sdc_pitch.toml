# ----------------------------------------------------------------------
# fumaria_sdc_pitch.toml
# Revision A fed at another chip strap pitch
# ----------------------------------------------------------------------

# Feed points from make ir_pitch REV=reva PITCH=<pitch>
include = ["signoff/fumaria_sdc.limits.toml", "signoff/fumaria_sdc_common.toml", "build/ir_pitch/$rev/power_$pitch.toml"]

[vars]
rev   = "reva"
pitch = "200"

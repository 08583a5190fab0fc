# ----------------------------------------------------------------------
# fumaria_sdc.toml
# Sign-off configuration, revision A
# ----------------------------------------------------------------------

include = ["signoff/fumaria_sdc.limits.toml", "signoff/fumaria_sdc_common.toml", "signoff/fumaria_sdc_released.toml", "signoff/fumaria_sdc_power_reva.toml"]
design  = "design.json"

[vars]
rev = "reva"

[files]
synth = "build/synth/fumaria_sdc.v"
def   = "build/$rev/final/fumaria_sdc.def"
gds   = "build/$rev/final/fumaria_sdc.gds"

# ----------------------------------------------------------------------
# fumaria_sdc.toml
# Sign-off configuration, revision A
# ----------------------------------------------------------------------

include = ["signoff/fumaria_sdc.limits.toml", "signoff/fumaria_sdc_common.toml", "signoff/fumaria_sdc_power_reva.toml"]

[vars]
rev = "reva"

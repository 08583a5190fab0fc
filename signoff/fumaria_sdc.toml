# ----------------------------------------------------------------------
# fumaria_sdc.toml
# Sign-off configuration, revision A
# ----------------------------------------------------------------------

include = ["signoff/fumaria_sdc.limits.toml", "signoff/fumaria_sdc_common.toml"]

[vars]
rev = "reva"

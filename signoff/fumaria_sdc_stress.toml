# ----------------------------------------------------------------------
# fumaria_sdc_stress.toml
# Power at the stress workload, revision A
# ----------------------------------------------------------------------

# Runs only power and ir (--only power,ir) for the current-density check:
# the activity of the testbench's stress run on the signed-off layout, over
# the window in which all eight streams, an estimate, a capture bank and
# the bus reads run together.
include = ["signoff/fumaria_sdc.limits.toml", "signoff/fumaria_sdc_common.toml", "signoff/fumaria_sdc_released.toml", "signoff/fumaria_sdc_power_reva.toml"]
design  = "design.json"

[vars]
rev = "reva"

[files]
synth = "build/synth/fumaria_sdc.v"
def   = "build/$rev/final/fumaria_sdc.def"
gds   = "build/$rev/final/fumaria_sdc.gds"

[power]
workload = "+test=stress"
from_ns  = "stress_from_ns"
to_ns    = "stress_to_ns"

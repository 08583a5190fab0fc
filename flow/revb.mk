# ----------------------------------------------------------------------
# revb.mk
# Layout settings of revision B
# ----------------------------------------------------------------------

include flow/reva.mk

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Revision A less a full-width south strip of 21 rows (79.38 um), the
# fewest whole rows that remove 9 % of the area that macros and halos
# leave free (147,354 um2 of 1,637,266). Pins and macros keep their places
# measured from the north-west corner.
DIE_HEIGHT         = 1254.96

# revision whose pins these must match
PIN_REFERENCE      = reva

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

UTILIZATION_TARGET = 56.0
# the high end accepted for die cost, spare cells counted
UTILIZATION_CEILING = 56.0

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

SIGNOFF_CONFIG     = signoff/fumaria_sdc_revb.toml

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# At the 150 ps aim the buf_2 leaves took 4 to 6 registers each, and B
# routed at 56.10 % with the spares. At 180 ps they take larger clusters
# (1,193 leaves against 1,297) and B routes at 55.97 %, with 106 ps of
# clock slew at the typical corner against the limit of 150 ps (run k05).
CTS_MAX_SLEW       = 0.18

# Both power goals of revision B lie beyond either root list (run k06):
# with buf_4 roots behind the gates its power was 39.70 mW and insertion
# 1.83 ns, with buf_8 the smallest 39.88 mW and 1.61 ns. B keeps the
# faster tree, whose insertion delay and skew lie nearer their targets,
# and the bus clock's six stages that match it.
CTS_ROOT_BUFFER    = sg13g2_buf_8 sg13g2_buf_16
CLOCK_PORT_STAGES  = 6

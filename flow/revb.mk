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

# Revision B's power goals are met only with buf_4 roots behind the gates
# and buf_4 alone in the inner levels: with buf_8 roots its power was
# 39.88 mW and its clock network 7.50 mW, with buf_4 roots and buf_4 and
# buf_8 inside 39.70 and 7.20, and with buf_4 alone inside 39.05 and 6.70,
# against 39.1 and 6.77 (run k06). The bus clock takes A's seven stages.
CTS_TREE_BUFFERS   = sg13g2_buf_4

# ----------------------------------------------------------------------
# reva.mk
# Layout settings of revision A
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# 3,953 sites by 359 rows, 1.40 to 1, sized by scripts/size_outline.py from
# the placed cell area at 51 % of the area that macros and halos leave free
DIE_WIDTH          = 1907.04
DIE_HEIGHT         = 1364.58
CORE_MARGIN_X      = 4.80
CORE_MARGIN_Y      = 3.78

# pins and macro rows are planned in revision A's outline, measured from its north-west corner
FRAME_HEIGHT       = 1364.58

# south band kept free of pins and macros, so that revision B can cut it
PIN_FREE_SOUTH     = 110.0

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

MACRO_HALO         = 10.0
MACRO_GRID_Y       = 6.9
MACRO_GRID_OFFSET  = 0.8
WEST_BAND          = 100.0
DELAY_CHANNEL      = 72.0
DELAY_PAIR_GAP     = 20.0
DELAY_COLUMN_GAP   = 50.0
CAPTURE_NORTH_GAP  = 30.0

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

SIGNAL_LAYERS      = Metal1-Metal5
PIN_LAYER_WE       = Metal3
PIN_LAYER_N        = Metal2

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

RAIL_WIDTH         = 0.44
# Metal5 straps lie on rails of their own net, so the pitch is a whole
# number of row pairs and the first VDD strap sits on an odd row edge
STRAP_M5_WIDTH     = 1.2
STRAP_M5_PITCH     = 98.28
STRAP_M5_CENTRE    = 26.46
STRAP_TM1_WIDTH    = 2.2
STRAP_TM1_PITCH    = 75.6
STRAP_TM1_OFFSET   = 13.6
SRAM_M5_WIDTH      = 2.0
SRAM_M5_PITCH      = 40.0
SRAM_M5_OFFSET     = 10.0

# chip straps on TopMetal2, east-west, VDD first, measured from the north edge
CHIP_STRAP_PITCH   = 100.0
CHIP_STRAP_OFFSET  = 25.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

PLACE_DENSITY      = 0.62
UTILIZATION_TARGET = 51.0
UTILIZATION_BAND   = 3.0
SCAN_CHAINS        = 16
DONT_USE           = sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The SRAM clock pins may be reached up to 0.4 ns before the registers,
# which eases their input hold and their read paths; never later.
SRAM_CLOCK_ADVANCE = 0.0

# placed setup slack kept in hand for that advance on the SRAM input paths
SRAM_CLOCK_MARGIN  = 0.4

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

SIGNOFF_CONFIG     = signoff/fumaria_sdc.toml

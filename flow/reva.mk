# ----------------------------------------------------------------------
# reva.mk
# Layout settings of revision A
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# 3,866 sites by 351 rows, 1.40 to 1, sized by scripts/size_outline.py from
# the routed standard-cell area at 19 lanes (833,771 um2) at 51 % of the
# area that macros and halos leave free
DIE_WIDTH          = 1865.28
DIE_HEIGHT         = 1334.34
CORE_MARGIN_X      = 4.80
CORE_MARGIN_Y      = 3.78

# pins and macro rows are planned in revision A's outline, measured from its north-west corner
FRAME_HEIGHT       = 1334.34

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

# Global route capacity cut per layer, as pairs of layer and share. Cuts
# of 0.65 on Metal2 and 0.5 on Metal3 overflowed by 1,318 tracks where the
# delay channels meet the column gap, 0.3 on both by 25. The route stage
# halves these, and then drops them, where a few edges stay over.
ROUTE_LAYER_ADJUSTMENTS = Metal2 0.15 Metal3 0.1 Metal4 0.0 Metal5 0.0
DIODE_CELL         = sg13g2_antennanp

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

# supply nets, and the layer of the block straps that the chip feeds
SUPPLY_NETS        = VDD VSS
FEED_LAYER         = TopMetal1

# chip straps on TopMetal2, east-west, VDD first, measured from the north edge
CHIP_STRAP_PITCH   = 100.0
CHIP_STRAP_OFFSET  = 25.0

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

PLACE_DENSITY      = 0.62
UTILIZATION_TARGET = 51.0
UTILIZATION_BAND   = 3.0
# The clock tree, hold and repair cells add 2 to 3 points after detailed
# placement (48.4 to 50.7 % in revision A, 53.3 to 55.5 % in revision B)
UTILIZATION_GROWTH = 3.0
SCAN_CHAINS        = 16
DONT_USE           = sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
FILL_CELLS         = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Clusters on a square grid over the free rows, at the pitch nearest
# SPARE_PITCH that gives SPARE_GRID_CLUSTERS in either outline, and one
# beside each anchor: the registers under the listed prefixes, and the
# pin edge of every SRAM. Inputs are tied low, eight to a tie cell.
SPARE_GRID_CLUSTERS = 40
SPARE_PITCH        = 190
SPARE_GRID_CELLS   = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
                     sg13g2_mux2_1 sg13g2_xor2_1
SPARE_ANCHOR_CELLS = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
                     sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_8 sg13g2_sdfrbpq_1
SPARE_ANCHORS      = bus_slave u_axil. register_file u_regs. solver u_solver. combiner u_combiner.
SPARE_TIE          = sg13g2_tielo
# every register lies within this Manhattan distance of a cluster
SPARE_REACH        = 250

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# IHP's fanout limit of 8 binds the tree too
MAX_FANOUT         = 8
CTS_CLUSTER_SIZE   = 8
# Tree buffers at most 1000 um apart. At 300 um the tree was 14 levels
# deep with 2.2 ns of latency (release 1.1), at 1000 um 8 levels and
# 1.46 ns on plain estimates (run k05).
CTS_BUF_DISTANCE   = 1000
CTS_BUFFERS        = sg13g2_buf_4 sg13g2_buf_8
CTS_TREE_BUFFERS   = sg13g2_buf_4 sg13g2_buf_8
# The builder puts a root cell behind every clock gate too, and with
# buf_16 alone as the root it placed 170 of them, about 2 mW of the
# clock network's 8.3 (runs c08, k06). Sized by load from this list, the
# roots behind the gates are buf_4 in revision A, which meets both power
# goals (run k06); with buf_8 as the smallest A's clock network stayed
# 0.15 mW over its goal.
CTS_ROOT_BUFFER    = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The builder spends skew on timing unless bounded.
CTS_MAX_SKEW       = 0.20
# The leaves drive at most 8 pins over short wires, so they may be small.
CTS_LEAF_BUFFERS   = sg13g2_buf_2 sg13g2_buf_4
CTS_MAX_SLEW       = 0.15

# A buf_16 at the clk pin drives the wire to the tree's root, so that the
# Liberty model holds that wire's delay in its arcs: driven from the port,
# the fast model read hold and clock-to-output up to 6 ps kinder than the
# block (run c08); with the buffer, 2 ps at most (run k06).
CLOCK_CORE_PORT_BUFFER = sg13g2_buf_16

# A gate whose registers spread over more than CLOCK_GATE_SPAN (half
# perimeter) gets a copy for every CLOCK_GATE_REGISTERS registers: the
# ingress data gate one per stream.
CLOCK_GATE_SPAN    = 1000
CLOCK_GATE_REGISTERS = 32

# The bus clock's port stages, spread along a route whose turning point is
# sought on a grid of this pitch up to this path length, and the match
# that ends the search. Six buf_8 stages over 4,000 um met the core mean
# within 0.02 ns at both corners on the clock stage's estimates, where six
# buf_16 stages left the bus 0.18 ns early at the slow corner (run k05).
# Behind the slower tree of buf_4 roots six stages over the longest route
# left the bus 0.16 ns early after routing, and eight met the core mean
# within 0.02 ns but made the bus tree 11 cells deep (run k06).
CLOCK_PORT_STAGES  = 7
CLOCK_PORT_STAGE_BUFFER = sg13g2_buf_8
CLOCK_STAGE_GRID   = 20
CLOCK_PORT_STAGE_REACH = 6000
CLOCK_MATCH_TOLERANCE = 0.02

# The SRAM clock pins may be reached up to 0.4 ns before the registers,
# which eases their input hold and their read paths; never later.
SRAM_CLOCK_ADVANCE = 0.3
SRAM_CLOCK_LIMIT   = 0.4
SRAM_CLOCK_BUFFER  = sg13g2_buf_4
# taps are sought up to two spacings of the tree's cells from the pin
SRAM_TAP_REACH     = 600

# placed setup slack kept in hand for that advance on the SRAM input paths
SRAM_CLOCK_MARGIN  = 0.4

# Setup reads worse at global route than after the tree, so the repair
# after the tree keeps some in hand. SRAM inputs need a hold margin.
CTS_SETUP_MARGIN   = 0.3
HOLD_MARGIN        = 0.1

# Routed hold slack below this floor, on the flow's extraction, takes the
# routed database through an ECO round, which repairs hold up to it. The
# flow's fast corner at minimum RC read hold within 20 ps of sign-off's
# (run r04). At 0.04 the round put in about 30 % more hold cells than at
# 0.03, which revision B's spares could not spare (run r05).
HOLD_FLOOR         = 0.03

# data slew limit of the routed database, 2 % under the constraints' limit
ECO_SLEW_LIMIT     = 1.24

# capacitance of the maximum and minimum RC corners against nominal
RC_SPREAD          = 1.12 0.88

# The repairs before routing estimate nominal RC, 12 % under sign-off's
# maximum. Capacitance keeps a fifth of its limit free. Slew keeps the
# 12 % of that spread, since the constraints' 1.263 ns limit is already
# below the library's, and the ECO stage repairs what is left at maximum
# RC on the routed database.
SLEW_MARGIN        = 12
CAP_MARGIN         = 20

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

SIGNOFF_CONFIG     = signoff/fumaria_sdc.toml

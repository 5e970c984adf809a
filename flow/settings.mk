# Per-stage settings of the caledonia_enc flow, read by the Makefile and exported to the tools

# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SLOW_CORNER = ss_100C_1v60
FAST_CORNER = ff_n40C_1v95

# synthesis
CLOCK_PERIOD_PS = 13333
KEEP_MODULES = deflate_engine stream_feeder color_palette

# floorplan
# Frozen at RTL freeze: the synthesized area at 46% utilization in a 4:1 core, rounded to whole
# sites and rows, gave a die of 4,743.66 x 1,202.24 um.
CORE_WIDTH = 4721.90
CORE_HEIGHT = 1180.48
CORE_MARGIN = 10.88
MACRO_HALO = 10
MACRO_CHANNEL = 200
NORTH_STRIP = 100
WINDOW_LIFT = 20
WINDOW_END_GAP = 60
RECT_BUFFER_ORIENT = MX
HASH_TABLE_ORIENT = R0
WEST_WINDOW_ORIENT = MY
EAST_WINDOW_ORIENT = R0
PIXEL_PIN_SPAN = 400
STREAM_PIN_SPAN = 500
TAP_DISTANCE = 14
SIGNAL_LAYERS = met1-met5
CLOCK_LAYERS = met3-met5

# placement
# Routability mode did not converge while the palette sat in the middle band (overflow held at
# 0.36 after 21,000 Nesterov iterations on the RTL of d10c7c1). With the palette in its corner it
# does, and it spreads the thin hot spots that plain mode left above the enc_* pins and beside
# window 1: trial T32 left 13 of overflow where T31 left 101.
PLACE_DENSITY = 0.45
GLOBAL_PLACEMENT_ARGS = -routability_driven
# The palette is placed first, in a region in the north-west corner that its 143,000 um2 of
# synthesized cells fill to 34%, and at its own density. At a density of 0.50 the palette's
# cluster held most of the overflow left on the global route of C8 (run G11), so it spreads
# over most of its region at 0.40.
PALETTE_REGION_FILL = 0.34
PALETTE_DENSITY = 0.40
# The out_clk registers fill their region beside the enc_* pins to this share.
OUTPUT_REGION_FILL = 0.30
# Setup slack that placement must leave, from the stage margins of the plan
PLACE_SETUP_MARGIN = 1.60

# clock tree and post-tree repair
# Setup slack that repair after the tree must leave, from the stage margins of the plan
CTS_SETUP_MARGIN = 1.15
HOLD_MARGIN = 0.05
# Trunk buffers stand at most this far apart (um), and core_clk splits along the middle band
# into this many taps, a power of two.
CLOCK_TRUNK_SPACING = 1000
CORE_CLOCK_TAPS = 8

# global route
# Routing resource held back on met1 and met2, to leave detailed routing room beside the pins
# and the met1 rails. Global routing rounds each cell's tracks down after the adjustment, so
# 10% took one of ten met3 tracks, one of seven met4 tracks and one of two met5 tracks in every
# cell. These layers carry no cell pins, and with them held back the revised RTL's global
# route overflowed by 648 (run R9); with none held back the same tree routed without overflow.
# With 45% held back on met1, R11's tree overflowed by 279 (227 after 91 passes), most of it on
# met3 in two spots that the tree and its repair fill: the middle band east of window 1 and
# the north strip above the hash table. With 40% the same tree routed without overflow, with
# 2% less wire (G20).
ROUTE_LAYER_ADJUSTMENTS = met1 0.40 met2 0.35 met3 0 met4 0 met5 0
ROUTE_CONGESTION_ITERATIONS = 30
ROUTE_OVERFLOW_LIMIT = 0
# Setup slack that repair on the global route must leave, from the stage margins of the plan
GROUTE_SETUP_MARGIN = 0.40
# Slew and capacitance margin (%) of the repair on the global route, for the detours that
# detailed routing adds
GROUTE_SLEW_MARGIN = 20

# detailed route
# Each decap cell with its gate-oxide capacitance in pF, from the W and L in the kit's netlist
# and the oxide thickness of its models (4.148 nm n-channel, 4.23 nm p-channel).
DECAP_CELLS = sky130_fd_sc_hd__decap_12 0.0552 sky130_fd_sc_hd__decap_8 0.0338 \
	sky130_fd_sc_hd__decap_6 0.0230 sky130_fd_sc_hd__decap_4 0.0123 sky130_fd_sc_hd__decap_3 0.0069
# Decap to insert in pF. On the clock-tree database 1 nF took 32,500 cells, about a tenth of the
# free sites, which leaves room for antenna diodes beside their gates.
DECAP_TARGET = 1000
ROUTE_ITERATIONS = 64
ANTENNA_ROUNDS = 3
# Detailed routing keeps its own thread count, apart from THREADS, and a change reruns it.
ROUTE_THREADS = 14
# Router violations and antenna nets that let a dirty pass go on to the final stages. Both stay
# 0 here and are raised only on the command line.
ROUTE_DRC_LIMIT = 0
ANTENNA_NET_LIMIT = 0

# ECO on the routed block
# Setup slack that the repair on sign-off's parasitics must leave
ECO_SETUP_MARGIN = 0.05
# A net left over the slew or capacitance limits gets its strong buffer halfway to its loads
# when they lie farther than this from the driver (Manhattan, um), and beside the driver
# otherwise. On R6's extraction this rule left 1 of 57 such nets over the limits, as the
# placement estimate times the new nets.
ECO_FAR_UM = 300
# A changed net whose incremental global-route guides reach farther than ECO_GUIDE_DETOUR_UM
# beyond its pins' box is routed inside that box, widened by ECO_GUIDE_BOX_UM (both um)
ECO_GUIDE_DETOUR_UM = 40
ECO_GUIDE_BOX_UM = 10

# finish
FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# stream-out
# Cell layouts come from the kit, because the platform's copy of some cells breaks licon.8a in
# Magic's rules.
KLAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

# hand-off views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

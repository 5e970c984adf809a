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
KEEP_MODULES = deflate_engine stream_feeder

# floorplan
CORE_UTILIZATION = 0.46
CORE_ASPECT = 4
CORE_MARGIN = 10.88
MACRO_HALO = 10
MACRO_CHANNEL = 60
NORTH_STRIP = 60
WINDOW_LIFT = 40
WINDOW_END_GAP = 60
RECT_BUFFER_ORIENT = MX
HASH_TABLE_ORIENT = R0
WEST_WINDOW_ORIENT = R0
EAST_WINDOW_ORIENT = MY
PIXEL_PIN_SPAN = 400
STREAM_PIN_SPAN = 500
TAP_DISTANCE = 14
SIGNAL_LAYERS = met1-met5
CLOCK_LAYERS = met3-met5

# placement
PLACE_DENSITY = 0.60

# clock tree and post-tree repair
HOLD_MARGIN = 0.05

# global route
# Routing resource held back on each layer, lower layers more, to leave detailed routing room
# beside the pins and the met1 rails.
ROUTE_LAYER_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.1 met4 0.1 met5 0.1
ROUTE_CONGESTION_ITERATIONS = 30

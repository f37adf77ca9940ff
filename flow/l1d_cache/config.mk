export DESIGN_NAME = l1d_cache
export DESIGN_NICKNAME = l1d_cache
export PLATFORM = asap7

# libraries: LVT and RVT at the slow and fast corners, the RAM macros' typical view and the
# placed bank's views
export ASAP7_USE_VT = LVT RVT
export CORNERS = slow fast
export BANK_VIEWS = $(FLOW_WORK)/l1d_bank/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(BANK_VIEWS)/l1d_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_VIEWS)/l1d_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_VIEWS)/l1d_bank_fast.lib
export SDC_FILE = $(PROJECT_DIR)/constraints/l1d_cache.sdc

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/l1d_cache/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/l1d_cache/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/l1d_cache/pdn.tcl
export TOP_ASPECT = 2.0
export TOP_CHANNEL = 12
export TOP_RAM_WEST = 20
export TOP_RAM_CHANNEL = 20
export TOP_RAM_ROUTING = 36

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/l1d_cache/pins.tcl
export TOP_PIN_MARGIN = 2
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/l1d_cache/regions.tcl
export TOP_EAST_REGION = 60
export TOP_CORNER_REGION = 18
export TOP_FILL_SPLIT = 0.46
export TOP_FILL_REGION = 30
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/l1d_cache/release_regions.tcl
export SCAN_CHAINS = clk scan_in[4] scan_out[4] reg_clk scan_in[5] scan_out[5]
export SCAN_ASYNC_INPUTS = rst_n reg_rst_n
export SCAN_BAND = 5
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree
# clk is carried by a trunk of evenly spaced buffers from its pin to the middle of the band,
# and the tree is built from there. Repair after the tree runs in POST_CTS_TCL, once the
# constraints have been read again with the tree's arrivals.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/l1d_cache/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/l1d_cache/clock_gate_tap.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/l1d_cache.sdc
export CLOCK_WIRE_LAYER = M5
export CLOCK_MAX_TRANSITION = 75
export CLOCK_TRUNK_PORT = clk
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_SPACING = 60
export CLOCK_TREE_PORTS = reg_clk
# Sign-off read hold 12 ps below the flow's own figure, and flat timing at FF 4.5 ps below
# sign-off's top alone, on the fill buffer's inputs behind the gated branch (-1.3 ps flat with 15).
export HOLD_SLACK_MARGIN = 25

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/l1d_cache/route_margins.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# final layout: the bank's own GDS is merged in
export ADDITIONAL_GDS = $(FLOW_WORK)/l1d_bank/l1d_bank_final.gds

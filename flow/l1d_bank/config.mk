export DESIGN_NAME = l1d_bank
export DESIGN_NICKNAME = l1d_bank
export PLATFORM = asap7

# libraries: LVT and RVT at the slow and fast corners; the macros have a typical view only
export ASAP7_USE_VT = LVT RVT
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SDC_FILE = $(PROJECT_DIR)/constraints/l1d_bank.sdc

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/l1d_bank/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/l1d_bank/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/l1d_bank/pdn.tcl
export BANK_UTILIZATION = 52
export BANK_CELL_GROWTH = 1.30
export BANK_ASPECT = 1.4
export BANK_MIN_CHANNEL = 15

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/l1d_bank/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = clk scan_in scan_out
export SCAN_BAND = 5
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree
# Repair after the tree runs in POST_CTS_TCL, once the constraints have been read again with the
# tree's arrivals, because the port budgets count from the mean arrival at the registers.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/l1d_bank.sdc
export CLOCK_WIRE_LAYER = M5
export CLOCK_MAX_TRANSITION = 75
export HOLD_SLACK_MARGIN = 15

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

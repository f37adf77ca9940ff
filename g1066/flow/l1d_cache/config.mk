# The 1,066 MHz grade's top: the first grade's settings and scripts, with the grade's own.
# Each stage's own settings stand in a file of that stage, which the stage's content key reads,
# so that a change there reruns the flow from that stage.
include $(PROJECT_DIR)/flow/l1d_cache/config.mk
export DESIGN_NICKNAME = l1d_cache_1066
export SDC_FILE = $(PROJECT_DIR)/g1066/constraints/l1d_cache.sdc
export CONSTRAINTS_SDC = $(PROJECT_DIR)/g1066/constraints/l1d_cache.sdc
export BANK_VIEWS = $(FLOW_WORK)/l1d_bank_1066/views
export ADDITIONAL_GDS = $(FLOW_WORK)/l1d_bank_1066/l1d_bank_1066_final.gds

# Repair may use SLVT where LVT leaves the port paths short; LVT stays the primary threshold voltage.
export ASAP7_USE_VT = LVT RVT SLVT

include $(PROJECT_DIR)/g1066/flow/l1d_cache/floorplan.mk
include $(PROJECT_DIR)/g1066/flow/l1d_cache/place.mk
include $(PROJECT_DIR)/g1066/flow/l1d_cache/cts.mk
include $(PROJECT_DIR)/g1066/flow/l1d_cache/route.mk

# The 1,066 MHz grade's bank: the first grade's settings and scripts, with the grade's own.
# Each stage's own settings stand in a file of that stage, which the stage's content key reads,
# so that a change there reruns the flow from that stage.
include $(PROJECT_DIR)/flow/l1d_bank/config.mk
export DESIGN_NICKNAME = l1d_bank_1066
export SDC_FILE = $(PROJECT_DIR)/g1066/constraints/l1d_bank.sdc
export CONSTRAINTS_SDC = $(PROJECT_DIR)/g1066/constraints/l1d_bank.sdc

include $(PROJECT_DIR)/g1066/flow/l1d_bank/floorplan.mk
include $(PROJECT_DIR)/g1066/flow/l1d_bank/place.mk
include $(PROJECT_DIR)/g1066/flow/l1d_bank/cts.mk
include $(PROJECT_DIR)/g1066/flow/l1d_bank/route.mk

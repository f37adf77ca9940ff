# clock tree and the repair after it: the first grade's, without SLVT
export PRE_CTS_TCL = $(PROJECT_DIR)/g1066/flow/cts_pre.tcl
export GRADE_PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/g1066/flow/cts_post.tcl
export GRADE_POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_post.tcl
export GRADE_SLVT_REPAIR = 0
export GRADE_SKEWED_REGISTERS =

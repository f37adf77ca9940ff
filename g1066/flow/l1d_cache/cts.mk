# clock tree and the repair after it: the first grade's, then setup repair with SLVT
export PRE_CTS_TCL = $(PROJECT_DIR)/g1066/flow/cts_pre.tcl
export GRADE_PRE_CTS_TCL = $(PROJECT_DIR)/flow/l1d_cache/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/g1066/flow/cts_post.tcl
export GRADE_POST_CTS_TCL = $(PROJECT_DIR)/flow/l1d_cache/clock_gate_tap.tcl
export GRADE_SLVT_REPAIR = 1
export GRADE_SLVT_MARGIN = 10

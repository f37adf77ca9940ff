# clock tree and the repair after it: the first grade's, then setup repair with SLVT
export PRE_CTS_TCL = $(PROJECT_DIR)/g1066/flow/cts_pre.tcl
export GRADE_PRE_CTS_TCL = $(PROJECT_DIR)/flow/l1d_cache/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/g1066/flow/cts_post.tcl
export GRADE_POST_CTS_TCL = $(PROJECT_DIR)/flow/l1d_cache/clock_gate_tap.tcl
export GRADE_SLVT_REPAIR = 1
export GRADE_SLVT_MARGIN = 30

# The stage-1 registers of the load pipeline that capture the ports' compares are clocked later
# through an LVT buffer beside each.
export GRADE_SKEW_CELL = BUFx2_ASAP7_75t_L
export GRADE_SKEWED_REGISTERS = u_load_ctrl.ld0_req_ready* u_load_ctrl.ld1_req_ready* u_load_ctrl.s1_alloc* u_load_ctrl.s1_wait*

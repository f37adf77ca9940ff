# clock tree and the repair after it: the first grade's, then setup repair with SLVT
export PRE_CTS_TCL = $(PROJECT_DIR)/g1066/flow/cts_pre.tcl
export GRADE_PRE_CTS_TCL = $(PROJECT_DIR)/flow/l1d_cache/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/g1066/flow/cts_post.tcl
export GRADE_POST_CTS_TCL = $(PROJECT_DIR)/flow/l1d_cache/clock_gate_tap.tcl
export GRADE_SLVT_REPAIR = 1
export GRADE_SLVT_MARGIN = 30

# The stage-1 registers of the load pipeline that capture the ports' compares, and the fill
# control's register that captures the fill address compare, are clocked later through two LVT
# buffers beside each: their inputs missed after routing and their outputs had 38 ps or more to
# spare (G13, G23), and one buffer, even in RVT, left them short (G24).
export GRADE_SKEW_CELL = BUFx2_ASAP7_75t_L
export GRADE_SKEW_STAGES = 2
export GRADE_SKEWED_REGISTERS = u_load_ctrl.ld0_req_ready* u_load_ctrl.ld1_req_ready* u_load_ctrl.s1_alloc* u_load_ctrl.s1_wait* \
  u_load_ctrl.win_new* u_fill_ctrl.stale_offer*

# clock tree and the repair after it: the first grade's, then setup repair with SLVT
export PRE_CTS_TCL = $(PROJECT_DIR)/g1066/flow/cts_pre.tcl
export GRADE_PRE_CTS_TCL = $(PROJECT_DIR)/flow/l1d_cache/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/g1066/flow/cts_post.tcl
export GRADE_POST_CTS_TCL = $(PROJECT_DIR)/flow/l1d_cache/clock_gate_tap.tcl
export GRADE_SLVT_REPAIR = 1
export GRADE_SLVT_MARGIN = 30

# The tag copies' RAMs are clocked later through an LVT buffer each, 70 ps at SS by the estimate
# after the tree.
export GRADE_DELAYED_CLOCK_PINS = u_tag0.u_ram/clk u_tag1.u_ram/clk
export GRADE_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L

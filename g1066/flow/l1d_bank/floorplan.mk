# floorplan: the released outline
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/g1066/flow/outline.tcl
export GRADE_OUTLINE = 103.788 145.260

# floorplan: the released outline
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/g1066/flow/outline.tcl
export GRADE_OUTLINE = 534.6 267.3

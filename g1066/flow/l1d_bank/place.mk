# placement: spare groups before detailed placement
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/g1066/flow/spares.tcl

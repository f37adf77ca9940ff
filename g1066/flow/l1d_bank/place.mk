# placement: the released pins, and spare groups before detailed placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/g1066/flow/released_pins.tcl
export GRADE_PINS = $(PROJECT_DIR)/g1066/flow/l1d_bank/pins.txt
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/g1066/flow/spares.tcl

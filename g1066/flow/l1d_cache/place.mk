# placement: the released pins, and spare groups before detailed placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/g1066/flow/released_pins.tcl
export GRADE_PINS = $(PROJECT_DIR)/g1066/flow/l1d_cache/pins.txt
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/g1066/flow/spares.tcl

# Slew repair here and after global routing aims 10% under the limit, because routing lengthens
# the long nets to the east ports past the estimate.
export SLEW_MARGIN = 10

source /opt/signoff/sdc.tcl

# mode
# Sign-off names func or shift. The layout flow reads the file without a mode and gets func
# timing with the scan inputs left free, so that its repair serves the shift paths too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "l1d_bank.sdc of the 1,066 MHz grade: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# clk: 0.937 ns, the eighth of 8,533 MT/s (0.9375 ns) rounded down
create_clock -name clk -period [expr {$shift ? 10000 : 937}] [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is a static test control: low in functional operation, high while the chains shift.
if {$mode ne "flow"} {
  set_case_analysis $shift [get_ports scan_en]
}

# drivers and loads
# NO_DRIVING_CELLS is set when the bank's timing views are written, because the view would
# otherwise count the driver of the clock port into every arc.
if {![info exists ::env(NO_DRIVING_CELLS)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so their delays carry 10% instead of 5%, and so do their
# setup checks. An early derate on their checks would shorten hold, so there is none.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros
set_timing_derate -cell_check -late 1.10 $macros

# transition limit on data and clock paths
set_max_transition 75 [current_design]
set_max_transition -clock_path 75 [get_clocks clk]

set core [at_mean_arrival clk]

# The top's share of each path across the bank's edge is the first grade's, 600, 576 and 800 ps
# of the 1,036 ps left after setup uncertainty, scaled to the 902 ps left here.

# line read, port select, store, fill and evict commands from top registers
set registered [get_ports {rst_n rd_set* rd_alloc rd_entry* out0_en out0_slice out0_entry* out1_en out1_slice out1_entry* st_cmd* st_set* st_way* st_data* st_be* fill_load fill_data* fill_wr ev_rd vic_set* vic_way*}]
set_input_delay {*}$core -max 522 $registered
set_input_delay {*}$core -min 0 $registered

# way enable, from a top register straight to the macro pins
set_input_delay {*}$core -max 501 [get_ports rd_way_en*]
set_input_delay {*}$core -min 0 [get_ports rd_way_en*]

# chunk outputs, from bank registers
set chunks [get_ports {out0_data* out1_data* ev_data*}]
set_output_delay {*}$core -max 697 $chunks
set_output_delay {*}$core -min 0 $chunks

# scan chain
set_output_delay {*}$core -max 4000 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
if {$shift} {
  set_input_delay {*}$core -max 4000 [get_ports scan_in]
  set_input_delay {*}$core -min 0 [get_ports scan_in]
} else {
  # scan_out is don't care while scan_en is low. Its setup is timed in shift mode against the
  # 4 ns budget, and hold stays timed here.
  set_false_path -setup -to [get_ports scan_out]
}
if {$mode eq "func"} {
  # scan_in is ignored while scan_en is low, so it is held like scan_en.
  set_case_analysis 0 [get_ports scan_in]
}
if {$mode eq "flow"} {
  # The layout flow times scan_in for hold alone, so that repair pads the chain's first stage
  # as sign-off times it in shift mode.
  set_input_delay {*}$core -min 0 [get_ports scan_in]
}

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
  error "l1d_cache.sdc of the 1,066 MHz grade: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# clk: 0.937 ns, the eighth of 8,533 MT/s (0.9375 ns) rounded down
set core_period 937
create_clock -name clk -period [expr {$shift ? 10000 : $core_period}] [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# reg_clk, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# scan_en is a static test control: low in functional operation, high while the chains shift.
if {$mode ne "flow"} {
  set_case_analysis $shift [get_ports scan_en]
}

# drivers and loads
# NO_DRIVING_CELLS is set when the hand-off timing views are written, because the view would
# otherwise count the driver of the clock port into every arc.
if {![info exists ::env(NO_DRIVING_CELLS)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports reg_clk]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {fill_* evict_*} -filter "direction == output"]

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
set_max_transition -clock_path 75 [get_clocks {clk reg_clk}]

set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# load and store ports, from and to the adjacent load-store unit
set inputs [get_ports {ld0_* ld1_* st_*} -filter "direction == input"]
set outputs [get_ports {ld0_* ld1_* st_*} -filter "direction == output"]
set_input_delay {*}$core -max 430 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 480 $outputs
set_output_delay {*}$core -min 0 $outputs

# fill and evict ports, from and to the L2 across the core
set inputs [get_ports {fill_* evict_*} -filter "direction == input"]
set outputs [get_ports {fill_* evict_*} -filter "direction == output"]
set_input_delay {*}$core -max 590 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 530 $outputs
set_output_delay {*}$core -min 0 $outputs

# register port on reg_clk
set inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_side -max 4000 $inputs
set_input_delay {*}$register_side -min 0 $inputs
set_output_delay {*}$register_side -max 4000 $outputs
set_output_delay {*}$register_side -min 0 $outputs

# scan chains, 0 to 3 through the banks, 4 through the top on clk and 5 on reg_clk
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
set_output_delay {*}$register_side -max 4000 [get_ports {scan_out[5]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[5]}]
if {$shift} {
  set inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
  set_input_delay {*}$core -max 4000 $inputs
  set_input_delay {*}$core -min 0 $inputs
  set_input_delay {*}$register_side -max 4000 [get_ports {scan_in[5]}]
  set_input_delay {*}$register_side -min 0 [get_ports {scan_in[5]}]
} else {
  # scan_out is don't care while scan_en is low. Its setup is timed in shift mode against the
  # 4 ns budget, and hold stays timed here.
  set_false_path -setup -to [get_ports scan_out*]
}
if {$mode eq "func"} {
  # scan_in is ignored while scan_en is low, so it is held like scan_en.
  set_case_analysis 0 [get_ports scan_in*]
}
if {$mode eq "flow"} {
  # The layout flow times scan_in for hold alone, so that repair pads each chain's first stage
  # as sign-off times it in shift mode.
  set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
  set_input_delay {*}$register_side -min 0 [get_ports {scan_in[5]}]
}

# Each reset is asynchronous to its clock and enters through a two-flop synchronizer. The bound
# of one core cycle keeps the wire from the port short, and hold has no meaning at the first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Requests and acknowledges cross between clk and reg_clk through two-flop synchronizers, and
# the address and data beside them are held until the other side has seen the request. A held
# word is taken at least one synchronizer stage, one cycle of the receiving clock, after it
# settles, so one core cycle bounds every crossing in both directions. Hold is meaningless
# between the asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Useful skew: the tag copies' RAMs take their clock through a delay buffer, because their read
# paths have time to spare and the load ports' paths into them have none.
foreach pin $::env(GRADE_DELAYED_CLOCK_PINS) {
  set before [get_property [get_pins $pin] arrival_max_rise]
  insert_buffer -buffer_cell $::env(GRADE_CLOCK_DELAY_CELL) -load_pins [get_pins $pin] -buffer_name clk_delay -net_name clk_delay
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts_post: %s clocked %.1f ps later" $pin [expr {[get_property [get_pins $pin] arrival_max_rise] - $before}]]
}

# the first grade's repair after the tree
source $::env(GRADE_POST_CTS_TCL)

# Setup repair with SLVT where LVT and RVT left a path short. SLVT is barred everywhere else,
# so it stays on the paths that need it.
if {$::env(GRADE_SLVT_REPAIR)} {
  set slvt [get_lib_cells */*_ASAP7_75t_SL]
  unset_dont_use $slvt
  set kept {}
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ne "*_ASAP7_75t_SL"} {
      lappend kept $pattern
    }
  }
  set_dont_use $kept
  repair_timing -setup -setup_margin $::env(GRADE_SLVT_MARGIN) -repair_tns 100
  set_dont_use $slvt

  # The faster cells take hold slack from the short paths that share them, so hold is repaired
  # again, without SLVT.
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  check_placement -verbose
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  puts "cts_post: $count SLVT cells after the setup repair"
}

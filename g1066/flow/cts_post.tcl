# Useful skew: the registers that capture the ports' compares take their clock through
# GRADE_SKEW_STAGES buffers placed beside each, because their inputs have no time to spare and
# their outputs have. The ECO stage may later take those buffers to a slower threshold voltage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set skewed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set chosen 0
  foreach pattern $::env(GRADE_SKEWED_REGISTERS) {
    if {[string match $pattern $name] && [string match SDFH* [[$inst getMaster] getName]]} {
      set chosen 1
    }
  }
  if {!$chosen} continue
  lassign [$inst getLocation] x y
  set load [get_pins [string map {\\ ""} $name]/CLK]
  for {set stage 0} {$stage < $::env(GRADE_SKEW_STAGES)} {incr stage} {
    set buffer [insert_buffer -buffer_cell $::env(GRADE_SKEW_CELL) -load_pins $load \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_skew -net_name clk_skew]
    set load [get_pins -of_objects $buffer -filter "direction == input"]
  }
  incr skewed
}
if {$skewed} {
  detailed_placement
  estimate_parasitics -placement
  puts "cts_post: $skewed registers clocked later through $::env(GRADE_SKEW_STAGES) buffers beside each"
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

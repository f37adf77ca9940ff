# The last setup misses of the routed level, mended in place: cells on the failing paths go to a
# faster threshold voltage of the same footprint, SLVT included, so no cell moves and no wire
# changes. Timing is checked again on parasitics extracted afresh.
source [file join [file dirname [file normalize [info script]]] routed_load.tcl]

set spef_root [file rootname $::env(ROUTED_ODB_OUT)]
extract ${spef_root}_before.spef
set setup_before [worst_slack -max -corner slow]
set tns_before [total_negative_slack -max -corner slow]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
  dict set places $inst [$inst getLocation]
}

if {$setup_before < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN)
}

# A change that is not a threshold swap of the same cell in its place, such as a hold fix that
# sizes a cell or a move off a sagging rail, would leave its wires short of its pins, so it is
# taken back.
set swapped 0
set slvt 0
set reverted 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $masters $inst]} {
    error "eco.tcl: the repair added [$inst getName], which would need routing"
  }
  if {[$inst getLocation] ne [dict get $places $inst]} {
    $inst setLocation {*}[dict get $places $inst]
    incr reverted
  }
  set was [dict get $masters $inst]
  if {$name eq $was} continue
  if {[regsub {_ASAP7_75t_(SL|L|R)$} $name ""] ne [regsub {_ASAP7_75t_(SL|L|R)$} $was ""]} {
    $inst swapMaster [$db findMaster $was]
    incr reverted
    continue
  }
  incr swapped
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

extract ${spef_root}.spef
set figures [list setup [worst_slack -max -corner slow] hold_slow [worst_slack -min -corner slow] \
  hold_fast [worst_slack -min -corner fast] slews [sta::max_slew_violation_count] capacitances [sta::max_capacitance_violation_count]]
puts [format "eco: %d cells to a faster threshold voltage (%d to SLVT), %d other changes taken back, none moved" $swapped $slvt $reverted]
puts [format "eco: setup at SS %.1f ps before, TNS %.1f ps; after %.1f ps, TNS %.1f ps" $setup_before $tns_before \
  [dict get $figures setup] [total_negative_slack -max -corner slow]]
puts [format "eco: hold at SS %.1f ps and at FF %.1f ps, %d transition and %d capacitance violations" \
  [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures slews] [dict get $figures capacitances]]

check_and_write eco.tcl $figures

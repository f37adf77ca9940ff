set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# clock at the middle of the south edge
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $middle [expr {double([$die yMin]) / $dbu}]] -force_to_die_boundary

# the other signal pins along the same edge
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] eq "clk"} continue
  lappend signals [$bterm getName]
}
set_io_pin_constraint -pin_names $signals -region bottom:*

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# band below the banks, above any RAM at the west edge, and the free height of the east edge
set ram_top [$die yMin]
set band_top [$die yMax]
set east_top [$die yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq "l1d_bank"} {
    set band_top [expr {min($band_top, [$box yMin])}]
    if {[$box xMax] >= [$die xMax]} {
      set east_top [expr {min($east_top, [$box yMin])}]
    }
  } elseif {[$box xMin] == [$die xMin]} {
    set ram_top [expr {max($ram_top, [$box yMax])}]
  }
}
set halo [expr {$::env(TOP_PIN_MARGIN) * $dbu}]
set low [expr {double($ram_top + $halo) / $dbu}]
set high [expr {double($band_top - $halo) / $dbu}]
# The southwest corner takes 15 um of the west edge, room for its 88 pins on M4 and M6.
set corner [expr {$low + 15}]

proc ports {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# clocks, resets, register port and scan at the southwest corner, loads and stores west,
# fill and evict east
set_io_pin_constraint -pin_names [ports $block {clk reg_* rst_n scan_*}] -region left:$low-$corner
set_io_pin_constraint -pin_names [ports $block {ld0_* ld1_* st_*}] -region left:$corner-$high
set_io_pin_constraint -pin_names [ports $block {fill_* evict_*}] \
  -region right:[expr {double([$die yMin]) / $dbu}]-[expr {double($east_top - $halo) / $dbu}]

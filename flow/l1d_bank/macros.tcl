set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
  error "macros.tcl: expected the four data macros of the bank, found [llength $macros]"
}

set master [[$block findInst [lindex $macros 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set bottom [expr {$top - $height}]

# The pairs stand back to back in the middle and the outer macros are flush with the core edges,
# because rows beside a macro that are narrower than the tap distance would get no taps. Each
# channel then takes half of what the macros leave of the width.
set channel [expr {($right - $left - 4 * $width) / 2}]
if {$channel < $::env(BANK_MIN_CHANNEL)} {
  error [format "macros.tcl: channels of %.2f um, under %s um" $channel $::env(BANK_MIN_CHANNEL)]
}
puts [format "macros: channels of %.2f um" $channel]

# Ways 0 and 2 are mirrored, so that each pair's pins (on the macro's west edge) face its channel.
set places [list \
  [list $left MY] \
  [list [expr {$left + $width + $channel}] R0] \
  [list [expr {$left + 2 * $width + $channel}] MY] \
  [list [expr {$right - $width}] R0]]

foreach name $macros place $places {
  lassign $place x orientation
  place_macro -macro_name $name -location [list $x $bottom] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

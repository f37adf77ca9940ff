set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

proc size {inst dbu} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set banks {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "l1d_bank"} {
    lappend banks [$inst getName]
  } else {
    lappend rams [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "macros.tcl: expected four banks, found [llength $banks]"
}

# bank 0 at the west, pins down to the band
# The placer moves a bank onto the routing grid, which can widen a channel by part of a track,
# so a bank that lands too far east is stepped back by a track.
lassign [size [$block findInst [lindex $banks 0]] $dbu] bank_width bank_height
set track [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]
set previous ""
foreach name $banks {
  set inst [$block findInst $name]
  set x [expr {$previous eq "" ? $left : $previous + $::env(TOP_CHANNEL)}]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x [expr {$top - $bank_height}]] -orientation R0
    set placed [expr {double([[$inst getBBox] xMin]) / $dbu}]
    if {$previous eq "" || $placed - $previous <= $::env(TOP_CHANNEL) + 1e-6} break
    set x [expr {$x - $track}]
  }
  $inst setPlacementStatus FIRM
  set previous [expr {double([[$inst getBBox] xMax]) / $dbu}]
}
set bank_1 [$block findInst [lindex $banks 1]]
set cut [expr {(double([[$bank_1 getBBox] xMax]) / $dbu + double([[[$block findInst [lindex $banks 2]] getBBox] xMin]) / $dbu) / 2}]

# The tag copies and the 256x32 stand upright on the south edge, west of the middle, where the
# load ports and the tag compare are. Their pins face west on M4, each RAM across a channel of
# its own, and the address pins at their north ends are the nearest to the load ports. The
# 256x32 goes last, so that the heaviest east-west cut, between banks 1 and 2, passes east of
# all three.
set ordered {}
foreach name [lsort -dictionary $rams] {
  if {[[[$block findInst $name] getMaster] getName] eq "fakeram_256x128"} {
    lappend ordered $name
  }
}
foreach name [lsort -dictionary $rams] {
  if {$name ni $ordered} {
    lappend ordered $name
  }
}
set x [expr {$left + $::env(TOP_RAM_WEST)}]
foreach name $ordered {
  lassign [size [$block findInst $name] $dbu] width height
  place_macro -macro_name $name -location [list $x $bottom] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $width + $::env(TOP_RAM_CHANNEL)}]
}
set ram_end [expr {$x - $::env(TOP_RAM_CHANNEL)}]
puts [format "macros: RAMs end at %.2f um, the cut between banks 1 and 2 is at %.2f um" $ram_end $cut]
if {$ram_end > $cut} {
  error "macros.tcl: the RAMs reach under the cut between banks 1 and 2"
}

# Routing obstructions over the banks' metal outside their outlines, ahead of detailed routing.
#
# Each bank's power rails and the via stacks on them are centred on its outline's lower and upper
# edges, so its GDS holds M1 to M5 up to 23 nm outside the outline. Its abstract's obstructions
# stop at the outline, so without these the router can end a top wire closer to that metal than
# the kit's spacing allows. BANK_OVERHANG lists the metal outside the outline in the bank's own
# coordinates (written by flow/scripts/macro_overhang.py from the bank's GDS); each shape is
# placed at every instance of BANK_MASTER as an obstruction on its layer, which the database keeps
# for every later routing stage and ECO.

source $::env(BANK_OVERHANG)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set placed 0
set banks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(BANK_MASTER)} {
    continue
  }
  incr banks
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach shape $macro_overhang {
    lassign $shape layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer == "NULL" || $layer eq ""} {
      error "bank_edges: no layer $layer_name in the technology"
    }
    set lx [expr {round($x1 * $dbu)}]
    set ly [expr {round($y1 * $dbu)}]
    set ux [expr {round($x2 * $dbu)}]
    set uy [expr {round($y2 * $dbu)}]
    switch -- $orient {
      R0 { set box [list $lx $ly $ux $uy] }
      MX { set box [list $lx [expr {$height - $uy}] $ux [expr {$height - $ly}]] }
      MY { set box [list [expr {$width - $ux}] $ly [expr {$width - $lx}] $uy] }
      R180 { set box [list [expr {$width - $ux}] [expr {$height - $uy}] [expr {$width - $lx}] [expr {$height - $ly}]] }
      default { error "bank_edges: [$inst getName] has orientation $orient, which this script does not place" }
    }
    lassign $box bx1 by1 bx2 by2
    odb::dbObstruction_create $block $layer [expr {$x0 + $bx1}] [expr {$y0 + $by1}] [expr {$x0 + $bx2}] [expr {$y0 + $by2}]
    incr placed
  }
}
if {$banks == 0} {
  error "bank_edges: no instance of $::env(BANK_MASTER)"
}
puts "bank_edges: $placed obstructions over the metal outside $banks banks' outlines"

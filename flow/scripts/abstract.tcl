set block [ord::get_db_block]
set design [$block getName]
set out $::env(VIEW_OUT)
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
write_abstract_lef -bloat_occupied_layers $out/$design.lef.full

# The supply rails on the outline, and the stacked vias on them, reach 23 nm past it, and the
# abstract's blockages would grow by as much and close off every pin on the edge. The blockages
# are cut back to the outline, after a check that no such shape on a pin's layer lies within a
# track of the pin.
proc layers_of {box} {
  if {![$box isVia]} {
    return [list [[$box getTechLayer] getName]]
  }
  set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set outside {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend outside $box
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      set reach [$layer getPitch]
      foreach box $outside {
        if {[$layer getName] ni [layers_of $box]} continue
        if {[$shape xMax] + $reach > [$box xMin] && [$box xMax] + $reach > [$shape xMin] && [$shape yMax] + $reach > [$box yMin] && [$box yMax] + $reach > [$shape yMin]} {
          error "abstract.tcl: pin [$bterm getName] lies next to supply metal outside the outline"
        }
      }
    }
  }
}
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] left bottom right top
set source [open $out/$design.lef.full]
set target [open $out/$design.lef w]
set blockages 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set blockages 1
  } elseif {$blockages && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
    set line [format "%s%g %g %g %g ;" $lead [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
  }
  puts $target $line
}
close $source
close $target
file delete $out/$design.lef.full

# Every signal pin takes the layer and shape that the release gave it, fixed (FIRM in the
# database), so that the flow's pin placement keeps it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set placed 0
set pins [open $::env(GRADE_PINS)]
foreach line [split [read $pins] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lassign $line name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "released_pins.tcl: no port $name"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "released_pins.tcl: no layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  incr placed
}
close $pins
puts "released_pins: $placed pins placed as released"

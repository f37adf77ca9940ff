# The flow's floorplan step resizes for setup ahead of the scan replacement, so it has to keep
# to the cells that the later steps may use.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set bank [$db findMaster l1d_bank]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]

# tallest RAM of the band
set ram_height 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "l1d_bank"} {
    set ram_height [expr {max($ram_height, double([$master getHeight]) / $dbu)}]
  }
}

# whole sites and rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The upright RAMs, their keep-out and the wires that pass over them set the band. The aspect
# ratio then sets the width, which must still hold the row of banks.
set band [expr {$ram_height + $::env(MACRO_ROWS_HALO_Y) + $::env(TOP_RAM_ROUTING)}]
set height [expr {ceil(($bank_height + $band) / $row_height - 1e-6) * $row_height}]
set width [expr {ceil($height * $::env(TOP_ASPECT) / $site_width - 1e-6) * $site_width}]
set row [expr {4 * $bank_width + 3 * $::env(TOP_CHANNEL)}]
if {$width < $row} {
  error "outline.tcl: $width um is narrower than the row of banks, $row um"
}
set band [expr {$height - $bank_height}]

puts [format "outline: banks %.3f x %.3f um, channels %s um, row %.3f um" $bank_width $bank_height $::env(TOP_CHANNEL) $row]
puts [format "outline: RAMs %.3f um tall, band %.3f um" $ram_height $band]
puts [format "outline: %.3f x %.3f um" $width $height]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]

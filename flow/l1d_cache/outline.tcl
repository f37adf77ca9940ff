# The flow's floorplan step resizes for setup ahead of the scan replacement, so it has to keep
# to the cells that the later steps may use.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set bank [$db findMaster l1d_bank]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]

# whole sites and rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The banks and their channels set the width, and the aspect ratio then sets the height.
set width [expr {4 * $bank_width + 3 * $::env(TOP_CHANNEL)}]
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {round($width / $::env(TOP_ASPECT) / $row_height) * $row_height}]
set band [expr {$height - $bank_height}]

puts [format "outline: banks %.3f x %.3f um, channels %s um" $bank_width $bank_height $::env(TOP_CHANNEL)]
puts [format "outline: %.3f x %.3f um, band %.3f um" $width $height $band]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]

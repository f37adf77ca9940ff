# The flow's floorplan step resizes for setup ahead of the scan replacement, so it has to keep
# to the cells that the later steps may use.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# cells, their growth by scan replacement, and macros
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx1_(ASAP7_75t_.*)$} [$master getName] -> suffix]} {
    set twin [$db findMaster SDFHx1_$suffix]
    set scan_area [expr {$scan_area + [master_area $twin $dbu] - $area}]
  }
}

# Taps, the scan_en tree and placement repair add to the cells. The allowance is the growth
# from the netlist to the detailed placement, as measured on the bank.
set growth $::env(BANK_CELL_GROWTH)
set placed_area [expr {($cell_area + $scan_area) * $growth + $macro_area}]
set core_area [expr {$placed_area / ($::env(BANK_UTILIZATION) / 100.0)}]

# whole sites and rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {sqrt($core_area / $::env(BANK_ASPECT))}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($width * $::env(BANK_ASPECT) / $row_height) * $row_height}]

puts [format "outline: cells %.1f um2, scan %.1f um2, growth %.3f, macros %.1f um2" $cell_area $scan_area $growth $macro_area]
puts [format "outline: core %.1f um2 at %s%%, %.3f x %.3f um" $core_area $::env(BANK_UTILIZATION) $width $height]

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]

# The grade keeps the released outline of its level, given as width and height in um, and checks
# that it lies on whole sites and rows.
# The flow's floorplan step resizes for setup ahead of the scan replacement, so it has to keep
# to the cells that the later steps may use.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
lassign $::env(GRADE_OUTLINE) width height
foreach {value step} [list $width [$site getWidth] $height [$site getHeight]] {
  if {round($value * $dbu) % $step} {
    error "outline.tcl: $value um is not a whole number of sites or rows"
  }
}
puts [format "outline: the released %.3f x %.3f um" $width $height]

# REVISION's tie cells stay as they are, one to a bit, so that a metal respin can move them
foreach inst [$block getInsts] {
  if {[string match *g_revision* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]

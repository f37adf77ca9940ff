# SLVT cells that the repair ahead of placement chose go back to LVT of the same footprint, in
# place. The setup repair after the tree puts SLVT back where a path still needs it.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L} name]} continue
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    error "cts_pre.tcl: no LVT cell of the footprint of [$master getName]"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "cts_pre: $swapped SLVT cells back to LVT"

# the first grade's steps ahead of the tree
source $::env(GRADE_PRE_CTS_TCL)

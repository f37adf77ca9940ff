# The flat design: both levels' netlists, each level's parasitics and the top's constraints in one
# mode, behind the built tree. Read by the flat timing sessions and the speed grade's gap study.

# design
if {[llength [info commands read_lef]]} {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
# OpenROAD flattens the hierarchy unless told to keep it, and read_spef -path needs the block instances.
if {[llength [info commands ord::get_db]]} {
  link_design -hier $::env(FLAT_TOP)
} else {
  link_design $::env(FLAT_TOP)
}

# parasitics of each level
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
  read_spef -path $instance $spef
}

# constraints of the top in one mode, behind the built tree
set ::SIGNOFF_MODE $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# A routed database of the grade at three corners, in functional mode on its built tree, and the
# extraction of its parasitics, for the stages that change it in place.
# libraries by corner
define_corners slow fast typical
foreach lib $::env(ROUTED_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ROUTED_FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lib $::env(ROUTED_TYPICAL_LIBS) {
  read_liberty -corner typical $lib
}
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics extracted afresh, and the constraints in functional mode on the built tree. The
# constraints are read once, after the first extraction: they launch the ports from the register
# nearest the tree's mean arrival, and chosen on the placement's estimates (as G19 to G23 did)
# that was a register 6 to 13 ps earlier at SS than sign-off's choice on the routed wires, so that
# the stage read setup up to 6 ps better than sign-off did.
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
  if {![info exists ::constraints_read]} {
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc $::env(ROUTED_SDC)
    set_propagated_clock [all_clocks]
    set ::constraints_read 1
  }
}

# The stage fails on any setup or hold miss, or transition or capacitance violation, that is
# left, and writes the database otherwise.
proc check_and_write {stage figures} {
  set failures {}
  foreach {key label} {setup "setup at SS" hold_slow "hold at SS" hold_fast "hold at FF"} {
    if {[dict get $figures $key] < 0} {
      lappend failures [format "%s %.1f ps" $label [dict get $figures $key]]
    }
  }
  foreach {key label} {slews transition capacitances capacitance} {
    if {[dict get $figures $key] > 0} {
      lappend failures "[dict get $figures $key] $label violations"
    }
  }
  if {[llength $failures]} {
    error "$stage: after the swaps, [join $failures {, }]"
  }
  write_db $::env(ROUTED_ODB_OUT)
}

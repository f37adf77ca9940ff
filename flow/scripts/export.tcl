read_db $::env(EXPORT_ODB)
set stem $::env(EXPORT_STEM)
write_def $stem.def
write_verilog $stem.v

# for the equivalence check: no tap cells, and the scan outputs taken off, since the RTL ties them low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} ${stem}_equivalence.v

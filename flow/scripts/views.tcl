foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The tree is built, so the constraints count the ports from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set out $::env(VIEW_OUT)
set design [[ord::get_db_block] getName]
write_spef $out/$design.spef
read_spef $out/$design.spef

write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $out/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  source [file join [file dirname [info script]] abstract.tcl]
}

source [file join [file dirname [info script]] load.tcl]

# extracted afresh, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF_OUT)
read_spef $::env(ECO_SPEF_OUT)
report_state after

set missed {}
foreach corner {slow fast} {
  if {[worst_slack $corner min] < 0} {
    lappend missed "hold at the $corner corner"
  }
  if {[llength [slew_violations $corner]]} {
    lappend missed "slew at the $corner corner"
  }
}
if {[worst_slack slow max] < 0} {
  lappend missed "setup at the slow corner"
}
if {[llength $missed]} {
  error "eco: targets missed: [join $missed {, }]"
}
puts "eco: every target met"

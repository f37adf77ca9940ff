foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_OUT)
report_worst_slack -max -digits 1 > $out.summary
report_tns -digits 1 >> $out.summary
report_worst_slack -min -digits 1 >> $out.summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out.setup
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold

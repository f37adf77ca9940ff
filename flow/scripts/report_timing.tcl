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

# Setup repair runs only after the tree, so the placed slack above is that of the unrepaired
# netlist. The same repair, run here on the placed netlist and not saved, gives the figure that
# foretells the routed slack.
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
set repaired [open $out.summary a]
puts $repaired "after setup repair, not saved"
close $repaired
report_worst_slack -max -digits 1 >> $out.summary
report_tns -digits 1 >> $out.summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out.repaired.setup

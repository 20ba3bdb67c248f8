source flow/lib/session.tcl
read_corner_libs slow
read_db $out/$::env(STAGE).odb

# From the clock tree on, clocks are propagated and the port budgets count from
# the mean clock arrival.
if {$::env(STAGE) ne "3_place"} {
  set ::clock_tree_built 1
}
read_checked_sdc $report_sdc
set_kit_parasitics
estimate_parasitics -placement
set report $out/$::env(STAGE).timing.txt

# TIMING AT SS
set handle [open $report w]
puts $handle "stage $::env(STAGE), [lindex $report_sdc 0], corner slow (SS, 0.63 V, 100 C), [expr {[info exists ::clock_tree_built] ? {propagated} : {ideal}}] clocks"
puts $handle "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $handle "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
close $handle
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report.paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report.paths

# FLOW CHECKS
check_constrained $async_inputs
check_macros $macro_orientations
check_supplies $supply_nets
check_legal

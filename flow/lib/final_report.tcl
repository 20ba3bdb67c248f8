source flow/lib/session.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
read_corner_libs $corner
read_db $out/final.odb
set ::clock_tree_built 1
read_spef $out/final.spef

# TIMING OF ONE MODE
# One mode and corner a session, because a second SDC read into the same
# session keeps the first one's case analysis and delays.
read_checked_sdc constraints/$::env(LEVEL)_$mode.sdc
set handle [open $out/final_${mode}_$corner.timing.txt w]
puts $handle "$mode $corner setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1] setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1] hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1] hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]"
close $handle
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/final_${mode}_$corner.paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $out/final_${mode}_$corner.paths
puts [exec cat $out/final_${mode}_$corner.timing.txt]

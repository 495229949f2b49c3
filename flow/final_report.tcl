# Final timing, one mode and corner per session

source flow/settings.tcl
source flow/libraries.tcl
source flow/corners.tcl
set_thread_count $thread_count
file mkdir $report_dir
set mode $::env(MODE)
set report_corner $::env(CORNER)

read_db $build_dir/6_final.odb
read_corners [list $report_corner]
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set report $report_dir/final_${mode}_$report_corner.txt
puts "report: $mode mode, corner $report_corner, extracted parasitics"
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec grep -E "^(worst slack|tns)" $report]

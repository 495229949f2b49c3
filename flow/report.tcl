# Timing after placement, one mode per session

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count
file mkdir $report_dir
set mode $::env(MODE)

read_db $build_dir/4_place.odb
foreach liberty [concat $liberty_files $macro_liberty_files] {
  read_liberty $liberty
}
read_sdc constraints/$mode.sdc
source flow/wire_rc.tcl
set_estimate_rc $rc_scale_placement

estimate_parasitics -placement

# Summary by path group
set report $report_dir/timing_$mode.txt
puts "report: $mode mode, slow corner, estimated placement parasitics"
report_checks -path_delay max -group_path_count 1 -format end > $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report

# Worst paths with their logic depth
set ends [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
set table [open $report_dir/worst_paths_$mode.txt w]
puts $table [format "%10s %6s  %-60s %s" slack depth startpoint endpoint]
foreach end $ends {
  # Pins run from the endpoint back through the launching clock tree
  set depth 0
  set start ""
  foreach pin [[$end path] pins] {
    if {[get_property $pin is_register_clock]} {
      set start $pin
      incr depth -1
      break
    }
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
    set start $pin
  }
  set slack [sta::time_sta_ui [$end slack]]
  puts $table [format "%10.1f %6d  %-60s %s" $slack $depth [get_full_name $start] [get_full_name [$end pin]]]
}
close $table

# Full detail of the worst five
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report

# Constraint health
check_setup -verbose >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [exec cat $report_dir/worst_paths_$mode.txt]
puts [exec grep -E "^(worst slack|tns)" $report]

# Repair on the global-route wires

source flow/settings.tcl
source flow/libraries.tcl
source flow/corners.tcl
source flow/after_tree.tcl
set_thread_count $thread_count
file mkdir $report_dir

read_db $build_dir/6_1_guides.odb
read_corners SS
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source flow/wire_rc.tcl
set_estimate_rc $rc_scale_route
foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}
source flow/route_layers.tcl

estimate_parasitics -global_routing
move_port_delays
puts "route: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance without the reconvergence credit, as after the
# trees. With it, repair_design had not finished its first pass in ten
# minutes (run R1); without it, the pass took under three minutes.
sta::set_crpr_enabled 0
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
sta::set_crpr_enabled 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_design.rpt

# Repair setup without the credit (see repair.tcl), then hold with the delay
# cells freed. Hold at the fast corner was repaired after the trees and is
# checked again after routing.
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format end > $report_dir/grt_worst.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report_dir/grt_worst.txt
sta::set_crpr_enabled 0
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 80
sta::set_crpr_enabled 1
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -max_utilization 80
set_dont_use [get_lib_cells HB*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_repair_timing.rpt

# Report
estimate_parasitics -global_routing
puts "route: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 3 -format end >> $report_dir/grt_worst.txt

# Route the clock nets on their own again, as in global routing, since the
# incremental passes reroute a clock net whose buffer moved
source flow/clock_balance.tcl
route_clock_nets

write_db $build_dir/6_1_grt.odb

# Global routing and repair

source flow/settings.tcl
source flow/libraries.tcl
source flow/corners.tcl
source flow/after_tree.tcl
set_thread_count $thread_count
file mkdir $report_dir

read_db $build_dir/5_cts.odb
read_corners SS
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}

# Route signals on M2 to M7 and clocks from M4 up. With a quarter of each
# layer held back, the router was still removing overflow after 16 extra
# iterations and 15 minutes (run R1), so it holds back 15% and leaves what
# little overflow remains to detailed routing.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.15
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 30 -allow_congestion -verbose

# Repair slew and capacitance on the routed wires, at the slow corner
estimate_parasitics -global_routing
move_port_delays
puts "route: before repair"
report_worst_slack -max
report_worst_slack -min
# Run R1 left out the repairs here (REPAIR_AT_ROUTE=0), because repair_design
# on the global-route estimate had not finished its first pass in ten minutes
set repair_at_route [expr {[info exists ::env(REPAIR_AT_ROUTE)] ? $::env(REPAIR_AT_ROUTE) : 1}]
if {$repair_at_route} {
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
}

# Repair setup without the reconvergence credit (see repair.tcl), then hold
# with the delay cells freed. Hold at the fast corner was repaired after the
# trees and is checked again at the end. The global-route wires read the
# worst slack at -797 ps in run R1, far below the placement estimate, so
# setup repair here waits for the extracted figures unless it is asked for.
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format end > $report_dir/grt_worst.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report_dir/grt_worst.txt
if {[info exists ::env(REPAIR_SETUP)] && $::env(REPAIR_SETUP)} {
  sta::set_crpr_enabled 0
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 80
  sta::set_crpr_enabled 1
}
if {$repair_at_route} {
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -max_utilization 80
  set_dont_use [get_lib_cells HB*]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
}

# Write, then report
write_db $build_dir/6_1_grt.odb
estimate_parasitics -global_routing
puts "route: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Hold repair on the global-route wires, one mode and corner per session

source flow/settings.tcl
source flow/libraries.tcl
source flow/corners.tcl
source flow/after_tree.tcl
set_thread_count $thread_count
file mkdir $report_dir
set mode $::env(MODE)
set hold_corner $::env(CORNER)
set stage $::env(STAGE)

read_db $build_dir/$::env(STAGE_IN)

# Hold at the other corners loads the slow one too, so that no hold buffer
# takes setup slack there. The port budgets then count from each corner's
# own mean clock arrival, through the reference pins that the SDC names once
# the trees are built.
set corners [expr {$mode eq "func" ? [lsort -unique [list SS $hold_corner]] : [list $hold_corner]}]
read_corners $corners
# The wires are estimated as after placement. With the global-route
# estimate, each hold buffer's new net was routed again as the repair went,
# and run R6a's first session had not ended after 37 minutes.
source flow/wire_rc.tcl
set_estimate_rc $rc_scale_placement
estimate_parasitics -placement
if {[llength $corners] > 1} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {[llength $corners] == 1} {
  move_port_delays
}

# OpenSTA passes no edge through a clock gate whose SE is held at 1, and the
# scan inputs are timed only with scan_en free, so free it in both modes
unset_case_analysis [get_ports scan_en]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}
puts "route: $mode mode at $hold_corner, before hold repair"
report_worst_slack -max
report_worst_slack -min

# Repair with the delay cells freed, then route the new nets
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -max_utilization 80
set_dont_use [get_lib_cells HB*]
source flow/route_layers.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_$stage.rpt

estimate_parasitics -placement
puts "route: $mode mode at $hold_corner, after hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $build_dir/$stage.odb

# Timing repair after the clock trees, one mode and corner per session

source flow/settings.tcl
source flow/libraries.tcl
source flow/corners.tcl
source flow/after_tree.tcl
set_thread_count $thread_count
file mkdir $report_dir
set mode $::env(MODE)
set repair_corner $::env(CORNER)
set stage $::env(STAGE)

read_db $build_dir/$::env(STAGE_IN)

# Hold repair in the functional mode at the fast corner loads the slow one
# too. Alone, the fast corner's hold repair of run R5 took the functional
# setup slack at SS from -57.8 ps to -112.4 ps with 1,371 buffers that it
# could not see cost setup. The port budgets then count from each corner's
# own mean clock arrival, through the reference pins that the SDC names once
# the trees are built. The shift mode has no setup to keep, and there the SS
# corner's own hold misses cost functional setup on the mesh inputs (run R6).
set corners [expr {$mode eq "func" ? [lsort -unique [list SS $repair_corner]] : [list $repair_corner]}]
read_corners $corners
source flow/wire_rc.tcl
set_estimate_rc $rc_scale_placement
estimate_parasitics -placement
if {[llength $corners] > 1} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The func constraints hold scan_en at 0, so free it to time the scan
# inputs there too. The shift constraints leave it free.
unset_case_analysis [get_ports scan_en]

foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}
if {[llength $corners] == 1} {
  move_port_delays
}

# Setup in the functional mode at the slow corner. Clock reconvergence
# pessimism removal is off while it runs, because with it each move took
# about 6 s after the trees (run R1). Without the credit, repair sees paths
# a little slower than they are, which only adds margin.
puts "repair: $mode mode at $repair_corner before repair"
report_worst_slack -max
report_worst_slack -min
if {$mode eq "func" && $repair_corner eq "SS"} {
  # Free scan_mode as well, so that the static select nets of the clock
  # multiplexers are buffered. Signoff limits their slew too (run R2's
  # fclk select reached 439 ps over 75 um).
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_mode]
  sta::set_crpr_enabled 0
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 80
  sta::set_crpr_enabled 1
}

# Hold, with the kit's delay cells freed for it. The margin covers the gap
# between estimated and extracted wires.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -max_utilization 80
set_dont_use [get_lib_cells HB*]

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "repair: $mode mode at $repair_corner after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $build_dir/$stage.odb

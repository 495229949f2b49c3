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

# The func constraints hold scan_en at 0, so free it to time the scan
# inputs there too. The shift constraints leave it free.
unset_case_analysis [get_ports scan_en]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}
puts "route: $mode mode at $hold_corner, before hold repair"
report_worst_slack -max
report_worst_slack -min

# Chain hops: scan inputs driven from another scan flop's output, straight
# or through buffers and delay cells that earlier hold repair added.
# On run R9, timed at FF in the functional mode after the repair on the
# global-route wires, 5,178 of the 5,372 endpoints under the margin of 25 ps
# were such hops (none failing, worst +1.7 ps), and the session spent nearly
# all of its 5,258 hold buffers on them, at 43 ps of setup. The margin of
# 25 ps rests on run R5's failing functional endpoints, whose error lay
# mostly in their data wires; a hop's data wire joins two neighbouring
# flops, so its error is mostly the skew between them, and hops get a margin
# of their own (HOP_MARGIN), chosen, not yet measured against extraction.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc chain_hops {} {
  set hops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend hops [get_pins [$inst getName]/SI]
        break
      }
      if {![regexp {^(BUF|HB)} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $hops
}
set hops [chain_hops]
puts "route: [llength $hops] chain hops get a hold margin of $::env(HOP_MARGIN) ps"

# Repair with the delay cells freed, first every endpoint but the hops to
# the full margin, then the hops to theirs, then route the new nets. The
# incremental global route starts before the repair, so that it sees every
# net that the repair makes, and not only those whose cells the detailed
# placement moves.
source flow/route_layers.tcl
global_route -start_incremental
unset_dont_use [get_lib_cells HB*]
set_false_path -hold -to $hops
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -max_utilization 80
unset_path_exceptions -hold -to $hops
repair_timing -hold -hold_margin $::env(HOP_MARGIN) -max_buffer_percent 40 -max_utilization 80
set_dont_use [get_lib_cells HB*]
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_$stage.rpt
source flow/guide_check.tcl
require_guides [ord::get_db_block] route

estimate_parasitics -placement
puts "route: $mode mode at $hold_corner, after hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $build_dir/$stage.odb

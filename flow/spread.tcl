# Local spreading before the detailed route

source flow/settings.tcl
source flow/libraries.tcl
source flow/corners.tcl
source flow/bin_density.tcl
set_thread_count $thread_count
file mkdir $report_dir

read_db $build_dir/6_1_hold.odb
set block [ord::get_db_block]
read_corners SS
source flow/wire_rc.tcl
set_estimate_rc $rc_scale_placement
estimate_parasitics -placement
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "spread: func mode at SS, before spreading"
report_worst_slack -max
report_worst_slack -min

# Pad the cells of the densest bins by a site on each side. On run R6 the
# detailed route stalled among the table's compare cells, where the trees,
# the repairs and the hold buffers had filled 10 um bins to 67 to 90%.
set spread_bin 10.0
set spread_density 0.70
set bins [bin_density $block $spread_bin $macro_halo]
report_bin_density $bins "before spreading"
set padded {}
dict for {index entry} $bins {
  lassign $entry used free members
  if {$free <= 0 || $used / $free <= $spread_density} {
    continue
  }
  foreach inst $members {
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
      lappend padded [$inst getName]
    }
  }
}
set padded [lsort -unique $padded]
puts "spread: [llength $padded] cells in bins over [expr {int(100 * $spread_density)}]% padded by a site on each side"

source flow/route_layers.tcl
global_route -start_incremental
set_placement_padding -instances [get_cells $padded] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $padded] -left 0 -right 0
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_spread.rpt
report_bin_density [bin_density $block $spread_bin $macro_halo] "after spreading"

estimate_parasitics -placement
puts "spread: func mode at SS, after spreading"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/6_1_spread.odb

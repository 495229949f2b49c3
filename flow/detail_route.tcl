# Detailed routing

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir

read_db $build_dir/6_1_hold.odb
source flow/guide_check.tcl
require_guides [ord::get_db_block] route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Stop after a fixed number of passes. On run R16 the last two violations
# stood from pass 21 to pass 48, and each late pass took up to half an hour
# on one worker, so the rest is left to the record.
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/logs/maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_passes -verbose 1

# Keep the routed database even when a net is left open, so that the open
# nets can be read from it
if {![design_is_routed]} {
  write_db $build_dir/6_2_route_open.odb
  design_is_routed -verbose
  error "route: nets are left unrouted, database kept as 6_2_route_open.odb"
}
set channel [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route: $violations violations left after at most $route_passes passes"
write_db $build_dir/6_2_route.odb

# Global routing

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count
file mkdir $report_dir

read_db $build_dir/5_cts.odb
foreach liberty [concat $liberty_files $macro_liberty_files] {
  read_liberty $liberty
}
read_sdc constraints/func.sdc

source flow/clock_balance.tcl

# Route signals on M2 to M7 and clocks from M4 up, and leave what little
# overflow remains to detailed routing
source flow/route_layers.tcl
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 30 -allow_congestion -verbose

# Route the clock nets again on their own and keep those guides. Signal nets
# fill M6 over the directory macros, the only free layer across them, and in
# the congestion passes the clock nets went round the macros' north ends
# instead: up to 80 ps on one leaf against 3 ps crossing on M6. The signal
# guides stay as routed.
route_clock_nets

write_db $build_dir/6_1_guides.odb

# Hand-off views, one corner per session

source flow/settings.tcl
source flow/libraries.tcl
source flow/corners.tcl
set_thread_count $thread_count
set view_corner $::env(CORNER)
set view_mode $::env(MODE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Database and parasitics. VIEW_PLACEMENT_ESTIMATE=1 times a database that
# has no SPEF yet on the placement estimate, as a stand-in only.
set database [expr {[info exists ::env(VIEW_ODB)] ? $::env(VIEW_ODB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$build_dir/6_final.spef"}]
set placement_estimate [expr {[info exists ::env(VIEW_PLACEMENT_ESTIMATE)] && $::env(VIEW_PLACEMENT_ESTIMATE) eq "1"}]
if {!$placement_estimate && ![file exists $spef]} {
  error "views: no parasitics at $spef"
}

# Load one corner only, because with several loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the next level
read_db $database
read_corners [list $view_corner]
puts "views: $database, $view_mode mode at $view_corner"

# Time from the ports as the next level sees them. The port drivers are left
# out, since the model would count the clock port's driver into every arc.
# The port delays are read without reference pins, because in shift a path
# search from a port with a reference pin did not end, and no figure of the
# model depends on a port delay.
set ::views_without_drivers 1
read_sdc constraints/$view_mode.sdc
set_propagated_clock [all_clocks]

# Read the parasitics after the constraints and again after every change of
# port load, because OpenSTA times a load set after them as if it were not there
proc read_parasitics {} {
  if {$::placement_estimate} {
    estimate_parasitics -placement
  } else {
    read_spef $::spef
  }
}
if {$placement_estimate} {
  source flow/wire_rc.tcl
  set_estimate_rc $rc_scale_placement
  puts "views: parasitics estimated from placement, as a stand-in for $spef"
}
read_parasitics

source flow/write_model.tcl

# The abstract needs no timing, so the slow session writes it
if {$view_corner eq "SS" && $view_mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ha_slice.lef
  puts "views: wrote the abstract"
}

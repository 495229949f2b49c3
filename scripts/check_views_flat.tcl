# Flat timing at the ports of the timing models

source flow/settings.tcl
source flow/libraries.tcl
source flow/corners.tcl
source scripts/view_ports.tcl
set mode $::env(MODE)
set view_corner $::env(CORNER)
set database [expr {[info exists ::env(VIEW_ODB)] ? $::env(VIEW_ODB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$build_dir/6_final.spef"}]
set placement_estimate [expr {[info exists ::env(VIEW_PLACEMENT_ESTIMATE)] && $::env(VIEW_PLACEMENT_ESTIMATE) eq "1"}]
set table_file $::env(FLAT_TABLE)
set wrapper_file $::env(WRAPPER)

# Ports by interface and mode
set ports(func) {
  mesh_req_valid mesh_req_data[0] mesh_req_data[71]
  mesh_rsp_valid mesh_rsp_data[0] mesh_rsp_data[31]
  mesh_snp_credit
  mesh_req_credit mesh_snp_valid mesh_snp_data[63] mesh_cmp_valid mesh_cmp_data[0]
  mc_cmd_ready mc_cmd_valid mc_cmd_data[0] mc_cmd_data[63]
  cfg_req cfg_write cfg_addr[15] cfg_wdata[0] cfg_ack cfg_rdata[31] cfg_irq
  scan_in[0] scan_in[15] scan_out[0] scan_out[15]
}
set ports(shift) {
  scan_in[0] scan_in[5] scan_in[15] scan_out[0] scan_out[5] scan_out[15]
}

proc stop {message} {
  puts "check: FAIL $message"
  exit 1
}

# Check the inputs
if {$mode ni {func shift} || $view_corner ni {SS TT FF}} {
  stop "no timing model for mode $mode at corner $view_corner"
}
if {![file exists $database]} {
  stop "no database at $database"
}
if {!$placement_estimate && ![file exists $spef]} {
  stop "no parasitics at $spef"
}
set_thread_count $thread_count

# Load the corner as the views do
puts "check: flat timing of $database, $mode mode at $view_corner"
read_db $database
read_corners [list $view_corner]

# Read the port delays without reference pins. No figure here depends on a
# port delay, and in shift, where the tester's delays sit on the clock ports
# ahead of the clock muxes, a search from a port with reference pins did not
# end in 35 minutes.
set ::views_without_drivers 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Read the parasitics after the constraints, because OpenSTA times a load
# that is set after them as if it were not there
if {$placement_estimate} {
  source flow/wire_rc.tcl
  set_estimate_rc $rc_scale_placement
  estimate_parasitics -placement
  puts "check: parasitics estimated from placement, as a stand-in for $spef"
} else {
  read_spef $spef
  puts "check: parasitics from $spef"
}

# Measure the ports
set records [clock_records]
foreach port $ports($mode) {
  set object [get_ports -quiet $port]
  if {![llength $object]} {
    stop "the design has no port $port"
  }
  set direction [get_property $object direction]
  foreach record [port_records $port $direction] {
    lappend records $record
    puts "flat: [join $record { }]"
  }
}

# Write the table
set table [open $table_file w]
puts $table "mode $mode corner $view_corner figures flat"
foreach record $records {
  puts $table [join $record " "]
}
puts $table "end [llength $records]"
close $table

# Write a wrapper with the block's ports around one instance of the model
set widths [dict create]
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$term getName]]
  set direction [string tolower [$term getIoType]]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    set high [expr {[dict exists $widths $base] ? max($index, [lindex [dict get $widths $base] 1]) : $index}]
    dict set widths $base [list $direction $high]
  } else {
    dict set widths $name [list $direction -1]
  }
}
set names [lsort [dict keys $widths]]
set wrapper [open $wrapper_file w]
puts $wrapper "module ${design}_view_check ([join $names {, }]);"
foreach name $names {
  lassign [dict get $widths $name] direction high
  puts $wrapper [expr {$high < 0 ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
}
puts $wrapper "  $design model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "check: [llength $records] records in $table_file, wrapper in $wrapper_file"

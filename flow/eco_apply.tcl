# Timing ECO, second session: make the swaps that flow/eco.tcl found on the
# routed database. No global router is set up here, so every routed wire
# stays; the stage stops if a swap changes a footprint or a wire is lost.

source flow/settings.tcl
set stage $::env(STAGE)
read_db $build_dir/$::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

proc routed_nets {block} {
  set routed {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend routed [$net getName]
    }
  }
  return $routed
}
set routed_before [routed_nets $block]

set file [open $build_dir/$stage.swaps]
set lines [split [string trim [read $file]] "\n"]
close $file
set swapped 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  # Split on blanks, because a Tcl list would drop the escapes in names
  # such as u_cmd_fifo.read_gray_q\[1\]
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 2} {
    error "eco: unreadable line in $stage.swaps: $line"
  }
  lassign $fields name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: $name or $master_name is not in the database"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco: $name would change footprint from [$old getName] to $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "eco: $name could not take $master_name"
  }
  incr swapped
}

set routed_after [dict create]
foreach name [routed_nets $block] {
  dict set routed_after $name 1
}
set lost {}
foreach name $routed_before {
  if {![dict exists $routed_after $name]} {
    lappend lost $name
  }
}
if {[llength $lost] > 0} {
  error "eco: [llength $lost] nets lost their routed wire, first [lrange $lost 0 4]"
}
puts "eco: $swapped swaps made, every routed wire kept ([llength $routed_before] nets)"
write_db $build_dir/$stage.odb

# Placement

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count
file mkdir $report_dir

read_db $build_dir/3_pdn.odb
foreach liberty [concat $liberty_files $macro_liberty_files] {
  read_liberty $liberty
}
read_sdc constraints/func.sdc

# Free scan_en in the flow, because repair_design leaves a net under case
# analysis unbuffered and the scan enable reaches every flop
unset_case_analysis [get_ports scan_en]
source flow/wire_rc.tcl
set_estimate_rc $rc_scale_placement
foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}

# Swap each flop for its scan twin by database edit, because scan_replace
# crashes on this kit. Synchronizer first stages stay plain so that they
# feed only their second stage. Until the chains are stitched, each scan
# input takes the flop's own output, which holds it in shift.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  if {[string match *meta_q* $name]} {
    continue
  }
  set connections {}
  foreach pin {D CLK QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $connections QN]
  incr swapped
}
puts "place: $swapped flops swapped for scan flops"
global_connect

# Buffer the ports. buffer_ports skips inputs under case analysis.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_mode -buffer_name scan_mode_buffer

# Spread cells, stitch the chains by location, put the pins next to their
# cells, then place for timing
global_placement -skip_io -density $place_density

# Hold each pair's RD registers in its channel, and the command queue's
# flops in the centre gap under the mc_ pins, through the timing-driven
# placement. Left free, the placer drew the RD registers of the inner pairs
# and the later stages into the centre gap, so that 1,076 nets left one
# channel and 863 lay across the innermost macro (run R9's placement), and
# the command queue stood up to 90 um west of its pins.
# The group's spread is scaled into the box, so that its cells keep their
# order and do not pile up on the box's edge. Cells piled on one point left
# repair_design with a zero-length wire (RSZ-2008) on run R10's first try.
proc hold_in_box {block pattern box} {
  lassign $box left bottom right top
  set held {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend held $inst
    }
  }
  if {![llength $held]} {
    return {}
  }
  set xs [lmap inst $held {lindex [$inst getLocation] 0}]
  set ys [lmap inst $held {lindex [$inst getLocation] 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach inst $held x $xs y $ys {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {$left + int(double($x - $x0) / max(1, $x1 - $x0) * ($right - $left - $width))}]
    set y [expr {$bottom + int(double($y - $y0) / max(1, $y1 - $y0) * ($top - $bottom - $height))}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  return $held
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {int(1.0 * $dbu)}]
set directory_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend directory_row [list [[$inst getBBox] xMin] $inst]
  }
}
set directory_row [lmap entry [lsort -integer -index 0 $directory_row] {lindex $entry 1}]
set row_top [[[lindex $directory_row 0] getBBox] yMax]
set held {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [[lindex $directory_row [expr {2 * $pair}]] getBBox]
  set east [[lindex $directory_row [expr {2 * $pair + 1}]] getBBox]
  set channel [list [expr {[$west xMax] + $margin}] [expr {[$west yMin] + $margin}] \
    [expr {[$east xMin] - $margin}] [expr {$row_top - int($mouth_depth * $dbu) - $margin}]]
  set ways "[expr {2 * $pair}]|[expr {2 * $pair + 1}]"
  set pattern "^u_dir_pipe\\.ec_(word|syndrome|state_ok)\\\\?\\\[($ways)\\\\?\\\]"
  set held [concat $held [hold_in_box $block $pattern $channel]]
}
set gap_west [[lindex $directory_row 3] getBBox]
set gap_east [[lindex $directory_row 4] getBBox]
set gap [list [expr {[$gap_west xMax] + $margin}] [expr {[$gap_west yMin] + $margin}] \
  [expr {[$gap_east xMin] - $margin}] [expr {$row_top - $margin}]]
set fifo [hold_in_box $block {^u_cmd_fifo\.} $gap]
puts "place: [expr {[llength $held]}] RD registers held in their channels, [llength $fifo] command queue cells in the centre gap"
set held [concat $held $fifo]

source flow/scan_stitch.tcl
global_connect
source flow/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_placement -timing_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0 -max_utilization 80
detailed_placement
check_placement -verbose

# Report and write
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $build_dir/4_place.odb

# Supply via stacks against signal wires

# On run R23 the detailed router ended with no violation, yet its own
# checker, run afresh on the routed database, found a signal wire end on
# M4 too close to the M4 landing of a grid via stack (M2 rail to M5 strap).
# Such a stack is removed here; its rail still reaches M5 through the
# stacks under the other straps, 5.4 um apart. The stage stops if a marker
# between a supply and a signal net lies at no stack, or stays after it.
# The checker keeps the database that it first read, so the second step
# (STEP=check) checks the removed stacks' surroundings in a new session.

source flow/settings.tcl
set_thread_count $thread_count
file mkdir $report_dir
set step $::env(STEP)
read_db $build_dir/[expr {$step eq "check" ? "6_2_supply_cleared.odb" : "6_2_route.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply_nets {VDD VSS}
set stack_layers {M2 M3 M4}

# Markers between a supply net and a signal net, as {net layer box}
proc supply_markers {block report box} {
  global supply_nets dbu
  if {$box eq ""} {
    drt::check_drc -output_file $report
  } else {
    drt::check_drc -box $box -output_file $report
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers {}
  set count 0
  foreach {match sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {^\s*srcs:(.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    incr count
    set nets [lmap source $sources { if {[string match net:* $source]} { string range $source 4 end } else { continue } }]
    set supply [lmap net $nets { if {$net in $supply_nets} { set net } else { continue } }]
    if {[llength $supply] == 0 || [llength $supply] == [llength $nets]} {
      continue
    }
    lappend markers [list [lindex $supply 0] $layer \
      [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]]
  }
  if {$count != [regexp -all -line {^\s*violation type:} $text]} {
    error "route: unparsed markers in $report"
  }
  return $markers
}

proc overlaps {box xmin ymin xmax ymax margin} {
  lassign $box x1 y1 x2 y2
  return [expr {$xmax + $margin >= $x1 && $xmin - $margin <= $x2 && $ymax + $margin >= $y1 && $ymin - $margin <= $y2}]
}

# Shapes of a supply net's via stacks: vias from M2, M3 or M4, and the
# router's fill between them
proc stack_shapes {net} {
  global stack_layers
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] in $stack_layers} {
          lappend shapes $box
        }
      } elseif {[$box getWireShapeType] eq "DRCFILL" && [[$box getTechLayer] getName] in $stack_layers} {
        lappend shapes $box
      }
    }
  }
  return $shapes
}

if {$step eq "clear"} {
  # Find the markers on the whole routed database
  set markers [supply_markers $block $report_dir/route_supply.rpt ""]
  puts "route: [llength $markers] markers between supply and signal wires"

  # Remove each marker's stack: the shapes that touch the marker, and every
  # other stack shape within their outline
  set footprints {}
  foreach marker $markers {
    lassign $marker name layer box
    if {$layer ni $stack_layers} {
      error "route: a marker on $layer between $name and a signal wire at $box lies at no via stack"
    }
    set done [lmap outline $footprints { if {[overlaps $box {*}$outline 50]} { set outline } else { continue } }]
    if {[llength $done] > 0} {
      continue
    }
    set shapes [stack_shapes [$block findNet $name]]
    set hit [lmap shape $shapes { if {[overlaps $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 50]} { set shape } else { continue } }]
    if {[llength $hit] == 0} {
      error "route: the marker on $layer between $name and a signal wire at $box lies at no via stack"
    }
    set outline [list [tcl::mathfunc::min {*}[lmap shape $hit { $shape xMin }]] [tcl::mathfunc::min {*}[lmap shape $hit { $shape yMin }]] \
      [tcl::mathfunc::max {*}[lmap shape $hit { $shape xMax }]] [tcl::mathfunc::max {*}[lmap shape $hit { $shape yMax }]]]
    set removed 0
    foreach shape $shapes {
      if {[overlaps $outline [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]} {
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
    puts [format "route: removed %d shapes of the %s stack at (%.3f, %.3f) um" $removed $name \
      [expr {([lindex $outline 0] + [lindex $outline 2]) / 2.0 / $dbu}] [expr {([lindex $outline 1] + [lindex $outline 3]) / 2.0 / $dbu}]]
    lappend footprints $outline
  }

  set channel [open $build_dir/6_2_supply.stacks w]
  puts -nonewline $channel [join $footprints "\n"]
  close $channel
  puts "route: [llength $footprints] via stacks removed"
  write_db $build_dir/6_2_supply_cleared.odb
} else {
  # Check again around each removed stack
  set channel [open $build_dir/6_2_supply.stacks]
  set footprints [split [string trim [read $channel]] "\n"]
  close $channel
  set index 0
  foreach outline $footprints {
    if {[llength $outline] != 4} {
      error "route: unreadable line in 6_2_supply.stacks: $outline"
    }
    lassign $outline x1 y1 x2 y2
    set window [list [expr {$x1 - 2 * $dbu}] [expr {$y1 - 2 * $dbu}] [expr {$x2 + 2 * $dbu}] [expr {$y2 + 2 * $dbu}]]
    set left [supply_markers $block $report_dir/route_supply_[incr index].rpt $window]
    if {[llength $left] > 0} {
      error "route: [llength $left] markers between supply and signal wires remain near [lindex $left 0 2]"
    }
  }
  puts "route: no marker between supply and signal wires left at the [llength $footprints] removed via stacks"
  write_db $build_dir/6_2_supply.odb
}

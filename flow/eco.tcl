# Timing ECO on the routed database, one mode and corner per session

source flow/settings.tcl
source flow/libraries.tcl
source flow/corners.tcl
source flow/after_tree.tcl
set_thread_count $thread_count
file mkdir $report_dir
set mode $::env(MODE)
set eco_corner $::env(CORNER)
set stage $::env(STAGE)

proc progress {message} {
  puts "eco: [clock format [clock seconds] -format %H:%M:%S] $message"
}

# The ECO only swaps threshold flavours. The kit's flavours of a cell share
# its footprint and pin shapes, so every wire stays as routed and no net
# needs a new route: an incremental detailed route on this block stopped on
# pins without an access point (DRT-1231) on runs R2, R4 and R5.
read_db $build_dir/$::env(STAGE_IN)

# Hold at the other corners loads the slow one too, so that no swap takes
# setup slack there. The port budgets then count from each corner's own mean
# clock arrival, through the reference pins that the SDC names once the
# trees are built.
set corners [expr {$mode eq "func" ? [lsort -unique [list SS $eco_corner]] : [list $eco_corner]}]
read_corners $corners
read_spef $build_dir/6_3_eco_input.spef
if {[llength $corners] > 1} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

if {[llength $corners] == 1} {
  move_port_delays
}
foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}

# The resizer reports each swap to the global router, which must be set up.
# The global router then takes every net of a swapped cell as changed and
# drops its routed wire (on run R21 two setup swaps left seven nets open), so
# this session writes only its list of swaps, and flow/eco_apply.tcl makes
# them on the routed database without the global router.
source flow/wire_rc.tcl
set_estimate_rc $rc_scale_route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

proc report_slacks {label} {
  progress "$::mode mode at $::eco_corner, $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}
report_slacks "before the swaps"

# Note every cell's footprint and place, and every net's pins
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set footprint [regsub {_[A-Z]+$} [[$inst getMaster] getName] ""]
    dict set places [$inst getName] [list $footprint [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [$iterm getId]
    }
    dict set pins [$net getName] [lsort -integer $terms]
  }
  return $pins
}
set places_before [cell_places]
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set swaps_now {}

# Swap a cell to the next flavour in the list, if the kit has it
proc swap_flavour {cell order} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_([A-Z]+)$} $master -> base tag]} {
    return 0
  }
  set next [lindex $order [expr {[lsearch -exact $order $tag] + 1}]]
  if {$next eq "" || [get_lib_cells -quiet */${base}_$next] eq ""} {
    return 0
  }
  replace_cell $cell ${base}_$next
  return 1
}

# Setup in the functional mode at the slow corner, then slew: the driver of
# each net over its limit takes the SLVT flavour. Clock reconvergence
# pessimism removal is off for the repair, as after the trees, because with
# it each move took seconds.
if {$mode eq "func" && $eco_corner eq "SS"} {
  # A small tree padded at its root on the placement estimate can fall below
  # the 350 ps window once extracted (uclk read 308.2 ps on R25). Take the
  # next slower flavour of its root pads, one at a time, until its mean
  # insertion is 5 ps inside the window, before any other swap sees it.
  set clock_insertion_floor 320.0
  foreach clock {uclk cfg_clk} {
    set pad_swaps 0
    foreach pad [get_cells -quiet clock_pad_${clock}_*] {
      if {[mean_clock_arrival $clock] >= $clock_insertion_floor} {
        break
      }
      incr pad_swaps [swap_flavour $pad {SL L R}]
    }
    progress [format "%s mean insertion %.1f ps after %d root pad swaps" $clock [mean_clock_arrival $clock] $pad_swaps]
  }

  # The swap takes a buffer for a hold delay cell of another footprint, so
  # the delay cells keep theirs
  set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
  set_dont_touch $delay_cells
  sta::set_crpr_enabled 0
  repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp -setup_margin 0 -repair_tns 100
  sta::set_crpr_enabled 1
  unset_dont_touch $delay_cells
  report_slacks "after the setup swaps"

  set report $report_dir/${stage}_slew.txt
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set swaps 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set driver [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] 0]]
    incr swaps [swap_flavour $driver {R L SL}]
  }
  progress "$swaps drivers of nets over the slew limit swapped toward SLVT"

  # Delay cells on a path that still fails: the resizer keeps them, so take
  # the next faster flavour of one at a time along each failing path until
  # its endpoint meets. The paths are read before the first swap, which
  # leaves them stale. The hold sessions that follow time what this leaves.
  set failing {}
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set delay_cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        if {[string match HB* [get_property $cell ref_name]]} {
          lappend delay_cells $cell
        }
      }
    }
    lappend failing [get_property $path endpoint] $delay_cells
  }
  unset paths
  set delay_swaps 0
  foreach {endpoint delay_cells} $failing {
    foreach cell $delay_cells {
      if {[get_property $endpoint slack_max] >= 0} {
        break
      }
      incr delay_swaps [swap_flavour $cell {R L SL}]
    }
  }
  progress "$delay_swaps delay cells on failing paths swapped toward SLVT"
  report_slacks "after the delay cell swaps"
}

# Hold: slow the cells of each failing path toward RVT where their setup
# slack allows it, a round at a time. The cells of a round are gathered
# before the first swap, which leaves the found paths stale. A chain hop has
# no cell between its flops, so the launching scan flop may swap too.
proc hold_swaps {setup_floor} {
  set swaps 0
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
    set candidates {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[string match {D[FL]*} $master] || [string match {ICG*} $master]
            || [string match {fake*} $master] || [string match clk* $name] || [string match clock_* $name]} {
          continue
        }
        dict set candidates $name [get_full_name $pin]
      }
    }
    set endpoints [llength $paths]
    unset paths
    set round_swaps 0
    dict for {name pin_name} $candidates {
      set setup [get_property [get_pins $pin_name] slack_max]
      if {$setup eq "" || $setup < $setup_floor} {
        continue
      }
      incr round_swaps [swap_flavour [get_cells $name] {SL L R}]
    }
    progress "hold round $round: $endpoints failing endpoints, $round_swaps swaps"
    incr swaps $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  return $swaps
}
# Time the scan inputs in func mode too
unset_case_analysis [get_ports scan_en]
set swaps [hold_swaps 40.0]
report_slacks "after the hold swaps"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# Check that every wire still fits: no cell changed footprint or place, and
# no net its pins
set moved 0
dict for {name place} [cell_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    if {[incr moved] <= 10} {
      puts "eco: $name was [expr {[dict exists $places_before $name] ? [dict get $places_before $name] : "new"}], now $place"
    }
  }
}
set changed 0
dict for {name terms} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    incr changed
  }
}
if {$moved > 0 || $changed > 0} {
  error "eco: $moved cells moved or resized and $changed nets changed, which would need a new route"
}

# The swaps: each cell whose master changed, with its new master
set swap_file [open $build_dir/$stage.swaps w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  lappend swaps_now [$inst getName] [[$inst getMaster] getName]
}
dict for {name master} $swaps_now {
  if {[dict get $masters_before $name] ne $master} {
    puts $swap_file "$name $master"
    incr count
  }
}
close $swap_file
progress "$count swaps written to $stage.swaps"

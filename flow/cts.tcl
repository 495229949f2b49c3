# Clock trees

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count
file mkdir $report_dir

read_db $build_dir/4_place.odb
foreach liberty [concat $liberty_files $macro_liberty_files] {
  read_liberty $liberty
}
read_sdc constraints/func.sdc

# Build and measure the trees at nominal delay; the OCV derates belong to the
# slack checks
unset_timing_derate
source flow/wire_rc.tcl
set_estimate_rc $rc_scale_placement
foreach pattern $dont_use {
  set_dont_use [get_lib_cells $pattern]
}

# Take the macros off their clock nets, so that the tree builder does not put
# them on a tree of their own. They are hung back on the register tree below.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off their nets"

# Build the trees, with clusters small enough for the short leaf nets that
# keep the skew low
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 50
if {[info exists ::env(CTS_TRIAL)]} {
  lassign $::env(CTS_TRIAL) clock_root_buffer clock_buffers clock_cluster_size clock_cluster_diameter
}
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels -repair_clock_nets -apply_ndr none

set_propagated_clock [all_clocks]

# Drive each tree from a strong buffer beside its multiplexer. The AO22 alone
# took 118 ps and a 180 ps slew on the wire to the first tree buffer.
set clock_root_driver BUFx16f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
foreach clock {fclk uclk cfg_clk} {
  set mux [$block findInst u_${clock}_mux.u_mux]
  lassign [$mux getLocation] x y
  insert_buffer -buffer_cell $clock_root_driver -net [[[$mux findITerm Y] getNet] getName] \
    -buffer_name clock_root_$clock -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Keep the tree's nets from crossing the macros below M5
source flow/clock_untangle.tcl
detailed_placement
set macro_boxes [untangle_macro_boxes $block [expr {int($macro_halo * $dbu)}]]
puts "cts: [untangle_count $block $macro_boxes] clock nets cross a macro before untangling"
set split_count [untangle_split_leaves $block $macro_boxes clkbuf_leaf_* BUFx12f_ASAP7_75t_L]
untangle_split_levels $block $macro_boxes BUFx12f_ASAP7_75t_L $split_count
untangle_move_buffers $block $macro_boxes {clkbuf_* clock_split_*}
detailed_placement
puts "cts: [untangle_count $block $macro_boxes] clock nets cross a macro after untangling"
estimate_parasitics -placement

source flow/clock_balance.tcl

# Delay the early leaves of each tree, one buffer before the leaf's driver at
# a time, until every leaf lies within the window below the late ones. The
# count is rounded down so that no leaf passes the latest. The builder
# balances the levels of the tree, not the wire loads on them, and left 80 ps
# between leaves of the fclk tree. On run R5 the leaves then still spread
# from 344 to 410 ps, because a leaf whose driver fed further branches was
# not padded, and the worst setup paths launched at the late end and
# captured at the early end.
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_window 24.0
set clock_balance_step 22.0
set balance_count 0
foreach clock {fclk uclk cfg_clk} {
  for {set pass 0} {$pass < 4} {incr pass} {
    # Balance toward the 90th percentile, so that a few late leaves do not
    # raise the whole tree: on run R6's first tree one fclk leaf arrived at
    # 461 ps and padding toward it took the mean insertion to 431 ps.
    set groups [leaf_groups $clock]
    set means [lsort -real [dict values $groups]]
    set earliest [lindex $means 0]
    set latest [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]]
    puts [format "cts: %s pass %d, leaves from %.1f to %.1f ps, 90th percentile %.1f ps" $clock $pass $earliest [lindex $means end] $latest]
    if {$latest - $earliest <= $clock_balance_window} {
      break
    }
    dict for {id mean} $groups {
      set gap [expr {$latest - $clock_balance_window / 2.0 - $mean}]
      set count [expr {int($gap / $clock_balance_step)}]
      if {$count <= 0} {
        continue
      }
      incr balance_count [pad_leaf $block $id $count $clock_balance_buffer clock_balance_$balance_count]
    }
    estimate_parasitics -placement
  }
}
puts "cts: $balance_count balance buffers"

# Find the buffer that drives a clock net. The tree builder's delay buffers
# count too, since they can stand between the root and the register tree.
proc clock_buffer_driving {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

# Give each macro a clock buffer of its own beside it, fed from the input of
# the nearest last-level buffer that descends from its old net. The macro
# then sees its clock a little ahead of the registers around it, so that the
# many data inputs that those registers drive need little hold repair, and no
# balance buffer or leaf carries the macro's long clock wire.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set db [ord::get_db]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match clock_balance_*_leaf [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[string match *DFF* [[[$iterm getInst] getMaster] getName]] || [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
puts "cts: [llength $leaves] last-level clock buffers"

set macro_buffers {}
set macro_taps {}
foreach macro_clock $macro_clocks {
  lassign $macro_clock iterm old_name
  set macro [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # One buffer serves both clock pins of a two-port macro
  if {[dict exists $macro_buffers [$macro getName]]} {
    $iterm connect [dict get $macro_buffers [$macro getName]]
    continue
  }

  set best ""
  set best_distance 0
  foreach leaf $leaves {
    # Walk up from the buffer to see whether it hangs below the old net
    set net [[$leaf findITerm A] getNet]
    set below 0
    for {set depth 0} {$depth < 32} {incr depth} {
      if {[$net getName] eq $old_name} {
        set below 1
        break
      }
      set parent [clock_buffer_driving $net]
      if {$parent eq ""} {
        break
      }
      set net [[$parent findITerm A] getNet]
    }
    if {!$below} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no clock buffer below $old_name for [$macro getName]"
  }
  set index [dict size $macro_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] clock_macro_$index]
  set buffer_net [odb::dbNet_create $block clock_macro_${index}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  dict set macro_buffers [$macro getName] $buffer_net
  lappend macro_taps [list $buffer [$macro getName]/[[$iterm getMTerm] getName]]
  puts [format "cts: %s clocked by its own buffer from %s, %.1f um away" [$macro getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
global_connect
estimate_parasitics -placement

# Tap each macro buffer one level further up the tree while its macro's
# clock arrives later than the lead below the register mean
set macro_lead 20.0
set macro_slack 10.0
set register_mean [mean_clock_arrival fclk]
foreach tap $macro_taps {
  lassign $tap buffer pin
  for {set level 0} {$level < 4} {incr level} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival <= $register_mean - $macro_lead + $macro_slack} {
      break
    }
    set parent [clock_buffer_driving [[$buffer findITerm A] getNet]]
    if {$parent eq ""} {
      break
    }
    set input [expr {[string match ICG* [[$parent getMaster] getName]] ? "CLK" : "A"}]
    set tap_net [[$parent findITerm $input] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
  }
  puts [format "cts: %s arrives at %.1f ps, register mean %.1f ps" $pin $arrival $register_mean]
}

# Pad each root until its mean insertion delay reaches the target, so that
# the three trees arrive together and the small ones match the fclk tree
set clock_insertion_target 350.0
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_pad_step 18.0
set clock_pad_limit 24
estimate_parasitics -placement
foreach clock {fclk uclk cfg_clk} {
  set root_net [[[$block findInst u_${clock}_mux.u_mux] findITerm Y] getNet]
  set pads 0
  while {[set mean [mean_clock_arrival $clock]] < $clock_insertion_target - $clock_pad_step / 2.0} {
    if {$pads >= $clock_pad_limit} {
      error "cts: $clock still at $mean ps after $pads root pads"
    }
    insert_buffer -buffer_cell $clock_pad_buffer -net [$root_net getName] -buffer_name clock_pad_${clock}_$pads
    incr pads
    estimate_parasitics -placement
    sta::find_timing_cmd 1
  }
  puts [format "cts: %s mean insertion %.1f ps after %d root pads" $clock $mean $pads]
}

# Report the trees as built
report_clock_skew > $report_dir/cts_skew.txt
report_clock_min_period >> $report_dir/cts_skew.txt

write_db $build_dir/5_1_tree.odb

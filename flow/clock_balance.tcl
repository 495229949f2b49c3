# Clock leaf balancing

# Group the registers of a clock by the cell that drives their clock pins,
# with the mean arrival of each group
proc leaf_groups {clock} {
  sta::find_timing_cmd 1
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]] && ![string match DFF* [get_property $cell ref_name]] && ![string match DLL* [get_property $cell ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend arrivals [$net getId] [get_property $pin arrival_max_rise]
  }
  set groups {}
  dict for {id values} $arrivals {
    dict set groups $id [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $groups
}

# Put count buffers ahead of the driver of a leaf net, beside it. Where that
# driver also feeds further branches of the tree, padding it would delay them
# as well, so a strong buffer beside it takes over the leaf's registers first.
# The same goes for a clock mux, which has no single input to pad.
# Returns the buffers added.
proc pad_leaf {block id count master name} {
  set net [odb::dbNet_getNet $block $id]
  set driver ""
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match {[DS]*} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    } else {
      incr branches
    }
  }
  if {$driver eq "" || $count <= 0} {
    return 0
  }
  set db [ord::get_db]
  lassign [$driver getLocation] x y
  set added 0
  set single_input [expr {[$driver findITerm A] ne "NULL" || [string match ICG* [[$driver getMaster] getName]]}]
  if {$branches > 0 || !$single_input} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] ${name}_leaf]
    set buffer_net [odb::dbNet_create $block ${name}_leaf_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driver $buffer
    incr added
  }
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  for {set pad $added} {$pad < $count} {incr pad} {
    set upstream [$input getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${name}_$pad]
    set buffer_net [odb::dbNet_create $block ${name}_${pad}_net]
    $buffer_net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $buffer_net
    $input connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}

# Route the clock nets again on their own, with the signal routes kept
proc route_clock_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      grt::add_net_to_route $net
      incr count
    }
  }
  global_route -allow_congestion -congestion_report_file $::report_dir/congestion_clocks.rpt
  puts "route: $count clock nets routed again on their own"
}

# Scan chain stitching

# Find the clock tree of a register by walking its clock net back to a root
# multiplexer, through the clock gates and any buffers
proc clock_tree_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^u_(fclk|uclk|cfg_clk)_mux\.u_mux$} [$inst getName] -> tree]} {
      return $tree
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Add a buffer between two nets, placed at a point
proc add_scan_buffer {name master input output point} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

# Find one bit of a bus port, named plainly or escaped as the netlist wrote it
proc port_bit {bus bit} {
  set block [ord::get_db_block]
  set port [$block findBTerm "$bus\[$bit\]"]
  if {$port eq "NULL"} {
    set port [$block findBTerm "$bus\\\[$bit\\\]"]
  }
  return $port
}

set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster $scan_lockup_master]
set port_buffer_master [$db findMaster $scan_port_buffer]

# Sort every scan flop by its tree
set trees {cfg_clk uclk fclk}
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set tree [clock_tree_of [[$inst findITerm CLK] getNet]]
  if {$tree eq ""} {
    error "scan: no clock tree found for [$inst getName]"
  }
  lappend registers [list $inst {*}[centre_of $inst] $tree]
}
set register_count [llength $registers]

# Cut the core into bands of equal register count, one chain each, so that
# the chains are balanced to within one register
set by_height [lsort -integer -index 2 [lsort -integer -index 1 $registers]]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $register_count / $scan_chains}]
  set last [expr {($chain + 1) * $register_count / $scan_chains - 1}]
  lappend chains [lrange $by_height $first $last]
}

# Order each chain by tree, then east along the band's upper half and back
# west along its lower half, so that it starts and ends at the west pins
set ordered {}
foreach band $chains {
  set order {}
  foreach tree $trees {
    set members [lsearch -all -inline -exact -index 3 $band $tree]
    if {$members eq ""} {
      continue
    }
    set members [lsort -integer -index 2 $members]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $members $half end]]
    lappend order {*}$upper {*}$lower
  }
  lappend ordered $order
}

# Stitch each chain, with a lockup latch where it passes between trees. The
# latch is open while the launching clock is low, so that it holds the bit
# over the next tree's edge whatever the skew between the trees.
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $ordered $chain]
  set in_port [port_bit scan_in $chain]
  set out_port [port_bit scan_out $chain]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: no port for chain $chain"
  }

  # Take scan in through a buffer at the first register
  set first [lindex $order 0]
  set input_net [odb::dbNet_create $block scan_chain_${chain}_in]
  add_scan_buffer scan_in_buffer_$chain $port_buffer_master [$in_port getNet] $input_net [lrange $first 1 2]
  set previous_net $input_net
  set previous_tree ""
  set previous_clock ""
  set previous_point {}

  foreach register $order {
    lassign $register inst x y tree
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $latch_net
      $latch setLocation [expr {([lindex $previous_point 0] + $x) / 2}] [expr {([lindex $previous_point 1] + $y) / 2}]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr latches
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_tree $tree
    set previous_point [list $x $y]
  }

  # Move scan out from its tie cell to a buffer at the last register
  set tie_net [$out_port getNet]
  $out_port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  set output_net [odb::dbNet_create $block scan_chain_${chain}_out]
  $out_port connect $output_net
  add_scan_buffer scan_out_buffer_$chain $port_buffer_master $previous_net $output_net $previous_point
  puts "scan: chain $chain has [llength $order] registers"
}
puts "scan: $register_count registers on $scan_chains chains, $latches lockup latches"

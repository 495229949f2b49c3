# Scan chain check

set chain_count 16
set balance_limit 0.05
set tree_roots {u_fclk_mux.u_mux fclk u_uclk_mux.u_mux uclk u_cfg_clk_mux.u_mux cfg_clk}

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$flow_dir/4_place.odb"}]
set chain_report [expr {[info exists ::env(CHAIN_REPORT)] ? $::env(CHAIN_REPORT) : ""}]
if {![file exists $database]} {
  puts "scan: FAIL database $database not found"
  exit 1
}
puts "scan: reading $database"
read_db $database
set block [ord::get_db_block]
set failures 0

proc verdict {passed message} {
  if {$passed} {
    puts "scan: PASS $message"
  } else {
    puts "scan: FAIL $message"
    incr ::failures
  }
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB[0-9])} [master_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [master_of $inst]]
}

proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    return NULL
  }
  return [$term getNet]
}

# Drop the escapes that the database keeps in bus names
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "(none)" : [plain [$net getName]]}]
}

# Return the driving instance of a net, a port as "port NAME", or "none"
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [list port [plain [$term getName]]]
    }
  }
  return none
}

# Clock tree of a clock net, through buffers, inverters and clock gates
proc clock_tree {net} {
  global tree_roots clock_memo
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set start [$net getName]
  if {[info exists clock_memo($start)]} {
    return $clock_memo($start)
  }
  set tree ""
  for {set depth 0} {$depth < 64 && $tree eq ""} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "none" || [string match "port *" $driver]} {
      set tree "not from a root multiplexer ([net_name $net] from $driver)"
    } elseif {[dict exists $tree_roots [$driver getName]]} {
      set tree [dict get $tree_roots [$driver getName]]
    } elseif {[string match ICG* [master_of $driver]]} {
      set net [pin_net $driver CLK]
    } elseif {[is_buffer $driver] || [is_inverter $driver]} {
      set net [pin_net $driver A]
    } else {
      set tree "not from a root multiplexer ([plain [$driver getName]] [master_of $driver])"
    }
    if {$net eq "NULL"} {
      set tree "unconnected"
    }
  }
  if {$tree eq ""} {
    set tree "not from a root multiplexer (deeper than 64 cells)"
  }
  set clock_memo($start) $tree
  return $tree
}

# Port behind a net, through buffers only
proc source_port {net} {
  global source_memo
  if {$net eq "NULL"} {
    return "(unconnected)"
  }
  set start [$net getName]
  if {[info exists source_memo($start)]} {
    return $source_memo($start)
  }
  set port ""
  for {set depth 0} {$depth < 64 && $port eq ""} {incr depth} {
    set driver [driver_of $net]
    if {[string match "port *" $driver]} {
      set port [lindex $driver 1]
    } elseif {$driver ne "none" && [is_buffer $driver]} {
      set net [pin_net $driver A]
      if {$net eq "NULL"} {
        set port "(unconnected buffer)"
      }
    } else {
      set port "([expr {$driver eq "none" ? "undriven" : [master_of $driver]}])"
    }
  }
  set source_memo($start) $port
  return $port
}

# Chain elements fed by a net through buffers and inverters: scan inputs,
# latch inputs and scan_out ports, each with the inversions on its way
proc chain_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] current inversions
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      set master [master_of $inst]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^D[LH]Lx} $master] && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {([is_buffer $inst] || [is_inverter $inst]) && $pin eq "A"} {
        set output [pin_net $inst Y]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inversions + [is_inverter $inst]}]]
        }
      }
    }
    foreach term [$current getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [plain [$term getName]]]} {
        lappend found [list port $term $inversions]
      }
    }
  }
  return $found
}

# Scan flops and their enables
set scan_flops {}
set wrong_enables {}
foreach inst [$block getInsts] {
  if {![string match SDF* [master_of $inst]]} {
    continue
  }
  lappend scan_flops $inst
  set enable [source_port [pin_net $inst SE]]
  if {$enable ne "scan_en"} {
    lappend wrong_enables "[plain [$inst getName]] from $enable"
  }
}
puts "scan: [llength $scan_flops] scan flops"
verdict [expr {[llength $scan_flops] > 0}] "design contains scan flops"
verdict [expr {![llength $wrong_enables]}] \
  "every SE pin on scan_en ([llength $wrong_enables] not) [join [lrange $wrong_enables 0 3] {, }]"

# Trace each chain from its scan input
set ports [dict create]
foreach term [$block getBTerms] {
  dict set ports [plain [$term getName]] $term
}
set chain_of [dict create]
set lengths {}
set report_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {[dict exists $ports "scan_in\[$chain\]"] ? [dict get $ports "scan_in\[$chain\]"] : "NULL"}]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 "chain $chain has no scan_in\[$chain\] port"
    lappend report_lines "chain $chain broken"
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set latches {}
  set trees {}
  set launch_tree ""
  set last_flop ""
  set latch_trees {}
  set problems {}
  set ending ""
  while {$ending eq ""} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      set ending "broken after [expr {$last_flop eq "" ? "scan_in\[$chain\]" : [plain [$last_flop getName]]}], net [net_name $net] feeds no chain element"
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {plain [[lindex $load 1] getName]}]
      set ending "forks at net [net_name $net] into [join [lrange $names 0 3]]"
      break
    }
    lassign [lindex $loads 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {[plain [$object getName]] ne "scan_out\[$chain\]"} {
        set ending "ends at [plain [$object getName]]"
      } else {
        set ending done
      }
      break
    }
    set name [plain [$object getName]]

    # Latches pass the data on within the same shift cycle
    if {$kind eq "latch"} {
      if {[dict exists $chain_of $name]} {
        set ending "reaches latch $name again, which is already on chain [dict get $chain_of $name]"
        break
      }
      dict set chain_of $name $chain
      set latch_tree [clock_tree [pin_net $object CLK]]
      lappend latches $name
      lappend latch_trees $latch_tree
      if {![string match DLL* [master_of $object]]} {
        lappend problems "latch $name is [master_of $object], not a DLL open while the clock is low"
      }
      if {$launch_tree ne "" && $latch_tree ne $launch_tree} {
        lappend problems "latch $name on $latch_tree after a launch on $launch_tree"
      }
      set net [pin_net $object Q]
      if {$net eq "NULL"} {
        set ending "broken at latch $name, output unconnected"
      }
      continue
    }

    # Flops
    if {[dict exists $chain_of $name]} {
      set ending "reaches $name again, which is already on chain [dict get $chain_of $name]"
      break
    }
    dict set chain_of $name $chain
    incr length
    incr inversions
    if {[string match *meta_q* $name]} {
      lappend problems "synchronizer first stage $name on the chain"
    }
    set tree [clock_tree [pin_net $object CLK]]
    if {![dict exists {fclk 1 uclk 1 cfg_clk 1} $tree]} {
      lappend problems "$name clock $tree"
    }
    if {$launch_tree ne "" && $tree ne $launch_tree} {
      if {$launch_tree ni $latch_trees} {
        lappend problems "$launch_tree to $tree at $name without a lockup latch on $launch_tree"
      }
      lappend trees $tree
    } elseif {$launch_tree eq ""} {
      lappend trees $tree
    }
    set launch_tree $tree
    set latch_trees {}
    set last_flop $object
    set net [pin_net $object QN]
    if {$net eq "NULL"} {
      set ending "broken at $name, QN unconnected"
    }
  }

  # Chain summary
  set tree_path [join $trees ">"]
  puts "scan: chain $chain length $length, inversions $inversions, trees $tree_path, [llength $latches] lockup latches [join [lrange $latches 0 3]]"
  if {$ending ne "done"} {
    verdict 0 "chain $chain $ending"
    lappend report_lines "chain $chain broken"
    continue
  }
  if {$last_flop ne "" && [string match *meta_q* [$last_flop getName]]} {
    verdict 0 "chain $chain ends on synchronizer first stage [plain [$last_flop getName]]"
  }
  verdict [expr {$length > 0 && ![llength $problems]}] \
    "chain $chain from scan_in\[$chain\] to scan_out\[$chain\] through $length flops [join [lrange $problems 0 3] {, }]"
  lappend lengths $length
  lappend report_lines "chain $chain length $length inversions $inversions"
}

# Coverage and balance
set unchained {}
foreach inst $scan_flops {
  if {![dict exists $chain_of [plain [$inst getName]]]} {
    lappend unchained [plain [$inst getName]]
  }
}
verdict [expr {![llength $unchained]}] \
  "every scan flop on a chain ([llength $unchained] of [llength $scan_flops] not) [join [lrange $unchained 0 3]]"
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict [expr {$shortest > 0 && $longest <= (1.0 + $balance_limit) * $shortest}] \
    "chains of $shortest to $longest flops, balanced within [expr {round($balance_limit * 100)}]%"
} else {
  verdict 0 "balance not checked, [llength $lengths] of $chain_count chains complete"
}

# Chain lengths for the shift simulation
if {$chain_report ne ""} {
  file mkdir [file dirname $chain_report]
  set channel [open $chain_report w]
  puts $channel [join $report_lines \n]
  close $channel
  puts "scan: chain lengths written to $chain_report"
}

if {$failures} {
  puts "scan: chain check FAIL with $failures findings"
  exit 1
}
puts "scan: chain check PASS"

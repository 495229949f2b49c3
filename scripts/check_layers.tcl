# Routing layer check

source flow/settings.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/6_final.odb"}]

# The specification's layers
set top_signal_layer M7
set strap_layers {M8 M9}

set failures 0

proc verdict {passed message} {
  if {$passed} {
    puts "check: PASS $message"
  } else {
    puts "check: FAIL $message"
    incr ::failures
  }
}

# Read the database
if {![file exists $database]} {
  puts "check: FAIL no database at $database"
  exit 1
}
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

# Walk the wires of every signal and clock net
set lengths [dict create]
set high_nets [dict create]
set high_layers [dict create]
set routed 0
set unrouted 0
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  } else {
    incr routed
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
          set kind via
        } else {
          set layer [$shape getTechLayer]
          set kind wire
          dict incr lengths [$layer getName] [$shape getLength]
        }
        if {[$layer getRoutingLevel] > $top_level} {
          dict incr high_nets $name
          dict incr high_layers "$kind [$layer getName]"
        }
      }
    }
  }

  # Count special wiring on a signal net the same way
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$box getBlockVia] getTopLayer]}]
        set kind via
      } else {
        set layer [$box getTechLayer]
        set kind wire
      }
      if {[$layer getRoutingLevel] > $top_level} {
        dict incr high_nets $name
        dict incr high_layers "special $kind [$layer getName]"
      }
    }
  }
}

# Report wire length by layer
puts [format "check: %-6s %12s" layer "length (um)"]
set total 0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[dict exists $lengths $name]} {
    set length [dict get $lengths $name]
    set total [expr {$total + $length}]
    puts [format "check: %-6s %12.1f" $name [expr {double($length) / $units}]]
  }
}
puts [format "check: %-6s %12.1f" total [expr {double($total) / $units}]]
puts "check: $routed nets routed, $unrouted nets with two or more pins have no wire"

verdict [expr {$routed > 0}] "database holds routed signal nets"
if {[dict size $high_nets]} {
  verdict 0 "[dict size $high_nets] signal and clock nets above $top_signal_layer, with [join [dict keys $high_layers] {, }], such as [lrange [dict keys $high_nets] 0 4]"
} else {
  verdict 1 "no signal or clock net above $top_signal_layer"
}

# Count supply straps on the top two layers
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  set straps [dict create]
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia]} {
        dict incr straps [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer $strap_layers {
    set count [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : 0}]
    verdict [expr {$count > 0}] "[$net getName] has $count straps on $layer"
  }
}
verdict [expr {$supplies > 0}] "$supplies supply nets"

if {$failures} {
  puts "check: layer check failed with $failures findings"
  exit 1
}
puts "check: layer check passed"

# Pin positions by interface, for the integration notes
#
# Reads the database that ODB names and prints the die and core outlines and,
# for each group of signal pins, its edge, its count and the span that its
# pins take along the edge, in um from the die's lower left corner. A group
# is the name up to its first underscore (mesh, mc, cfg, scan); clocks and
# resets stand alone. A pin that lies on no edge, or a group on two edges,
# stops the script.

set database $::env(ODB)
if {![file exists $database]} {
  puts "pins: FAIL no database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [format "%.2f" [expr {double($value) / $::dbu}]]
}
puts [format "pins: die %s x %s um, core %s x %s um at (%s, %s)" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]

set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$die yMax] - $dbu} {
    set edge north
    set position $x
  } elseif {$y <= [$die yMin] + $dbu} {
    set edge south
    set position $x
  } elseif {$x <= [$die xMin] + $dbu} {
    set edge west
    set position $y
  } elseif {$x >= [$die xMax] - $dbu} {
    set edge east
    set position $y
  } else {
    puts "pins: FAIL $name at ([um $x], [um $y]) lies on no edge"
    exit 1
  }
  regsub {\[.*$} $name {} base
  if {[regexp {^(fclk|uclk|cfg_clk|scan_clk|rst_.*|scan_mode|scan_en)$} $base]} {
    set group $base
  } else {
    set group [lindex [split $base _] 0]_
  }
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] old_edge count low high
    if {$old_edge ne $edge} {
      puts "pins: FAIL group $group has pins on the $old_edge and $edge edges"
      exit 1
    }
    dict set groups $group [list $edge [incr count] [expr {min($low, $position)}] [expr {max($high, $position)}]]
  } else {
    dict set groups $group [list $edge 1 $position $position]
  }
}
if {[dict size $groups] == 0} {
  puts "pins: FAIL no signal pins in $database"
  exit 1
}
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] edge count low high
  puts [format "pins: %-10s %-5s %4d pins from %7s to %7s um" $group $edge $count [um $low] [um $high]]
}

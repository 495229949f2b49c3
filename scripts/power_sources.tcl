# Bump feed points for the IR-drop analysis

# Prints the [power] sources for the signoff configuration. Each rail has a
# bump every 50 um in both directions, on its own M9 straps, in rows 50 um
# apart, and the VSS columns start one strap later than the VDD columns so
# that the two rails alternate along a row. A bump is fed at three points
# over 12 um of its strap, the footprint of its pad.
read_db [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/3_pdn.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bump_pitch 50.0
set pad_points {-6.0 0.0 6.0}
set first_row 25.0
set first_strap {VDD 0 VSS 1}

foreach rail {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "power_sources: $rail has no M9 strap"
  }

  # Take every other strap, 50 um apart, and rows 50 um apart along it
  set straps [lrange [lsort -real -index 0 $straps] [dict get $first_strap $rail] end]
  set points {}
  set last_x -1e9
  foreach strap $straps {
    lassign $strap x bottom top
    if {$x - $last_x < $bump_pitch - 1.0} {
      continue
    }
    set last_x $x
    for {set y $first_row} {$y + 6.0 <= $top} {set y [expr {$y + $bump_pitch}]} {
      foreach offset $pad_points {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
  puts "sources.$rail = \[[join $points {, }]\]"
}

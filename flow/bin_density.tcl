# Cell density in square bins

# Returns a dict from bin index {column row} to the list {cell area, free
# area, instances}, in um2. The free area leaves out the macros and their
# halo, where no cell can stand.
proc bin_density {block bin halo} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set step [expr {int($bin * $dbu)}]
  set columns [expr {int(ceil(double([$core dx]) / $step))}]
  set rows [expr {int(ceil(double([$core dy]) / $step))}]
  set bins [dict create]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set left [expr {$x0 + $column * $step}]
      set bottom [expr {$y0 + $row * $step}]
      set right [expr {min($left + $step, [$core xMax])}]
      set top [expr {min($bottom + $step, [$core yMax])}]
      dict set bins [list $column $row] [list 0.0 [expr {double($right - $left) * ($top - $bottom)}] {}]
    }
  }
  set margin [expr {int($halo * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set macro [[$inst getMaster] isBlock]
    if {$macro} {
      set bx0 [expr {[$box xMin] - $margin}]
      set by0 [expr {[$box yMin] - $margin}]
      set bx1 [expr {[$box xMax] + $margin}]
      set by1 [expr {[$box yMax] + $margin}]
    } else {
      set bx0 [$box xMin]
      set by0 [$box yMin]
      set bx1 [$box xMax]
      set by1 [$box yMax]
    }
    set first_column [expr {max(0, ($bx0 - $x0) / $step)}]
    set last_column [expr {min($columns - 1, ($bx1 - 1 - $x0) / $step)}]
    set first_row [expr {max(0, ($by0 - $y0) / $step)}]
    set last_row [expr {min($rows - 1, ($by1 - 1 - $y0) / $step)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      for {set row $first_row} {$row <= $last_row} {incr row} {
        set left [expr {$x0 + $column * $step}]
        set bottom [expr {$y0 + $row * $step}]
        set width [expr {min($bx1, $left + $step) - max($bx0, $left)}]
        set height [expr {min($by1, $bottom + $step) - max($by0, $bottom)}]
        if {$width <= 0 || $height <= 0} {
          continue
        }
        lassign [dict get $bins [list $column $row]] used free members
        if {$macro} {
          set free [expr {$free - double($width) * $height}]
        } else {
          set used [expr {$used + double($width) * $height}]
          lappend members $inst
        }
        dict set bins [list $column $row] [list $used $free $members]
      }
    }
  }
  return $bins
}

# Print how many bins lie in each tenth of density, from 50% up
proc report_bin_density {bins label} {
  set counts [lrepeat 11 0]
  set worst 0.0
  set full 0.0
  dict for {index entry} $bins {
    set full [expr {max($full, [lindex $entry 1])}]
  }
  dict for {index entry} $bins {
    lassign $entry used free
    if {$free < 0.25 * $full} {
      continue
    }
    set density [expr {$used / $free}]
    set worst [expr {max($worst, $density)}]
    set slot [expr {min(10, int($density * 10))}]
    lset counts $slot [expr {[lindex $counts $slot] + 1}]
  }
  puts [format "spread: %s, bins at 50-60%% %d, 60-70%% %d, 70-80%% %d, 80-90%% %d, 90%% and over %d, densest %.1f%%" \
    $label [lindex $counts 5] [lindex $counts 6] [lindex $counts 7] [lindex $counts 8] \
    [expr {[lindex $counts 9] + [lindex $counts 10]}] [expr {100.0 * $worst}]]
}

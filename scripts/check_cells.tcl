# Cell mix and outline check

source flow/settings.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/6_final.odb"}]

# The specification's targets
set hold_share_limit 10.0
set slvt_share_limit 35.0
set target_aspect 1.6
set aspect_tolerance 0.02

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
set units [$block getDbUnitsPerMicron]

# Sort instances into logic cells, physical-only cells and macros. Taps,
# fillers, decaps and antenna diodes carry no logic, so they count in
# neither share.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set hold_count 0
set hold_area 0.0
set flavor_counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type in $physical_types || ![string match CORE* $type]} {
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavor_counts $flavor
  } else {
    lappend unknown [$master getName]
  }

  # Buffers from repair_timing -hold are named hold followed by a number
  if {[regexp {^(.*/)?hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "check: %d standard cells, %.1f um2, and %.1f um2 of taps and fillers" $cell_count $cell_area $physical_area]
if {$cell_count == 0} {
  puts "check: FAIL no standard cells in $database"
  exit 1
}

# Check the hold-buffer share
set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict [expr {$hold_share < $hold_share_limit}] \
  [format "hold buffers %d, %.1f um2, %.2f%% of standard-cell area (under %.0f%%)" $hold_count $hold_area $hold_share $hold_share_limit]

# Count cells by threshold flavour
puts [format "check: %-6s %8s %8s" flavor cells share]
foreach {flavor name} {L LVT R RVT SL SLVT} {
  set count [dict get $flavor_counts $flavor]
  puts [format "check: %-6s %8d %7.2f%%" $name $count [expr {100.0 * $count / $cell_count}]]
}
if {[llength $unknown]} {
  verdict 0 "[llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 5]"
}
set slvt_share [expr {100.0 * [dict get $flavor_counts SL] / $cell_count}]
verdict [expr {$slvt_share <= $slvt_share_limit}] \
  [format "SLVT cells %.2f%% of standard cells (at most %.0f%%)" $slvt_share $slvt_share_limit]

# Check the die and core outlines
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set width [expr {double([$box dx]) / $units}]
  set height [expr {double([$box dy]) / $units}]
  set ratio [expr {$height > 0 ? $width / $height : 0.0}]
  set long_side [expr {$width > $height ? "north" : "west"}]
  verdict [expr {$width > $height && abs($ratio - $target_aspect) <= $aspect_tolerance}] \
    [format "%s %.2f x %.2f um, %.3f to 1 against %.1f within %.2f, long side %s" \
      $name $width $height $ratio $target_aspect $aspect_tolerance $long_side]
}

# Report utilization, logic cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts [format "check: utilization %.1f%%, %.1f um2 of cells and %.1f um2 of macros over %.1f um2 of core" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

if {$failures} {
  puts "check: cell check failed with $failures findings"
  exit 1
}
puts "check: cell check passed"

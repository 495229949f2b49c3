# Constraint, macro and supply checks on the placed design

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count
set mode $::env(MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
set failures 0

read_db $build_dir/4_place.odb
foreach liberty [concat $liberty_files $macro_liberty_files] {
  read_liberty $liberty
}

# Record every query in the SDC that finds nothing
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::sdc_$command
  proc ::$command {args} [format {
    set found [sdc_%1$s {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $command]
}
puts "check: reading $sdc"
source $sdc
foreach command $queries {
  rename ::$command {}
  rename ::sdc_$command ::$command
}
foreach query $unmatched {
  puts "check: FAIL constraint matches nothing: $query"
  incr failures
}

# Every endpoint is constrained and every register clocked
# A bad-input case writes a report of its own, since it may run beside the
# check of the committed constraints
set setup_report $report_dir/check_setup_$mode[expr {[info exists ::env(CHECK_SDC)] ? "_[file rootname [file tail $sdc]]" : ""}].txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report

# check_setup also lists an endpoint whose only bound is a set_max_delay from
# an input without a clock, such as a reset synchronizer's first stage. Take
# such an endpoint as timed when a path to it has a finite slack.
set findings {}
set unconstrained {}
set in_list 0
foreach line [split [string trim [exec cat $setup_report]] "\n"] {
  if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.} $line]} {
    set in_list 1
    continue
  }
  if {$in_list && [regexp {^  (\S+)$} $line -> name]} {
    set pattern [string map {\[ \\\[ \] \\\]} $name]
    set object [get_pins -quiet $pattern]
    if {$object eq ""} {
      set object [get_ports -quiet $pattern]
    }
    set slack ""
    if {$object ne ""} {
      set paths [find_timing_paths -to $object -path_delay max]
      if {[llength $paths]} {
        set slack [get_property [lindex $paths 0] slack]
      }
    }
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      puts "check: $name timed by a path delay alone, slack $slack"
    } else {
      lappend unconstrained $name
    }
    continue
  }
  set in_list 0
  lappend findings $line
}
if {[llength $unconstrained]} {
  puts "check: FAIL [llength $unconstrained] unconstrained endpoints in $mode: [lrange $unconstrained 0 9]"
  incr failures
}
if {[llength $findings]} {
  puts [join $findings "\n"]
  puts "check: FAIL check_setup in $mode, see $setup_report"
  incr failures
}

# Layout legality once, with the functional mode
if {$mode eq "func"} {
  if {[catch {check_placement -verbose} message]} {
    puts "check: FAIL check_placement: $message"
    incr failures
  }

  # Macros lie inside the core, on the manufacturing grid, without overlap
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: FAIL macro $name lies outside the core"
      incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "check: FAIL macro $name is off the manufacturing grid"
      incr failures
    }
    if {![$inst isFixed]} {
      puts "check: FAIL macro $name is not fixed"
      incr failures
    }
    foreach {other left bottom right top} $boxes {
      if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
        puts "check: FAIL macro $name overlaps $other"
        incr failures
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "check: [expr {[llength $boxes] / 5}] macros checked"

  # Every supply pin reaches the grid
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "check: FAIL supply $net: $message"
      incr failures
    }
  }
}

if {$failures} {
  puts "check: $mode failed with $failures findings"
  exit 1
}
puts "check: $mode passed"

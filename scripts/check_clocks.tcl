# Clock tree check, one corner per session

source flow/settings.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/6_final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set check_dir build/checks

# The specification's targets
set insertion_target 350.0
set insertion_tolerance 35.0
set insertion_corner SS
set skew_limit 80.0
set domains {fclk uclk cfg_clk}

set failures 0

proc verdict {passed message} {
  if {$passed} {
    puts "check: PASS $message"
  } else {
    puts "check: FAIL $message"
    incr ::failures
  }
}

proc stop {message} {
  puts "check: FAIL $message"
  exit 1
}

# Check the inputs
if {$corner ni {SS TT FF}} {
  stop "corner $corner is none of SS, TT and FF"
}
if {![file exists $database]} {
  stop "no database at $database"
}
if {$spef ne "" && ![file exists $spef]} {
  stop "no parasitics at $spef"
}
set_thread_count 2
file mkdir $check_dir/lib

# Find one Liberty file per group and flavour at this corner. The kit links
# some old dates to a newer file, so links are followed before counting.
set liberty_files {}
foreach flavor $flavors {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found {}
    foreach candidate [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
      while {[file type $candidate] eq "link"} {
        set candidate [file join [file dirname $candidate] [file readlink $candidate]]
      }
      lappend found [file normalize $candidate]
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
      stop "[llength $found] Liberty files for $group $flavor at $corner: $found"
    }
    set source [lindex $found 0]
    if {![string match *.gz $source]} {
      lappend liberty_files $source
      continue
    }
    set target $check_dir/lib/[file rootname [file tail $source]]
    if {![file exists $target]} {
      exec gunzip -c $source > $target.part
      file rename -force $target.part $target
    }
    lappend liberty_files $target
  }
}

# Load the design at this corner alone, since OpenROAD mixes the delays of
# corners that share a session
puts "check: reading $database at $corner"
read_db $database
foreach liberty $liberty_files {
  read_liberty $liberty
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
puts "check: macros have a typical view only, so their pins are timed at typical delay at every corner"
read_sdc constraints/func.sdc

# Time the trees as built, at nominal delay. The OCV derates belong to the
# slack checks and would stretch every arrival by 5%.
set_propagated_clock [all_clocks]
unset_timing_derate
if {$spef ne ""} {
  puts "check: parasitics from $spef"
  read_spef $spef
} else {
  puts "check: no SPEF given, so parasitics are estimated from placement"
  source $platform_dir/setRC.tcl

  # Estimate clock wires on M5 as the clock-tree run does, because the
  # platform's average clock layer is nearly three times as resistive
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Update timing before reading arrivals
sta::find_timing_cmd 1

# Active edge of a sink's clock pin, from its Liberty arcs. A latch opens on
# its enable edge, and a write-only macro port has checks but no output arc.
array set active_edges {}
proc active_edge {pin} {
  set cell [[$pin instance] liberty_cell]
  set port [[$pin liberty_port] name]
  set key "[$cell name]/$port"
  if {[info exists ::active_edges($key)]} {
    return $::active_edges($key)
  }
  set edge ""
  foreach roles {{"Reg Clk to Q" "Latch En to Q"} {setup}} {
    foreach arcs [$cell timing_arc_sets] {
      if {[[$arcs from] name] eq $port && [$arcs role] in $roles} {
        set edge [[lindex [$arcs timing_arcs] 0] from_edge_name]
        break
      }
    }
    if {$edge ne ""} {
      break
    }
  }
  set ::active_edges($key) $edge
  return $edge
}

# Clock port, latency and cells on the path of a sink's active edge, noting
# the drivers on the way. The late arrival is taken, since it uses the pins'
# nominal capacitance and the early one the low end of each capacitance
# range. Pins on a path run from the sink back to the port, two to a cell.
array set clock_drivers {}
proc measure {pin} {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    return {}
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL"} {
    return {}
  }
  set pins [$path pins]
  foreach step $pins {
    if {[$step is_driver]} {
      set ::clock_drivers([get_full_name $step]) $step
    }
  }
  set latency [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
  return [list [get_full_name [lindex $pins end]] $latency [expr {([llength $pins] - 2) / 2}]]
}

# Mean, minimum and maximum of a list
proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $mean [lindex $sorted 0] [lindex $sorted end]]
}

# Measure the register sinks, leaving the macros for later
set sink_file $check_dir/clock_sinks_[file rootname [file tail $database]]_$corner.txt
set sinks [open $sink_file w]
puts $sinks [format "%-8s %10s %6s  %s" clock latency cells pin]
foreach domain $domains {
  set registers($domain) {}
  set depths($domain) {}
  set macros($domain) {}
}
set strays {}
set register_pins 0
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] liberty_cell] name] in $macro_masters} {
    continue
  }
  incr register_pins
  set name [get_full_name $pin]
  lassign [measure $pin] domain latency cells
  if {$domain ni $domains} {
    lappend strays $name
    continue
  }
  puts $sinks [format "%-8s %10.1f %6d  %s" $domain $latency $cells $name]
  lappend registers($domain) $latency
  lappend depths($domain) $cells
}

# Measure the macro clock pins, found by their timing checks
set macro_pins 0
foreach master $macro_masters {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    set ports {}
    foreach arcs [[$cell liberty_cell] timing_arc_sets] {
      if {[$arcs role] in {setup "Reg Clk to Q"}} {
        lappend ports [[$arcs from] name]
      }
    }
    foreach port [lsort -unique $ports] {
      incr macro_pins
      set pin [$cell find_pin $port]
      set name [get_full_name $pin]
      lassign [measure $pin] domain latency cells
      if {$domain ni $domains} {
        lappend strays $name
        continue
      }
      puts $sinks [format "%-8s %10.1f %6d  %s" $domain $latency $cells $name]
      lappend macros($domain) [list $name $latency]
    }
  }
}
close $sinks
puts "check: $register_pins register and $macro_pins macro clock pins, latencies in $sink_file"
if {[llength $strays]} {
  verdict 0 "[llength $strays] sinks reached by none of [join $domains {, }], such as [lrange $strays 0 3]"
} else {
  verdict 1 "every sink on one of [join $domains {, }]"
}

# A clock net missing from the SPEF would time as a bare pin load and read
# early. Estimates cover every net, and OpenSTA counts none as annotated.
if {$spef ne ""} {
  set bare {}
  foreach {name driver} [array get clock_drivers] {
    if {![sta::parasitics_annotated $driver [sta::cmd_scene]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    verdict 0 "[llength $bare] of [array size clock_drivers] clock nets missing from the SPEF, such as the nets of [lrange [lsort $bare] 0 3]"
  } else {
    verdict 1 "all [array size clock_drivers] clock nets in the SPEF"
  }
}

# Judge each tree
foreach domain $domains {
  if {![llength $registers($domain)]} {
    verdict 0 "$domain reaches no register"
    continue
  }
  lassign [spread $registers($domain)] mean minimum maximum
  set skew [expr {$maximum - $minimum}]
  lassign [spread $depths($domain)] mean_depth shallow deep
  puts [format "check: %s %d registers, insertion mean %.1f ps, min %.1f, max %.1f, %d to %d cells from the port" \
    $domain [llength $registers($domain)] $mean $minimum $maximum $shallow $deep]

  # A sink right behind the root multiplexer means that no tree was built
  verdict [expr {$shallow > 1}] "$domain has a buffer ahead of every register, fewest cells on a path $shallow"
  if {$corner eq $insertion_corner} {
    verdict [expr {abs($mean - $insertion_target) <= $insertion_tolerance}] \
      [format "%s mean insertion %.1f ps within %.0f to %.0f ps at %s" $domain $mean \
        [expr {$insertion_target - $insertion_tolerance}] [expr {$insertion_target + $insertion_tolerance}] $corner]
  } else {
    puts [format "check: %s mean insertion %.1f ps at %s, held to its target at %s only" $domain $mean $corner $insertion_corner]
  }
  verdict [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps, at most %.0f ps at %s" $domain $skew $skew_limit $corner]

  # Report the macros against the register mean
  if {[llength $macros($domain)]} {
    lassign [spread [lmap macro $macros($domain) {lindex $macro 1}]] macro_mean macro_minimum macro_maximum
    puts [format "check: %s %d macro clock pins, mean %.1f ps, min %.1f, max %.1f, %+.1f ps from the register mean" \
      $domain [llength $macros($domain)] $macro_mean $macro_minimum $macro_maximum [expr {$macro_mean - $mean}]]
    foreach macro [lsort -index 0 $macros($domain)] {
      lassign $macro name latency
      puts [format "check:   %-56s %7.1f ps %+7.1f" $name $latency [expr {$latency - $mean}]]
    }
  }
}

if {$failures} {
  puts "check: clock check at $corner failed with $failures findings"
  exit 1
}
puts "check: clock check at $corner passed"

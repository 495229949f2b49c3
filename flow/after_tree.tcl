# Port budgets after the clock trees

# Port budgets count from each clock's arrival at the register that the SDC
# names as reference pin once the trees are built. Reference pins make
# OpenSTA's updates so slow at this size that timing repair stalled (20
# moves in three minutes), so the flow reads the SDC as before the tree
# instead and, once the wires are estimated, moves every port delay by that
# register's clock arrival as OpenSTA times a port delay with a reference
# pin: the -max delays by its late arrival and the -min delays by its early
# one, at inputs and outputs alike (on run R21's final database at SS, both
# ways give the same worst slack from the mesh and mc inputs and to the
# mesh, mc and cfg outputs, to 0.01 ps). Run R21 moved them by the registers' mean
# arrival instead: in shift mode at SS the mean was 430.9 ps against 396.0
# and 465.7 ps early and late at the reference register, so scan_en hold
# read +19.0 ps in the flow and -15.2 ps in the final timing.
proc port_reference_arrivals {clock} {
  set words [at_mean_arrival $clock]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "constraints: $clock has no reference register, so its port delays cannot be moved"
  }
  set vertex [lindex [[lindex $words [expr {$index + 1}]] vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      error "constraints: no $side clock arrival at the reference register of $clock"
    }
    lappend arrivals [sta::time_sta_ui [$path arrival]]
  }
  return $arrivals
}

proc move_port_delays {{corner ""}} {
  set arrivals {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    dict set arrivals $name [port_reference_arrivals $name]
    puts [format "constraints: %s ports count from %.1f ps early and %.1f ps late (register mean %.1f ps)" \
      $name {*}[dict get $arrivals $name] [mean_clock_arrival $name $corner]]
  }
  set written $::build_dir/constraints_[pid].sdc
  write_sdc $written
  set file [open $written]
  set lines [split [read $file] "\n"]
  close $file
  file delete $written

  # Clear each port's delays once, then set them all again moved
  set seen {}
  set moved 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) (\[get_ports .*\])$} $line -> kind value clock options ports]} {
      continue
    }
    if {[regexp {(^| )-max( |$)} $options]} {
      set side max
    } elseif {[regexp {(^| )-min( |$)} $options]} {
      set side min
    } else {
      error "constraints: a port delay names neither -min nor -max: $line"
    }
    lassign [dict get $arrivals $clock] early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    set shifted [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
    if {![dict exists $seen $kind$ports]} {
      dict set seen $kind$ports 1
      eval [list unset_${kind}_delay -clock [get_clocks $clock]] $ports
    }
    eval [list set_${kind}_delay $shifted -clock [get_clocks $clock]] $options $ports
    incr moved
  }
  puts "constraints: $moved port delays moved"
}

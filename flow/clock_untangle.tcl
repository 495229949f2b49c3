# Clock nets beside the macros

# The macros block M1 to M4, so a clock net with pins on both sides of one,
# level with it, must cross on M6 or go round the macro's end. The router went
# round (213 ps on the routed wires of one net against 57 ps estimated), so
# leaf clusters are split at the macros and buffers are moved to their loads.

# Macro outlines, in database units, with a margin
proc untangle_macro_boxes {block margin} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# Whether a macro lies between two points, level with both, so that no route
# of one bend joins them below M5
proc untangle_separated {boxes ax ay bx by} {
  set left [expr {min($ax, $bx)}]
  set right [expr {max($ax, $bx)}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 >= $left && $x1 <= $right && $ay >= $y0 && $ay <= $y1 && $by >= $y0 && $by <= $y1} {
      return 1
    }
  }
  return 0
}

proc untangle_inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

proc untangle_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The driving and the driven instance terminals of a net
proc untangle_pins {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

# Split the loads of each buffer's net into groups that no macro separates,
# and give every group but the largest a buffer of its own, fed from the
# buffer's input net and placed at the group's centre. The new buffers are
# named from clock_split_FIRST on. Returns the number of buffers added.
proc untangle_split_leaves {block boxes pattern master {first 0}} {
  set db [ord::get_db]
  set split 0
  set index $first
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lassign [untangle_pins $output] driver loads
    if {[llength $loads] < 2} {
      continue
    }
    # Group the loads: join two loads that no macro separates
    set points {}
    foreach load $loads {
      lappend points [untangle_centre [$load getInst]]
    }
    set count [llength $loads]
    set group [lrepeat $count -1]
    set groups 0
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $group $i] >= 0} {
        continue
      }
      lset group $i $groups
      set queue [list $i]
      while {[llength $queue]} {
        set j [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign [lindex $points $j] jx jy
        for {set k 0} {$k < $count} {incr k} {
          if {[lindex $group $k] >= 0} {
            continue
          }
          lassign [lindex $points $k] kx ky
          if {![untangle_separated $boxes $jx $jy $kx $ky]} {
            lset group $k $groups
            lappend queue $k
          }
        }
      }
      incr groups
    }
    if {$groups < 2} {
      continue
    }
    # Keep the largest group on the leaf
    set sizes [lrepeat $groups 0]
    foreach g $group {
      lset sizes $g [expr {[lindex $sizes $g] + 1}]
    }
    set keep [lsearch -exact $sizes [tcl::mathfunc::max {*}$sizes]]
    set input_net [[$inst findITerm A] getNet]
    for {set g 0} {$g < $groups} {incr g} {
      if {$g == $keep} {
        continue
      }
      set sx 0
      set sy 0
      set members {}
      for {set i 0} {$i < $count} {incr i} {
        if {[lindex $group $i] == $g} {
          lappend members [lindex $loads $i]
          lassign [lindex $points $i] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
      }
      set x [expr {$sx / [llength $members]}]
      set y [expr {$sy / [llength $members]}]
      set buffer [odb::dbInst_create $block [$db findMaster $master] clock_split_$index]
      set net [odb::dbNet_create $block clock_split_${index}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $net
      foreach load $members {
        $load disconnect
        $load connect $net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr index
    }
    incr split
  }
  puts "cts: $split nets of $pattern split at a macro, [expr {$index - $first}] buffers added"
  return [expr {$index - $first}]
}

# Split the nets of the tree's two deepest numbered levels too, so that no
# buffer there drives loads on both sides of a macro. On run R8's first tree
# a fifth-level buffer with leaves on both sides of a directory macro was
# moved below the macro, to the die's south edge, and its leaves arrived 40
# to 60 ps after the median leaf. Splitting the upper levels as well loaded
# their long nets and spread the leaves further (353 to 529 ps on R8's
# frozen outline, against 362 to 414 ps with the two deepest levels split).
proc untangle_split_levels {block boxes master first} {
  set deepest -1
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(\d+)_} [$inst getName] -> level]} {
      set deepest [expr {max($deepest, $level)}]
    }
  }
  set added 0
  for {set level $deepest} {$level >= max(1, $deepest - 1)} {incr level -1} {
    incr added [untangle_split_leaves $block $boxes clkbuf_${level}_* $master [expr {$first + $added}]]
  }
  return $added
}

# Move each of the tree's buffers, lowest level first, to where no macro
# separates it from its loads, or from as few of them as can be: the centre
# of its loads, or, where that lies under a macro, the nearest point beside
# the macro. A buffer that no macro separates from its loads stays.
proc untangle_move_buffers {block boxes patterns} {
  set buffers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        # Leaves first, then the numbered levels from the deepest up, then
        # the rest
        if {[string match clkbuf_leaf_* $name] || [string match clock_split_* $name]} {
          set rank 200
        } elseif {[regexp {^clkbuf_(\d+)_} $name -> level]} {
          set rank [expr {100 + $level}]
        } else {
          set rank 50
        }
        lappend buffers [list $rank $inst]
        break
      }
    }
  }
  set moved 0
  set step 1500
  foreach entry [lsort -integer -decreasing -index 0 $buffers] {
    set inst [lindex $entry 1]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      continue
    }
    lassign [untangle_pins [$output getNet]] driver loads
    if {[llength $loads] == 0} {
      continue
    }
    set points {}
    foreach load $loads {
      lappend points [untangle_centre [$load getInst]]
    }
    lassign [untangle_centre $inst] bx by
    set separated 0
    foreach point $points {
      if {[untangle_separated $boxes $bx $by {*}$point]} {
        incr separated
      }
    }
    if {$separated == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach point $points {
      lassign $point x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $points]}]
    set cy [expr {$sy / [llength $points]}]
    set candidates [list [list $cx $cy]]
    set box [untangle_inside $boxes $cx $cy]
    if {$box ne ""} {
      lassign $box x0 y0 x1 y1
      set candidates [list [list [expr {$x0 - $step}] $cy] [list [expr {$x1 + $step}] $cy] \
        [list $cx [expr {$y0 - $step}]] [list $cx [expr {$y1 + $step}]]]
    }
    # Pick the candidate that fewest loads are cut off from, then the
    # shortest mean path from the buffer's driver through the buffer to its
    # loads. On run R20 a third-level fclk buffer whose loads lay on both
    # sides of a directory macro was put below the macro, the side nearer to
    # its loads, while its driver stood 40 um above the macro; the leaves
    # beyond it arrived 80 ps after the median leaf.
    set input [$inst findITerm A]
    set driver_point ""
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lassign [untangle_pins [$input getNet]] input_driver input_loads
      if {$input_driver ne ""} {
        set driver_point [untangle_centre [$input_driver getInst]]
      }
    }
    set best ""
    foreach candidate $candidates {
      lassign $candidate x y
      if {[untangle_inside $boxes $x $y] ne ""} {
        continue
      }
      set cut 0
      set length 0
      if {$driver_point ne ""} {
        lassign $driver_point dx dy
        set length [expr {[llength $points] * (abs($dx - $x) + abs($dy - $y))}]
      }
      foreach point $points {
        lassign $point px py
        if {[untangle_separated $boxes $x $y $px $py]} {
          incr cut
        }
        set length [expr {$length + abs($px - $x) + abs($py - $y)}]
      }
      if {$best eq "" || $cut < [lindex $best 0] || ($cut == [lindex $best 0] && $length < [lindex $best 1])} {
        set best [list $cut $length $x $y]
      }
    }
    if {$best eq "" || [lindex $best 0] >= $separated} {
      continue
    }
    lassign $best cut length x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
    incr moved
  }
  puts "cts: $moved clock buffers moved to the side of their loads"
  return $moved
}

# Count the clock nets whose driver a macro separates from a load
proc untangle_count {block boxes} {
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [untangle_pins $net] driver loads
    if {$driver eq ""} {
      continue
    }
    lassign [untangle_centre [$driver getInst]] dx dy
    foreach load $loads {
      if {[untangle_separated $boxes $dx $dy {*}[untangle_centre [$load getInst]]]} {
        incr nets
        break
      }
    }
  }
  return $nets
}

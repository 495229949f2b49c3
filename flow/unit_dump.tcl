# Cells and nets for the unit picture

read_db $::env(UNIT_ODB)
set block [ord::get_db_block]
set out [open $::env(UNIT_DATA) w]

# Write the die and the source database first
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
puts $out "source [file join [file tail [file dirname $::env(UNIT_ODB)]] [file tail $::env(UNIT_ODB)]]"

# Mark the clock-tree cells, which drive a clock net or, as dummy loads,
# drive nothing
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [$inst getId] 1
      continue
    }
    set driving 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set driving 1
      }
    }
    if {!$driving} {
      dict set clock_cells [$inst getId] 1
    }
  }
}

# List every instance by kind
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    incr macros
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind tap
  } elseif {[dict exists $clock_cells [$inst getId]]} {
    set kind clock
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "inst [$inst getId] [$inst getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getName]"
}
if {$macros == 0} {
  close $out
  error "image: no macros in $::env(UNIT_ODB)"
}

# List the cells on each signal net. Scan pins are left out because a chain
# links flops of different units.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ni {SI SE}} {
      lappend members [[$iterm getInst] getId]
    }
  }
  if {[llength $members] > 1} {
    puts $out "net [lsort -integer -unique $members]"
    incr nets
  }
}
close $out
puts "image: [llength [$block getInsts]] cells, $macros macros and $nets nets written to $::env(UNIT_DATA)"

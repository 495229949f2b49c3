# Clock check input with the clock-tree nets left out of a SPEF

# Derive the bad SPEF from a good one, since no SPEF is kept here. Every net
# named clknet_*, which the tree builder makes, is dropped with its section.
set source $::env(SPEF)
set output $::env(OUT)
puts "case: deriving $output from $source"
set input [open $source r]
set result [open $output w]

# Names may be given by index in a name map
set names [dict create]
set dropped 0
set skipping 0
while {[gets $input line] >= 0} {
  if {[regexp {^(\*[0-9]+)\s+(\S+)} $line -> index name] && ![dict exists $names $index]} {
    dict set names $index $name
  }
  if {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    set skipping [string match clknet_* $net]
    incr dropped $skipping
  }
  if {!$skipping} {
    puts $result $line
  }
  if {[regexp {^\*END\s*$} $line]} {
    set skipping 0
  }
}
close $input
close $result
puts "case: $dropped clock nets dropped"
if {$dropped == 0} {
  puts "case: no clock net found in $source"
  exit 1
}

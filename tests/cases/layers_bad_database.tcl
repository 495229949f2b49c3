# Layer check input with a clock wire on M8 and missing straps

# Derive the bad database from a good one, since no database is kept here.
# The root net of the fclk tree climbs to M8 through a via, VDD
# loses its M9 straps and VSS its M8 straps.
set database $::env(ODB)
set output $::env(OUT)
puts "case: deriving $output from $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Route the fclk root up to M8
set root [$block findInst u_fclk_mux.u_mux]
set net [[$root findITerm Y] getNet]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
set x [[$root getBBox] xMin]
set y [[$root getBBox] yMin]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint [expr {$x + 5000}] $y
$encoder end
puts "case: [$net getName] climbs to M8"

# Drop straps from the supply nets
foreach {name layer} {VDD M9 VSS M8} {
  set removed 0
  foreach special [[$block findNet $name] getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "case: $removed $layer straps removed from $name"
}

write_db $output

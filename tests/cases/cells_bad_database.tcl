# Cell check input out of every target

# Derive the bad database from a good one, since no database is kept here.
# Every logic cell goes to SLVT, hold buffers take a sixth of the cell area,
# and the outline becomes a square of the same area.
set database $::env(ODB)
set output $::env(OUT)
puts "case: deriving $output from $database"
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Swap logic cells for their SLVT twins
set swapped 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
puts "case: $swapped cells swapped to SLVT"

# Add unconnected hold buffers up to a sixth of the cell area
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $units / $units}]
set wanted [expr {int(ceil($cell_area / 6.0 / $buffer_area))}]
set added 0
for {set index 900000} {$added < $wanted} {incr index} {
  if {[odb::dbInst_create $block $buffer hold$index] ne "NULL"} {
    incr added
  }
}
puts "case: $added hold buffers added"

# Square the die and the core, keeping their areas
foreach {setter box} [list setDieArea [$block getDieArea] setCoreArea [$block getCoreArea]] {
  set side [expr {round(sqrt(double([$box dx]) * [$box dy]))}]
  $block $setter [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMin] + $side}] [expr {[$box yMin] + $side}]]
}
puts "case: die and core made square"

write_db $output

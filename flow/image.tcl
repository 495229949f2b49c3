# Placement picture

source flow/settings.tcl
read_db $build_dir/4_place.odb
set block [ord::get_db_block]

# List the outline, the macros and each cell by kind
set boxes [open $build_dir/4_place.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    fake* {set kind macro}
    TAPCELL* {set kind tap}
    SDF* - DFF* {set kind flop}
    ICG* {set kind gate}
    default {set kind cell}
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes

# Draw with KLayout, because save_image needs a display
exec $::env(PYTHON_EXE) flow/image.py $build_dir/4_place.boxes $build_dir/4_place.png >@ stdout

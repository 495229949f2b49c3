# Signal nets that the global route left without guides

# The detailed router routes a net only inside its guides, and leaves a net
# without them open. On run R20 the hold stages' buffers went in before the
# incremental global route was started, so the 407 hold buffers that the
# detailed placement did not move kept output nets without guides, and the
# detailed route ended with those nets open.
proc nets_without_guides {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend open [$net getName]
    }
  }
  return $open
}

# Stop the stage when any signal net has no guide
proc require_guides {block stage} {
  set open [nets_without_guides $block]
  if {[llength $open] > 0} {
    error "$stage: [llength $open] signal nets have no global-route guide, first [lrange $open 0 4]"
  }
  puts "$stage: every signal net has a global-route guide"
}

# Routing layers and global-route capacity

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Hold back more of the lower layers for pin access. On run R6 the detailed
# route stalled at 9,000 violations, shorts and end-of-line spacing on M2 to
# M4 among the table's compare cells, while M7 used 11% of its tracks.
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

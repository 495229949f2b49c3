# Flow settings with the directory pairs turned, M8 for signals and a grown core

set directory_orientations {R0 R0 R0 R0}
set signal_layers {M2 M8}
set core_width 244.94
set core_height 153.09

# Flow settings with the directory pairs turned and M8 for signals

set directory_orientations {R0 R0 R0 R0}
set signal_layers {M2 M8}

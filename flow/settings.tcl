# Flow settings

# Design and build
set design ha_slice
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir $build_dir/reports
set thread_count [expr {[info exists ::env(THREAD_COUNT)] ? $::env(THREAD_COUNT) : 8}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}
set directory_masters {fakeram_256x128}

# Threshold flavours in order of preference. LVT comes first so that it
# gives the flops and the clock buffers, and SLVT last to keep its share low.
set flavors {LVT RVT SLVT}
set flavor_tags {LVT L RVT R SLVT SL}
set corner SS

# Synthesis
set clock_period_ps 1250
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# Floorplan
# The outline was frozen at the RTL freeze, where 54% utilization of a 1.6:1
# core gave these sizes on the site grid. Later RTL changes fill the same
# core more densely.
set core_utilization 54.0
set aspect_ratio 1.6
set core_width 239.76
set core_height 149.85
set core_margin 2.16
set directory_orientations {MY R0 MY R0}
set channel_width 14.0
set centre_gap 30.0
set macro_halo 1.0
set band_gap 2.0
set directory_gap 6.0
set mouth_depth 6.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 4.0

# Power grid
set supply_pin_layers {M8 M9}
set supply_strap_width 2.0
set supply_strap_pitch 25.0

# Placement
set place_density 0.62
set scan_master SDFHx1_ASAP7_75t_L
set scan_chains 16
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_port_buffer BUFx2_ASAP7_75t_L

# Routing
# Scale of the platform's wire resistance and capacitance in the estimates
# after placement, after global routing and on clock nets (flow/wire_rc.tcl)
set rc_scale_placement 1.3
set rc_scale_route 1.1
set rc_scale_clock 1.2
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set route_passes 30

# Power grid

source flow/settings.tcl
set_thread_count $thread_count
read_db $build_dir/2_floorplan.odb

# Tie every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 over cells and macros alike
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Block supply pins as M8 and M9 straps. M8 runs parallel to M6, so sparse
# M7 straps carry the current between them. M8 carries no signals, so it
# runs at a quarter of the M9 pitch and both run at the kit's 2 um maximum
# width. At half the M9 pitch and 1.6 um, run R23's drop reached 3.76% on VSS
# at the west park-queue macro and 3.12% on VDD at the east one, 23 um and
# 17 um from the nearest bump of each rail, most of it across M8.
set half_pitch [expr {$supply_strap_pitch / 2.0}]
set quarter_pitch [expr {$supply_strap_pitch / 4.0}]
set eighth_pitch [expr {$supply_strap_pitch / 8.0}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$half_pitch - 0.544}] -pitch $supply_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $supply_strap_width -spacing [expr {$eighth_pitch - $supply_strap_width}] -pitch $quarter_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $supply_strap_width -spacing [expr {$half_pitch - $supply_strap_width}] -pitch $supply_strap_pitch -offset 4.0

# Connect the layers. The V6 and V8 arrays get a wider cut pitch because the
# default arrays break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop M5 onto the directory macros' M4 supply stripes
define_pdn_grid -name macros -macro -cells $directory_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# The two-port macros are 6 to 8 um wide, so the core grid's M5 pitch
# crossed their M4 stripes with one or two straps of each rail, and their
# supply current reached the grid through 11 to 38 vias against over 300 for
# a directory macro. Static IR drop peaked at these macros in run R2. Their
# own M5 straps, four times as dense, multiply the vias to M4 and to M6.
# With these straps the park-queue macros still peaked at 4.05% (VDD) and
# 3.69% (VSS) in run R3, as their current crossed 7 to 13 um of M6 from the
# nearest core M7 strap. A pair of M7 straps over each macro, tied to the M8
# straps above, removes that run. At the core's side edges the payload
# macros have one rail's core M7 strap 4 to 15 um away, so they carry the
# pair too.
define_pdn_grid -name payload -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid payload -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid payload -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
add_pdn_connect -grid payload -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid payload -layers {M7 M8}

define_pdn_grid -name park_queue -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid park_queue -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid park_queue -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid park_queue -layers {M4 M5}
add_pdn_connect -grid park_queue -layers {M5 M6}
add_pdn_connect -grid park_queue -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid park_queue -layers {M7 M8}

pdngen

# Every macro must reach the grid; cells are checked once placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $build_dir/3_pdn.odb

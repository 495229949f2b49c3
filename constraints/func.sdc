# Functional mode

# Clocks
create_clock -name fclk -period 1250 [get_ports fclk]
create_clock -name uclk -period 1428.6 [get_ports uclk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 38 [get_clocks fclk]
set_clock_uncertainty -setup 43 [get_clocks {uclk cfg_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan off, so that each clock mux passes its functional clock and
# every clock gate follows its enable
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# Mesh stop, north edge, fclk
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set fclk_outside [at_mean_arrival fclk]
set_input_delay {*}$fclk_outside -max 812 $mesh_inputs
set_input_delay {*}$fclk_outside -min 60 $mesh_inputs
set_output_delay {*}$fclk_outside -max 812 $mesh_outputs
set_output_delay {*}$fclk_outside -min -20 $mesh_outputs

# Memory controller, south edge, uclk
set mc_inputs [get_ports -filter "direction == input" mc_*]
set mc_outputs [get_ports -filter "direction == output" mc_*]
set uclk_outside [at_mean_arrival uclk]
set_input_delay {*}$uclk_outside -max 570 $mc_inputs
set_input_delay {*}$uclk_outside -min 0 $mc_inputs
set_output_delay {*}$uclk_outside -max 570 $mc_outputs
set_output_delay {*}$uclk_outside -min 0 $mc_outputs

# Register port, west edge, half the cfg_clk period
set cfg_inputs [get_ports -filter "direction == input" {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 5000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 5000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan ports, idle in this mode and timed against fclk. Each scan_in is held
# by the test controller and settles within 200 ps of the edge; the kit's
# scan flop times its scan input whatever scan_en is, and a chain's first
# flop may be a cfg_clk flop that the fclk crossing bound catches. Each
# scan_out follows the last register of its chain like a mesh output.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$fclk_outside -max 200 $scan_inputs
set_input_delay {*}$fclk_outside -min 60 $scan_inputs
set_output_delay {*}$fclk_outside -max 812 $scan_outputs
set_output_delay {*}$fclk_outside -min -20 $scan_outputs

# Crossings

# First stage of every two-flop synchronizer that a clock captures
proc synchronizer_stages {clock} {
  set stages {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    if {[string match *meta_q* [get_full_name $cell]]} {
      lappend stages $cell
    }
  }
  return $stages
}
set fclk_stages [synchronizer_stages fclk]
set uclk_stages [synchronizer_stages uclk]
set cfg_clk_stages [synchronizer_stages cfg_clk]

# Command FIFO, fclk to uclk. The Gray write pointer and the fclk reset copy
# enter uclk synchronizers. Bound them to one fclk period so that a pointer
# change settles within one receiving cycle.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fclk] -to $uclk_stages
set_false_path -hold -from [get_clocks fclk] -to $uclk_stages

# A command FIFO word is written at the same fclk edge as the write pointer
# step that covers it. The uclk side reads the word only after that pointer
# has passed its two-flop synchronizer, at least two uclk edges later, so
# a word bounded like the pointer to one fclk period has settled by then.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks uclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks uclk]

# Command FIFO, uclk to fclk. The Gray read pointer enters fclk synchronizers,
# and so does the register-port request with the cfg_clk reset copy.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {uclk cfg_clk}] -to $fclk_stages
set_false_path -hold -from [get_clocks {uclk cfg_clk}] -to $fclk_stages

# Register-port request fields are held from before the request rises until
# its acknowledge returns, and fclk takes them two cycles after the request
# is synchronized. One fclk period keeps them ahead of the request.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks fclk]

# Acknowledge and cfg_irq enter cfg_clk synchronizers
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fclk] -to $cfg_clk_stages
set_false_path -hold -from [get_clocks fclk] -to $cfg_clk_stages

# Read data is held from before the acknowledge rises until the request
# falls, so it needs no more than the acknowledge's own bound
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks cfg_clk]

# Each reset pin enters a two-flop synchronizer on each clock that it
# reaches, and, where a level copy is used, a synchronizer that asserts at
# once and releases on the second edge. Bound both like a crossing.
set resets [get_ports {rst_fclk_n rst_uclk_n rst_cfg_n}]
set_max_delay 1250 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan hops between trees. Each lockup latch launches on the tree that the
# chain leaves and feeds a scan input on the next, so in this mode its path
# is a crossing that carries no data while scan_en is low. Keep a bound and
# leave hold to the shift mode, where the three trees share scan_clk.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  # Bound each hop like a crossing
  set_max_delay 1250 -ignore_clock_latency -from $lockup_latches
  # Time its hold in the shift mode only
  set_false_path -hold -from $lockup_latches
}

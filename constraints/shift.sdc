# Scan shift mode

# The tester clock runs all three trees through the clock muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 43 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select the scan clock at every root. scan_en stays free and is timed as a
# tester input like the others: OpenSTA passes no clock edge through a clock
# gate whose SE is held at 1, so holding it would leave every flop behind a
# clock gate untimed in this mode.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds the three resets released through every shift, so their
# synchronizers see no release edge in this mode
set_case_analysis 1 [get_ports {rst_fclk_n rst_uclk_n rst_cfg_n}]

source [file join [file dirname [info script]] common.sdc]

# Tester, every port against scan_clk
set tester_inputs [get_ports -filter "direction == input" *]
set tester_inputs [lsearch -all -inline -not -exact $tester_inputs [get_ports scan_clk]]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 5000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

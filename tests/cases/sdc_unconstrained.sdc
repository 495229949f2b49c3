# Clocks without port budgets

create_clock -name fclk -period 1250 [get_ports fclk]
create_clock -name uclk -period 1428.6 [get_ports uclk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

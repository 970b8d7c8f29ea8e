# Feature bank, functional mode
source /opt/signoff/sdc.tcl

# Core clock
set core_period 889
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Functional operation holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/gs_bank.ports.sdc

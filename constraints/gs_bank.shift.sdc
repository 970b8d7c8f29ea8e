# Feature bank, scan shift mode
source /opt/signoff/sdc.tcl

# Tester clock
set core_period 5000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Shift holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

source constraints/gs_bank.ports.sdc

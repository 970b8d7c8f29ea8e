# Engine top, scan shift mode
source /opt/signoff/sdc.tcl

# Tester clocks
# Both clocks come from the tester at 200 MHz with the same edges, so chains
# that change clock behind a lockup latch are timed as one domain.
set core_period 5000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set ring_period 5000
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 25 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Shift holds the scan enable and the scan mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/gs_engine.ports.sdc

# Asynchronous resets
# Each reset input reaches only reset synchronizers, which take its release on
# two edges of their own clock, in shift as in the functional mode. One core
# period of the functional clock bounds the wire to them.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

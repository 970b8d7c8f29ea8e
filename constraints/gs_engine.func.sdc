# Engine top, functional mode
source /opt/signoff/sdc.tcl

# Core clock
set core_period 889
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Ring clock, asynchronous to the core
set ring_period 4000
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 25 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Functional operation holds the scan enable and the scan mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Scan outputs are not read in functional operation (constraints/gs_engine.ports.sdc).
set scan_out_budget [expr {0.1 * $core_period}]

source constraints/gs_engine.ports.sdc

# Ring to core crossings
# Configuration reaches the core only as a held register bank behind a request
# toggle with a two-flop synchronizer. One core period bounds every such path,
# so a held word settles before its toggle leaves the synchronizer. The ring
# side's handshake reset crosses to the core side's reset through two flops.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Core to ring crossings
# Status and the acknowledge toggle return the same way, held until the ring
# side acknowledges, and get the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Asynchronous resets
# Each reset input reaches only reset synchronizers (rst_core_n one in each
# clock, rst_ring_n one in clk_ring), which take its release on two edges of
# their own clock; the test-mode bypass behind them is held off by scan_mode.
# A synchronizer asserts at once, so the logic behind it is that clock's own,
# or, for the core reset's ring copy, two more clk_ring flops ahead of the
# crossings. One core period bounds the wire to them.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

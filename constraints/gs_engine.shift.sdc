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

# The tester reads the scan outputs with 40% of the shift period.
set scan_out_budget [expr {0.4 * $core_period}]

source constraints/gs_engine.ports.sdc

# Functional crossings from the ring clock into the core clock
# With scan_en high every scan flop loads its scan input, so the handshakes'
# functional paths from clk_ring registers into the D pins of clk_core
# registers capture nothing in shift. In T12 they read -412.9 ps of hold at SS,
# the ring tree being that much shorter than the core tree. The one chain that
# passes from clk_ring to clk_core enters through a lockup latch and a scan
# input pin, and keeps its hold check.
set core_data_pins {}
foreach pin [all_registers -clock clk_core -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend core_data_pins $pin
  }
}
set_false_path -hold -from [get_clocks clk_ring] -to $core_data_pins

# Asynchronous resets
# In test mode, scan_mode takes each synchronized reset from its pin, and the
# tester drives the pins on its own cycle, holding them inactive through the
# shift. One period of the tester's clock bounds the wires from them. T17 held
# them to the functional period, which the reset tree from the west edge to
# u_bank3's reset register missed by 303.3 ps.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

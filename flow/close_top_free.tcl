# Free the top's clock cells ahead of its closing round (make top-close)
# The top's tree stage holds every cell that drives a clock net, as well as
# the nets (flow/cts_top.tcl), while the partition's holds only the nets. The
# closing round's clock edits (flow/eco_close.tcl) move sinks and drivers
# from net to net, and a trial of the round on T23's global route stopped at
# the first held cell (ODB-0370, the input of clkbuf_3_4_0_clktap2_net_regs).
# This session clears the hold on those cells and writes the routed database
# again, untouched otherwise, for the round to read; the round then keeps the
# tree's nets out of its repair, as it does in the partition.
source $::env(FLOW_DIR)/common.tcl
set source_stage $::env(CLOSE_SOURCE)
set freed_stage $::env(CLOSE_FREED)

read_libraries SS
read_db $out_dir/$source_stage.odb
read_constraints $::env(SDC_FILE)

set freed 0
set nets [dict get [clock_network] nets]
foreach net $nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 0
      incr freed
    }
  }
}
if {![llength $nets]} {
  flow_error "close_top_free: no clock nets found in $source_stage"
}
puts "FLOW $level close: freed $freed held cells on [llength $nets] clock nets of $source_stage"
save_stage $freed_stage

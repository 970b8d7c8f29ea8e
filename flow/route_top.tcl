# Detailed route of the top. It differs from the partition's (route.tcl) in
# its number of passes and antenna rounds. Run T9 went from 22,644 violations
# to 33 in five passes (95 minutes on 12 threads) and then held at 26 to 42
# from pass 8 to pass 23 (M4 and M5 spacing and shorts), each pass taking 1
# to 10 minutes, so the top stops after twelve passes and the violations
# left stand in the route report; each antenna round routes up to as many
# passes again, so the top takes one.
source $::env(FLOW_DIR)/common.tcl
set top_route_passes 12
set top_antenna_rounds 1

load_stage_corners $out_dir/6_grt.odb
read_constraints_after_tree

# Fill the rows before routing, so the router sees the final cells
filler_placement $filler_cells
check_placement -verbose
global_connect

# Route
lassign $layers($level,signal) bottom top
set_routing_layers -signal $bottom-$top
puts "FLOW $level detailed route: at most $top_route_passes passes, $top_antenna_rounds antenna round"
detailed_route -output_drc $report_dir/7_route_drc.rpt \
  -droute_end_iter $top_route_passes -verbose 1

# Repair antennas and route again where diodes went in
for {set round 1} {$round <= $top_antenna_rounds} {incr round} {
  if {![check_antennas -report_file $report_dir/7_route_antennas_$round.txt]} break
  if {![repair_antennas]} break
  detailed_route -output_drc $report_dir/7_route_drc.rpt \
    -droute_end_iter $top_route_passes -verbose 1
}
check_antennas -report_file $report_dir/7_route_antennas.txt

# Count what is left
set violations 0
if {[file exists $report_dir/7_route_drc.rpt]} {
  set handle [open $report_dir/7_route_drc.rpt]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
}
puts "FLOW $level detailed route violations $violations"
save_stage 7_route

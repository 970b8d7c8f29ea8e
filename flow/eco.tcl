# Timing ECO on the routed database
# Repairs on the extracted parasitics of the detailed route: slew and load
# (the test enable into the clock gates too), setup at the slow corner and
# hold at both. Cells that the repair leaves alone stay where they are, and
# the detailed route is made again on the updated global route.
source $::env(FLOW_DIR)/common.tcl

load_stage_corners $out_dir/7_route.odb
read_constraints_after_tree

# Extract the routed nets, as the final stage does
proc extract_and_read {name} {
  global out_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/$name.spef
  }
}
define_process_corner -ext_model_index 0 X
extract_and_read 8_eco_before
report_timing_summary 8_eco_before
report_hold_summary 8_eco_before
report_hold_endpoints 8_eco_before

set block [ord::get_db_block]

# Margins over the extracted slack. Hold inside a block reads a few ps worse
# in flat timing than alone (the kit's closing notes: 4 to 6 ps), so hold
# keeps more than setup. Larger setup and slew margins (run P6, second to
# fourth tries) changed over 500 cells; the route made again then met
# congestion, stopped in the incremental global route (GRT-0232) or, allowed
# to leave it, detoured nets by up to 135 ps (setup -128.8 ps).
set eco_setup_margin 5
set eco_hold_margin 8

# What each cell and net is before the repair
# A threshold swap keeps the cell's footprint and pins, so it keeps its wires.
proc base_master {inst} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [base_master $inst] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# Clock edges
# Sign-off bounds the edge at a clock pin at 60 ps at TT. Run P5 had 47
# register clock pins at up to 80 ps at TT (114 ps at SS), and its latest
# port registers were 70 ps after the mean. The driver of each clock net
# whose pins see an edge over clock_edge_target at SS takes the next size
# of its kind, for up to three rounds. Clock gates are kept out of the
# resizer's choice, so this is done here, by swapping the master in place.
set clock_edge_target 75.0
proc next_clock_size {master} {
  set steps {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 {} BUFx4 BUFx8 BUFx12 BUFx16f}
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_.*)$} $master -> base suffix]} {
    return ""
  }
  set at [lsearch -exact $steps $base]
  if {$at < 0 || [lindex $steps [expr {$at + 1}]] eq ""} {
    return ""
  }
  set next [[ord::get_db] findMaster "[lindex $steps [expr {$at + 1}]]_$suffix"]
  return [expr {$next eq "NULL" ? "" : $next}]
}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach net [dict get [clock_network] nets] {
    set driver {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$driver eq "" || $worst <= $clock_edge_target} continue
    set bigger [next_clock_size [[$driver getMaster] getName]]
    if {$bigger eq ""} continue
    $driver swapMaster $bigger
    incr changed
  }
  incr upsized $changed
  if {!$changed} break
}
puts "FLOW $level eco: $upsized clock drivers took a larger size for edges over $clock_edge_target ps at SS"

# The clock tree stays as routed: its nets are kept out of the repair.
foreach net [dict get [clock_network] nets] {
  $net setDoNotTouch 1
}

# Slew and load, with the test controls free: each held constant, their
# nets would be left unrepaired (run P5: 27 clock-gate test-enable pins with
# a 0.46 ns edge once routed).
set test_controls [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

# Setup, then hold held to setup
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence $repair_sequence \
  -max_passes $grt_repair_passes
free_hold_buffers
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
report_timing_summary 8_eco_repaired
report_hold_summary 8_eco_repaired

# Legalise only the new and changed cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $cells_before $name] 0] ne [base_master $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the cells and nets that changed
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [base_master $inst] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    incr changed_cells
  }
}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    incr changed_nets
  }
}
puts "FLOW $level eco: $changed_cells cells new, changed or moved; $changed_nets nets changed"

# Route every signal net again on the updated guides
# With only the changed nets' wires removed (run P6, first try), the router
# took up every net's guide and laid new wires over the kept ones: 957,289
# violations at 70% of its first pass. Every wire is removed instead, and
# the guides of the nets that did not change stay as they were.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "FLOW $level eco: removed the routed wires of $removed nets"
global_route -end_incremental

lassign $layers($level,signal) bottom top
set_routing_layers -signal $bottom-$top
detailed_route -output_drc $report_dir/8_eco_drc.rpt \
  -droute_end_iter $droute_iterations -verbose 1
check_antennas -report_file $report_dir/8_eco_antennas.txt

filler_placement $filler_cells
global_connect
check_placement -verbose

set violations 0
if {[file exists $report_dir/8_eco_drc.rpt]} {
  set handle [open $report_dir/8_eco_drc.rpt]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
}
puts "FLOW $level eco detailed route violations $violations"

# Save before the extraction, which drops the router's patch wires: saved
# after it (run P6, first round), the final layout had 6,824 M2, 561 M3 and
# 716 M4 minimum-area markers in sign-off's routing check.
save_stage 8_eco

# Judge the result on a new extraction
extract_and_read 8_eco_after
report_timing_summary 8_eco
report_hold_summary 8_eco
report_hold_endpoints 8_eco
report_flavours eco
file delete $out_dir/8_eco_before.spef $out_dir/8_eco_after.spef

# Placement
source $::env(FLOW_DIR)/common.tcl

# Global placement and the rest of placement run as two stages, because scan
# chains are stitched in between along the global placement.
set step $::env(PLACE_STEP)
if {$step ni {global legal}} {
  flow_error "PLACE_STEP must be global or legal, not $step"
}

if {$step eq "global"} {
  load_stage $out_dir/3_pdn.odb
  check_constraints 4_global
  keep_clock_nets
  report_flavours synthesis

  # The partition's pins go over the cells that they connect to
  # Its pins were first placed before any cell was. A placement that ignores
  # them shows where their cells want to be; the pins are then placed again,
  # and the real placement starts over from them.
  if {$level eq "gs_bank"} {
    global_placement -skip_io -density $place_density($level) -pad_left 1 -pad_right 1
    source $::env(FLOW_DIR)/pins_bank.tcl
    place_bank_pins
  }

  # Place globally, timing and routability driven
  # The routability mode reads the global router's layer derate.
  lassign $layers($level,signal) bottom top
  set_global_routing_layer_adjustment $bottom-$top $routing_adjustment
  global_placement -timing_driven -routability_driven -density $place_density($level) -pad_left 1 -pad_right 1
  estimate_parasitics -placement
  report_timing_summary 4_global
  save_stage 4_global
  exit
}

load_stage $out_dir/4_1_scan.odb
check_constraints 4_place
keep_clock_nets
estimate_parasitics -placement
report_timing_summary 4_1_scan

# Buffer the ports and repair slew, load and fanout
# The test controls are held constant in the functional constraints, which
# keeps repair off their nets, so they are freed for repair_design and then
# held again. scan_en reaches every scan flop and clock gate.
set test_controls [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $test_controls
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_controls
estimate_parasitics -placement

# Repair setup
# The sequence leaves out buffer removal, so that every port keeps the buffer
# that sign-off expects at it.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence $repair_sequence

# Legalize, then repair what legalization moved
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence $repair_sequence
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_timing_summary 4_place
report_flavours placement
global_connect
save_stage 4_place

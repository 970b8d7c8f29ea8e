# Feature bank floorplan
source $::env(FLOW_DIR)/common.tcl

read_libraries
read_verilog $out_dir/1_synth.v
link_design $level
read_constraints $::env(SDC_FILE)

# Measure the netlist
# Each flop is counted at the area of the scan flop that replaces it after
# the floorplan, which is 25% wider.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set std_area 0.0
set synth_area 0.0
set macro_area 0.0
set flop_count 0
set regfiles {}
set row_rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set synth_area [expr {$synth_area + ([$master isBlock] ? 0.0 : $area)}]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    if {$twin eq "NULL"} {
      flow_error "no scan twin for [$inst getName] ([$master getName])"
    }
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flop_count
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeregfile_128x64 { lappend regfiles [$inst getName] }
      fakeram_256x64 { lappend row_rams [$inst getName] }
      default { flow_error "unexpected macro [$inst getName] ([$master getName])" }
    }
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
if {[llength $regfiles] != 8 || [llength $row_rams] != 1} {
  flow_error "expected 8 accumulator macros and 1 input-row macro, found [llength $regfiles] and [llength $row_rams]"
}

# Derive the outline
# The height is set by the accumulator columns (four macros) and a strip
# above them for the north port registers. The width brings the cells at
# their scan widths, the taps and the macros to the target utilization of
# the core, as sign-off measures it.
set regfile_master [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_width [expr {double([$regfile_master getWidth]) / $dbu}]
set regfile_height [expr {double([$regfile_master getHeight]) / $dbu}]
set row_ram_master [[ord::get_db] findMaster fakeram_256x64]
set row_ram_width [expr {double([$row_ram_master getWidth]) / $dbu}]
set row_ram_height [expr {double([$row_ram_master getHeight]) / $dbu}]
set column_height [expr {4 * $regfile_height}]
set north_strip 5.0
set height_step [expr {8 * $row_height}]
set width_step [expr {8 * $site_width}]
set height [expr {ceil(($column_height + $north_strip) / $height_step) * $height_step}]

# Estimate the taps
# Every row has an endcap at each end, and a tap every two tap distances
# because the taps alternate between rows.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_cell_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set rows [expr {round($height / $row_height)}]
set width [expr {($std_area + $macro_area) / $std_utilization / $height}]
for {set pass 0} {$pass < 3} {incr pass} {
  set tap_area [expr {$rows * (2 + $width / (2.0 * $tap_distance)) * $tap_cell_area}]
  set core_area [expr {($std_area + $tap_area + $macro_area) / $std_utilization}]
  set width [expr {ceil($core_area / $height / $width_step) * $width_step}]
}
set utilization [expr {100.0 * ($std_area + $tap_area + $macro_area) / ($width * $height)}]
puts [format "FLOW %s cells %.0f um2 as synthesized, %.0f um2 with %d flops at scan width" \
  $level $synth_area $std_area $flop_count]
puts [format "FLOW %s outline %.3f x %.3f um, standard cells %.0f um2, taps %.0f um2 (estimate), macros %.0f um2, utilization %.1f%%" \
  $level $width $height $std_area $tap_area $macro_area $utilization]

# Keep the edge rails inside the die, two rows from the north and south edges
set margin [expr {2 * $row_height}]
set core_y0 $margin
set core_y1 [expr {$margin + $height}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $die_height] -core_area [list 0 $core_y0 $width $core_y1] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Macro pins sit on M4 tracks when the macro's origin is on the M4 pitch.
set macro_pitch 0.048

# Place the accumulator columns
# Slice s uses the pair (2s, 2s+1): its west macro is mirrored so that both
# face the slice's scatter-add logic between them. Slice 0 is at the south edge.
set regfiles [lsort -dictionary $regfiles]
set east_x [expr {$width - $regfile_width}]
foreach name $regfiles index {0 1 2 3 4 5 6 7} {
  set slice [expr {$index / 2}]
  set y [expr {ceil($core_y0 / $macro_pitch) * $macro_pitch + $slice * $regfile_height}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list 0 $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
}

# Place the input-row macro near the north edge, pins facing the gather pins on its west
# A channel of north_channel stays free above it: the first routed partition
# (run P3) had the macro flush with the north edge, so that 167 nets between
# the scatter pins and registers on its two sides could cross it only on
# M2 and M4, which it blocks, and the global route overflowed over it.
set north_channel 8.0
set row_ram_x [expr {round(($width - $row_ram_width) / 2 / $width_step) * $width_step}]
set row_ram_y [expr {floor(($core_y1 - $north_channel - $row_ram_height) / $macro_pitch) * $macro_pitch}]
place_macro -macro_name [lindex $row_rams 0] -location [list $row_ram_x $row_ram_y] -orientation R0
check_macros

# Cut rows around the macros and add taps
# The wider keep-out east and west of a macro leaves its pin edge free for access.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $pin_halo -halo_width_y $macro_halo

# Report the utilization with the taps placed
set placed_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
    incr placed_taps
  }
}
set tap_area [expr {$placed_taps * $tap_cell_area}]
puts [format "FLOW %s utilization %.1f%% with %d taps (%.0f um2) and scan flops" \
  $level [expr {100.0 * ($std_area + $tap_area + $macro_area) / ($width * $height)}] $placed_taps $tap_area]

# Place pins by edge
# Global placement places them again over the cells that they connect to.
source $::env(FLOW_DIR)/pins_bank.tcl
place_bank_pins

save_stage 2_floorplan

# Engine top pin placement
# Sourced by the floorplan, which places the pins before any cell is placed,
# and again by global placement, which places them a second time over the
# cells that they connect to, from a placement that ignored them. The array
# ports go on the north edge and the DMA ports on the south edge, both over
# the partition row; clocks, resets, the ring and the test ports go on the
# west edge. The row's span comes from the placed partitions.

proc place_top_pins {} {
  global layers level
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_x0 {}
  set row_x1 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gs_bank"} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      flow_error "pins: partition [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set row_x0 [expr {$row_x0 eq "" ? $x0 : min($row_x0, $x0)}]
    set row_x1 [expr {$row_x1 eq "" ? $x1 : max($row_x1, $x1)}]
  }
  if {$row_x0 eq ""} {
    flow_error "pins: no partition found"
  }
  set row_span [format "%.3f-%.3f" $row_x0 $row_x1]
  clear_io_pin_constraints
  set_io_pin_constraint -region top:$row_span -pin_names [get_ports arr_*]
  set_io_pin_constraint -region bottom:$row_span -pin_names [get_ports dma_*]
  set_io_pin_constraint -region left:* \
    -pin_names [get_ports {ring_* clk_core clk_ring rst_core_n rst_ring_n scan_en scan_mode scan_in* scan_out*}]
  place_pins -hor_layers $layers($level,pins_h) -ver_layers $layers($level,pins_v) \
    -min_distance 2 -min_distance_in_tracks
}

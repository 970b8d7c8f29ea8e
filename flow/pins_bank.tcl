# Partition pin placement
# Sourced by the floorplan, which places the pins before any cell is placed,
# and again by global placement, which places them a second time over the
# cells that they connect to, from a placement that ignored them. Every
# figure comes from the database: the core, the macros and the layers.

proc place_bank_pins {} {
  global layers level pin_halo macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set core_y0 [expr {double([$core yMin]) / $dbu}]

  set row_ram {}
  set regfile_width 0.0
  set column_top 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    switch [$master getName] {
      fakeram_256x64 { set row_ram $box }
      fakeregfile_128x64 {
        set regfile_width [expr {double([$master getWidth]) / $dbu}]
        set column_top [expr {max($column_top, double([$box yMax]) / $dbu)}]
      }
    }
  }
  if {$row_ram eq "" || $regfile_width == 0.0} {
    flow_error "pins: the macros are not placed"
  }
  set row_ram_x [expr {double([$row_ram xMin]) / $dbu}]
  set east_x [expr {$width - $regfile_width}]

  # Gather pins sit just west of the input-row macro, whose pins face west.
  # The corners of the south edge lie over the accumulator columns, and the
  # west edge is free only above them.
  set edge_halo [expr {2 * $pin_halo}]
  set gather_x1 [expr {$row_ram_x - $edge_halo}]
  set gather_x0 [expr {$gather_x1 - 12.0}]
  clear_io_pin_constraints
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $gather_x0 $gather_x1] \
    -pin_names [get_ports {ga_valid ga_row* ga_data_valid ga_data*}]
  set_io_pin_constraint -region top:* \
    -pin_names [get_ports {sc_a_* sc_b_* sc_credit*}]
  set_io_pin_constraint -region bottom:* \
    -pin_names [get_ports {ld_* dr_* ctl_* clk_core rst_n scan_en}]
  set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$column_top + $macro_halo}] $die_height] \
    -pin_names [get_ports {scan_in* scan_out*}]
  place_pins -hor_layers $layers($level,pins_h) -ver_layers $layers($level,pins_v) -min_distance 2 -min_distance_in_tracks \
    -exclude [format "bottom:0-%.3f" [expr {$regfile_width + $edge_halo}]] \
    -exclude [format "bottom:%.3f-%.3f" [expr {$east_x - $edge_halo}] $width]
}

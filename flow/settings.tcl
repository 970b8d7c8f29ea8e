# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Standard cells: LVT carries the flops and clock buffers, SLVT is for speed
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Liberty by corner: slow for setup, fast for hold, typical for power
foreach corner {SS FF TT} {
  set corner_libs($corner) [list $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
  foreach vt {LVT SLVT} {
    lappend corner_libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
}
set slow_libs $corner_libs(SS)
set slvt_pattern {*_ASAP7_75t_SL}
set slvt_limit_pct 28.0

# Kit macros (typical view only)
set macro_cells {fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_2048x39}
set macro_lefs {}
set macro_libs {}
foreach cell $macro_cells {
  lappend macro_lefs $lef_dir/$cell.lef
  lappend macro_libs $lib_dir/$cell.lib
}

# Cells kept out of mapping and repair
# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an asynchronous reset.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
  DHLx* DLLx*
}
# The reset synchronizers alone may map to the asynchronous flop.
set reset_sync_flop DFFASRHQNx1_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L

# Synthesis
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# Floorplan
set std_utilization 0.54
set tap_distance 25
set macro_halo 1.0
set pin_halo 2.0

# Routing layers by level
set layers(gs_bank,signal) {M2 M5}
set layers(gs_bank,clock) {M4 M5}
set layers(gs_bank,pins_h) M4
set layers(gs_bank,pins_v) {M3 M5}
set layers(gs_engine,signal) {M2 M7}
set layers(gs_engine,clock) {M4 M7}
set layers(gs_engine,pins_h) M6
set layers(gs_engine,pins_v) M7

# Placement
# The partition's cells fill 39% of the area that its macros leave free: at
# 0.62 (run P3) they packed its upper two thirds and left the lower corners
# empty, and the global route overflowed there.
set place_density(gs_bank) 0.50
set place_density(gs_engine) 0.62
set setup_margin 0.0
set repair_sequence vt_swap,sizeup,swap,buffer,clone,split

# Clock tree
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set gate_leaf_size 16
set hold_margin 5
set hold_buffer_percent 25

# Global route
set routing_adjustment 0.25
set route_fanout_limit 1000
set route_iterations 5
set grt_repair_passes 5

# Detailed route and fill
set droute_iterations 64
# Each threshold flavour needs fill of its own implant next to its cells.
set filler_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
set filler_pattern $filler_cells

# Stream out
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set empty_macros {^(fakeram|fakeregfile)}

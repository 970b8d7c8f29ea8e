// Gather-scatter engine

module gs_engine (
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out,

  // array
  input  logic          arr_req_valid,
  output logic          arr_req_ready,
  output logic          arr_tile_valid,
  input  logic          arr_tile_ready,
  output logic [255:0]  arr_tile_data,
  output logic [39:0]   arr_tile_index,
  output logic [3:0]    arr_tile_mask,
  output logic [4:0]    arr_tile_offset,
  output logic [3:0]    arr_tile_group,
  input  logic          arr_part_valid,
  output logic          arr_part_ready,
  input  logic [1023:0] arr_part_data,
  input  logic [39:0]   arr_part_index,
  input  logic [3:0]    arr_part_mask,

  // DMA
  output logic          dma_rq_valid,
  input  logic          dma_rq_ready,
  output logic          dma_rq_kind,
  output logic [3:0]    dma_rq_group,
  input  logic          dma_ld_valid,
  output logic          dma_ld_ready,
  input  logic          dma_ld_last,
  input  logic [255:0]  dma_ld_data,
  input  logic          dma_dr_start,
  output logic          dma_dr_valid,
  input  logic          dma_dr_ready,
  output logic          dma_dr_last,
  output logic [255:0]  dma_dr_data,

  // register ring
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data
);

  // resets of both domains, and of each domain seen from the other
  logic       core_reset_n;
  logic       ring_reset_n;
  logic       core_reset_ring_n;
  logic       core_reset_sync_n;
  logic       ring_reset_sync_n;
  logic       core_reset_ring_sync_n;
  logic       core_reset_ring_meta;
  logic       core_reset_ring_rst;
  logic       ring_handshake_echo;
  logic       ring_handshake_core_meta;
  logic       ring_rst;
  logic       core_handshake_rst;
  logic       ring_handshake_rst;
  logic       crossing_rst;
  logic       sequencer_rst;
  logic       hash_rst;
  logic       builder_rst;
  logic       dma_rst;
  logic       gather_rst;
  logic       dma_port_rst;
  logic       gather_port_rst;
  logic [3:0] bank_reset_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_sync_n)
  );

  reset_sync u_ring_reset (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n),
    .reset_out_n (ring_reset_sync_n)
  );

  reset_sync u_core_reset_ring (
    .clk         (clk_ring),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_ring_sync_n)
  );

  // In scan test mode each synchronized reset comes from its pin
  // The synchronizers' flops have an asynchronous reset and are left out of the scan chains,
  // so in test mode the tester controls the logic behind them through the reset pins.
  // Functional operation holds scan_mode at 0 and uses the synchronized releases.
  assign core_reset_n      = scan_mode ? rst_core_n : core_reset_sync_n;
  assign ring_reset_n      = scan_mode ? rst_ring_n : ring_reset_sync_n;
  assign core_reset_ring_n = scan_mode ? rst_core_n : core_reset_ring_sync_n;

  // Register one copy of the core reset for every unit and every partition
  // Each copy is placed near its own flops, so no single buffer tree spans the die. The keep
  // attribute stops synthesis from merging the equal registers. The core leaves reset one
  // edge after core_reset_n rises, as the partitions do. A copy takes core_reset_n as its
  // data, so that an unknown reset stays unknown in simulation and does not read as released.
  (* keep *)
  always_ff @(posedge clk_core) begin
    crossing_rst <= !core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    sequencer_rst <= !core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    hash_rst <= !core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    builder_rst <= !core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    dma_rst <= !core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    gather_rst <= !core_reset_n;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      bank_reset_n[b] <= core_reset_n;
    end
  end

  // Reset the port valid and ready registers from the first edge with the pin low
  // They take core_reset_n directly as well, because a port must be 0 from that edge and the
  // unit copies only follow one edge later. Only a few flops load this net.
  assign dma_port_rst       = dma_rst || !core_reset_n;
  assign gather_port_rst    = gather_rst || !core_reset_n;
  assign ring_rst           = !ring_reset_n;

  // Handshake resets of the two crossings
  // The core reset's ring copy asserts at once, at a time unrelated to clk_ring, so it passes
  // two clk_ring flops before the ring side sees it. The ring side's handshake reset is the
  // ring reset or that registered copy, and leaves reset with the ring node, so a write in the
  // first ring cycle after a ring reset joins the transfer that the reset leaves due. The core
  // side of both crossings is reset by a registered copy of the ring side's handshake reset,
  // taken through two clk_core flops, so it stops after the ring side and is released after
  // it. Every flop of a crossing thus sees its reset at an edge of its own clock.
  always_ff @(posedge clk_ring) begin
    core_reset_ring_meta <= !core_reset_ring_n;
    core_reset_ring_rst  <= core_reset_ring_meta;
    ring_handshake_echo  <= ring_handshake_rst;
  end

  assign ring_handshake_rst = ring_rst || core_reset_ring_rst;

  always_ff @(posedge clk_core) begin
    ring_handshake_core_meta <= ring_handshake_echo;
    core_handshake_rst       <= ring_handshake_core_meta;
  end

  // ring node and crossings
  logic        register_write;
  logic        start_write;
  logic [10:0] ring_voxels;
  logic [4:0]  ring_groups;
  logic [42:0] ring_status;
  logic [42:0] core_status;
  logic        config_valid;
  logic        config_start;
  logic [10:0] config_voxels;
  logic [4:0]  config_groups;

  ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .register_write (register_write),
    .start_write    (start_write),
    .voxels         (ring_voxels),
    .groups         (ring_groups),
    .status         (ring_status)
  );

  config_crossing u_config_crossing (
    .clk_ring           (clk_ring),
    .ring_handshake_rst (ring_handshake_rst),
    .register_write     (register_write),
    .start_write        (start_write),
    .ring_voxels        (ring_voxels),
    .ring_groups        (ring_groups),
    .clk_core           (clk_core),
    .core_rst           (crossing_rst),
    .core_handshake_rst (core_handshake_rst),
    .transfer_valid     (config_valid),
    .transfer_start     (config_start),
    .transfer_voxels    (config_voxels),
    .transfer_groups    (config_groups)
  );

  status_crossing u_status_crossing (
    .clk_core           (clk_core),
    .core_handshake_rst (core_handshake_rst),
    .core_status        (core_status),
    .clk_ring           (clk_ring),
    .ring_rst           (ring_rst),
    .ring_handshake_rst (ring_handshake_rst),
    .scan_en            (scan_en),
    .ring_status        (ring_status)
  );

  // tile sequencer
  logic        hash_clear;
  logic        bank_clear;
  logic        hash_busy;
  logic [3:0]  bank_idle;
  logic        load_start;
  logic        load_kind;
  logic        insert_enable;
  logic        load_busy;
  logic        count_start;
  logic        place_start;
  logic        builder_busy;
  logic [4:0]  runs;
  logic [14:0] pairs;
  logic [10:0] run_words;
  logic        last_run;
  logic        gather_active;
  logic        gs_start;
  logic [3:0]  gs_group;
  logic        gs_done;
  logic        drain_request_seen;
  logic        drain_start;
  logic        drain_busy;
  logic [10:0] tile_voxels;

  tile_sequencer u_sequencer (
    .clk                (clk_core),
    .rst                (sequencer_rst),
    .config_valid       (config_valid),
    .config_start       (config_start),
    .config_voxels      (config_voxels),
    .config_groups      (config_groups),
    .status             (core_status),
    .tile_voxels        (tile_voxels),
    .hash_clear         (hash_clear),
    .bank_clear         (bank_clear),
    .hash_busy          (hash_busy),
    .bank_idle          (bank_idle),
    .load_start         (load_start),
    .load_kind          (load_kind),
    .insert_enable      (insert_enable),
    .load_busy          (load_busy),
    .count_start        (count_start),
    .place_start        (place_start),
    .builder_busy       (builder_busy),
    .runs               (runs),
    .pairs              (pairs),
    .last_run           (last_run),
    .gather_active      (gather_active),
    .gs_start           (gs_start),
    .gs_group           (gs_group),
    .gs_done            (gs_done),
    .drain_request_seen (drain_request_seen),
    .drain_start        (drain_start),
    .drain_busy         (drain_busy)
  );

  // hash table and rulebook
  logic        insert_valid;
  logic [26:0] insert_coord;
  logic [9:0]  insert_index;
  logic        insert_ready;
  logic        search_start;
  logic        search_place;
  logic [4:0]  search_offset_a;
  logic [4:0]  search_offset_b;
  logic        search_dual;
  logic        entry_found;
  logic [1:0]  hit_valid;
  logic [9:0]  hit_offset;
  logic [39:0] hit_pair;
  logic [3:0]  rb_read;
  logic [31:0] rb_address;
  logic [511:0] rb_data;

  hash_table u_hash_table (
    .clk             (clk_core),
    .rst             (hash_rst),
    .clear_start     (hash_clear),
    .insert_enable   (insert_enable),
    .insert_valid    (insert_valid),
    .insert_coord    (insert_coord),
    .insert_index    (insert_index),
    .insert_ready    (insert_ready),
    .search_start    (search_start),
    .search_place    (search_place),
    .search_offset_a (search_offset_a),
    .search_offset_b (search_offset_b),
    .search_dual     (search_dual),
    .busy            (hash_busy),
    .entry_found     (entry_found),
    .hit_valid       (hit_valid),
    .hit_offset      (hit_offset),
    .hit_pair        (hit_pair)
  );

  rulebook_builder u_builder (
    .clk             (clk_core),
    .rst             (builder_rst),
    .scan_en         (scan_en),
    .count_start     (count_start),
    .place_start     (place_start),
    .busy            (builder_busy),
    .runs            (runs),
    .pairs           (pairs),
    .run_words       (run_words),
    .last_run        (last_run),
    .search_start    (search_start),
    .search_place    (search_place),
    .search_offset_a (search_offset_a),
    .search_offset_b (search_offset_b),
    .search_dual     (search_dual),
    .search_busy     (hash_busy),
    .entry_found     (entry_found),
    .hit_valid       (hit_valid),
    .hit_offset      (hit_offset),
    .hit_pair        (hit_pair),
    .gather_active   (gather_active),
    .rb_read         (rb_read),
    .rb_address      (rb_address),
    .rb_data         (rb_data)
  );

  // DMA interface
  logic [3:0]    ld_valid;
  logic [31:0]   ld_row;
  logic [255:0]  ld_data;
  logic [3:0]    dr_req;
  logic [31:0]   dr_row;
  logic [3:0]    dr_valid;
  logic [1023:0] dr_data;

  dma_interface u_dma (
    .clk                (clk_core),
    .rst                (dma_rst),
    .port_rst           (dma_port_rst),
    .scan_en            (scan_en),
    .dma_rq_valid       (dma_rq_valid),
    .dma_rq_ready       (dma_rq_ready),
    .dma_rq_kind        (dma_rq_kind),
    .dma_rq_group       (dma_rq_group),
    .dma_ld_valid       (dma_ld_valid),
    .dma_ld_ready       (dma_ld_ready),
    .dma_ld_last        (dma_ld_last),
    .dma_ld_data        (dma_ld_data),
    .dma_dr_start       (dma_dr_start),
    .dma_dr_valid       (dma_dr_valid),
    .dma_dr_ready       (dma_dr_ready),
    .dma_dr_last        (dma_dr_last),
    .dma_dr_data        (dma_dr_data),
    .load_start         (load_start),
    .load_kind          (load_kind),
    .load_group         (gs_group),
    .tile_voxels        (tile_voxels),
    .load_busy          (load_busy),
    .drain_request_seen (drain_request_seen),
    .drain_start        (drain_start),
    .drain_busy         (drain_busy),
    .insert_valid       (insert_valid),
    .insert_coord       (insert_coord),
    .insert_index       (insert_index),
    .insert_ready       (insert_ready),
    .ld_valid           (ld_valid),
    .ld_row             (ld_row),
    .ld_data            (ld_data),
    .dr_req             (dr_req),
    .dr_row             (dr_row),
    .dr_valid           (dr_valid),
    .dr_data            (dr_data)
  );

  // stream side
  logic [3:0]    ga_valid;
  logic [31:0]   ga_row;
  logic [3:0]    ga_data_valid;
  logic [255:0]  ga_data;
  logic [3:0]    sc_a_valid;
  logic [31:0]   sc_a_row;
  logic [1023:0] sc_a_data;
  logic [3:0]    sc_b_valid;
  logic [31:0]   sc_b_row;
  logic [1023:0] sc_b_data;
  logic [7:0]    sc_credit;
  logic [14:0]   pairs_issued;

  gather_scatter u_gather_scatter (
    .clk             (clk_core),
    .rst             (gather_rst),
    .port_rst        (gather_port_rst),
    .scan_en         (scan_en),
    .arr_req_valid   (arr_req_valid),
    .arr_req_ready   (arr_req_ready),
    .arr_tile_valid  (arr_tile_valid),
    .arr_tile_ready  (arr_tile_ready),
    .arr_tile_data   (arr_tile_data),
    .arr_tile_index  (arr_tile_index),
    .arr_tile_mask   (arr_tile_mask),
    .arr_tile_offset (arr_tile_offset),
    .arr_tile_group  (arr_tile_group),
    .arr_part_valid  (arr_part_valid),
    .arr_part_ready  (arr_part_ready),
    .arr_part_data   (arr_part_data),
    .arr_part_index  (arr_part_index),
    .arr_part_mask   (arr_part_mask),
    .rb_read         (rb_read),
    .rb_address      (rb_address),
    .rb_data         (rb_data),
    .gs_start        (gs_start),
    .gs_words        (run_words),
    .gs_group        (gs_group),
    .gs_done         (gs_done),
    .gs_pairs_issued (pairs_issued),
    .ga_valid        (ga_valid),
    .ga_row          (ga_row),
    .ga_data_valid   (ga_data_valid),
    .ga_data         (ga_data),
    .sc_a_valid      (sc_a_valid),
    .sc_a_row        (sc_a_row),
    .sc_a_data       (sc_a_data),
    .sc_b_valid      (sc_b_valid),
    .sc_b_row        (sc_b_row),
    .sc_b_data       (sc_b_data),
    .sc_credit       (sc_credit)
  );

  // banks, west to east

  gs_bank u_bank0 (
    .clk_core      (clk_core),
    .rst_n         (bank_reset_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8 * 0 + 15 : 8 * 0 + 8]),
    .scan_out      (scan_out[8 * 0 + 15 : 8 * 0 + 8]),
    .sc_a_valid    (sc_a_valid[0]),
    .sc_a_row      (sc_a_row[8 * 0 +: 8]),
    .sc_a_data     (sc_a_data[256 * 0 +: 256]),
    .sc_b_valid    (sc_b_valid[0]),
    .sc_b_row      (sc_b_row[8 * 0 +: 8]),
    .sc_b_data     (sc_b_data[256 * 0 +: 256]),
    .sc_credit     (sc_credit[2 * 0 +: 2]),
    .ga_valid      (ga_valid[0]),
    .ga_row        (ga_row[8 * 0 +: 8]),
    .ga_data_valid (ga_data_valid[0]),
    .ga_data       (ga_data[64 * 0 +: 64]),
    .ld_valid      (ld_valid[0]),
    .ld_row        (ld_row[8 * 0 +: 8]),
    .ld_data       (ld_data[64 * 0 +: 64]),
    .dr_req        (dr_req[0]),
    .dr_row        (dr_row[8 * 0 +: 8]),
    .dr_valid      (dr_valid[0]),
    .dr_data       (dr_data[256 * 0 +: 256]),
    .ctl_clear     (bank_clear),
    .ctl_idle      (bank_idle[0])
  );

  gs_bank u_bank1 (
    .clk_core      (clk_core),
    .rst_n         (bank_reset_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8 * 1 + 15 : 8 * 1 + 8]),
    .scan_out      (scan_out[8 * 1 + 15 : 8 * 1 + 8]),
    .sc_a_valid    (sc_a_valid[1]),
    .sc_a_row      (sc_a_row[8 * 1 +: 8]),
    .sc_a_data     (sc_a_data[256 * 1 +: 256]),
    .sc_b_valid    (sc_b_valid[1]),
    .sc_b_row      (sc_b_row[8 * 1 +: 8]),
    .sc_b_data     (sc_b_data[256 * 1 +: 256]),
    .sc_credit     (sc_credit[2 * 1 +: 2]),
    .ga_valid      (ga_valid[1]),
    .ga_row        (ga_row[8 * 1 +: 8]),
    .ga_data_valid (ga_data_valid[1]),
    .ga_data       (ga_data[64 * 1 +: 64]),
    .ld_valid      (ld_valid[1]),
    .ld_row        (ld_row[8 * 1 +: 8]),
    .ld_data       (ld_data[64 * 1 +: 64]),
    .dr_req        (dr_req[1]),
    .dr_row        (dr_row[8 * 1 +: 8]),
    .dr_valid      (dr_valid[1]),
    .dr_data       (dr_data[256 * 1 +: 256]),
    .ctl_clear     (bank_clear),
    .ctl_idle      (bank_idle[1])
  );

  gs_bank u_bank2 (
    .clk_core      (clk_core),
    .rst_n         (bank_reset_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8 * 2 + 15 : 8 * 2 + 8]),
    .scan_out      (scan_out[8 * 2 + 15 : 8 * 2 + 8]),
    .sc_a_valid    (sc_a_valid[2]),
    .sc_a_row      (sc_a_row[8 * 2 +: 8]),
    .sc_a_data     (sc_a_data[256 * 2 +: 256]),
    .sc_b_valid    (sc_b_valid[2]),
    .sc_b_row      (sc_b_row[8 * 2 +: 8]),
    .sc_b_data     (sc_b_data[256 * 2 +: 256]),
    .sc_credit     (sc_credit[2 * 2 +: 2]),
    .ga_valid      (ga_valid[2]),
    .ga_row        (ga_row[8 * 2 +: 8]),
    .ga_data_valid (ga_data_valid[2]),
    .ga_data       (ga_data[64 * 2 +: 64]),
    .ld_valid      (ld_valid[2]),
    .ld_row        (ld_row[8 * 2 +: 8]),
    .ld_data       (ld_data[64 * 2 +: 64]),
    .dr_req        (dr_req[2]),
    .dr_row        (dr_row[8 * 2 +: 8]),
    .dr_valid      (dr_valid[2]),
    .dr_data       (dr_data[256 * 2 +: 256]),
    .ctl_clear     (bank_clear),
    .ctl_idle      (bank_idle[2])
  );

  gs_bank u_bank3 (
    .clk_core      (clk_core),
    .rst_n         (bank_reset_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8 * 3 + 15 : 8 * 3 + 8]),
    .scan_out      (scan_out[8 * 3 + 15 : 8 * 3 + 8]),
    .sc_a_valid    (sc_a_valid[3]),
    .sc_a_row      (sc_a_row[8 * 3 +: 8]),
    .sc_a_data     (sc_a_data[256 * 3 +: 256]),
    .sc_b_valid    (sc_b_valid[3]),
    .sc_b_row      (sc_b_row[8 * 3 +: 8]),
    .sc_b_data     (sc_b_data[256 * 3 +: 256]),
    .sc_credit     (sc_credit[2 * 3 +: 2]),
    .ga_valid      (ga_valid[3]),
    .ga_row        (ga_row[8 * 3 +: 8]),
    .ga_data_valid (ga_data_valid[3]),
    .ga_data       (ga_data[64 * 3 +: 64]),
    .ld_valid      (ld_valid[3]),
    .ld_row        (ld_row[8 * 3 +: 8]),
    .ld_data       (ld_data[64 * 3 +: 64]),
    .dr_req        (dr_req[3]),
    .dr_row        (dr_row[8 * 3 +: 8]),
    .dr_valid      (dr_valid[3]),
    .dr_data       (dr_data[256 * 3 +: 256]),
    .ctl_clear     (bank_clear),
    .ctl_idle      (bank_idle[3])
  );

  // the top's own chains are stitched at scan insertion
  assign scan_out[7:0] = '0;

endmodule

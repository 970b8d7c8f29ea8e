// Gather-scatter engine testbench

module gs_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import gs_tb_pkg::*;
  import gs_pkg::WCB_ENTRIES;

  localparam real RING_HALF_NS = 2.0;
  localparam int TILE_LATENCY = 6;
  localparam int PARTIAL_LATENCY = 6;
  localparam int MIN_BURSTS = 12;

  // clocks and resets
  real period_ns = 0.889;
  logic clk_core = 0;
  logic clk_ring = 0;
  logic rst_core_n = 1;
  logic rst_ring_n = 1;

  // engine ports
  logic          scan_en = 0;
  logic          scan_mode = 0;
  logic [39:0]   scan_in = '0;
  logic [39:0]   scan_out;
  logic          arr_req_valid;
  logic          arr_req_ready;
  logic          arr_tile_valid;
  logic          arr_tile_ready;
  logic [255:0]  arr_tile_data;
  logic [39:0]   arr_tile_index;
  logic [3:0]    arr_tile_mask;
  logic [4:0]    arr_tile_offset;
  logic [3:0]    arr_tile_group;
  logic          arr_part_valid;
  logic          arr_part_ready;
  logic [1023:0] arr_part_data = '0;
  logic [39:0]   arr_part_index;
  logic [3:0]    arr_part_mask;
  logic          dma_rq_valid;
  logic          dma_rq_ready;
  logic          dma_rq_kind;
  logic [3:0]    dma_rq_group;
  logic          dma_ld_valid;
  logic          dma_ld_ready;
  logic          dma_ld_last;
  logic [255:0]  dma_ld_data;
  logic          dma_dr_start;
  logic          dma_dr_valid;
  logic          dma_dr_ready;
  logic          dma_dr_last;
  logic [255:0]  dma_dr_data;
  logic          ring_in_valid;
  logic [31:0]   ring_in_data;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;

  // model controls
  int          array_mode = ARRAY_STREAM;
  int          tile_ready_percent = 100;
  int          latency_min = 4;
  int          latency_max = 16;
  int          hold_offset [HOLD_BEATS] = '{-1, -1, -1};
  int          hold_voxel [HOLD_BEATS] = '{-1, -1, -1};
  logic        hold_release = 0;
  int          request_ready_percent = 100;
  int          load_valid_percent = 100;
  int          drain_ready_percent = 100;
  int          extra_beats = 0;
  logic        start_early = 1;
  logic        start_now = 0;
  logic        start_pulse = 0;
  int unsigned seed = 1;

  string test_name = "smoke";
  int watchdog_limit = 100000;
  bit expect_quiet = 0;
  int writes_since_reset = 0;

  // clock generators, the ring on an unrelated phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.3;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.37;
    forever #(RING_HALF_NS) clk_ring = ~clk_ring;
  end

  gs_engine dut (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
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
    .dma_rq_valid    (dma_rq_valid),
    .dma_rq_ready    (dma_rq_ready),
    .dma_rq_kind     (dma_rq_kind),
    .dma_rq_group    (dma_rq_group),
    .dma_ld_valid    (dma_ld_valid),
    .dma_ld_ready    (dma_ld_ready),
    .dma_ld_last     (dma_ld_last),
    .dma_ld_data     (dma_ld_data),
    .dma_dr_start    (dma_dr_start),
    .dma_dr_valid    (dma_dr_valid),
    .dma_dr_ready    (dma_dr_ready),
    .dma_dr_last     (dma_dr_last),
    .dma_dr_data     (dma_dr_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  array_model u_array (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .arr_req_valid      (arr_req_valid),
    .arr_req_ready      (arr_req_ready),
    .arr_tile_valid     (arr_tile_valid),
    .arr_tile_ready     (arr_tile_ready),
    .arr_tile_data      (arr_tile_data),
    .arr_tile_index     (arr_tile_index),
    .arr_tile_mask      (arr_tile_mask),
    .arr_tile_offset    (arr_tile_offset),
    .arr_tile_group     (arr_tile_group),
    .arr_part_valid     (arr_part_valid),
    .arr_part_ready     (arr_part_ready),
    .arr_part_data      (arr_part_data),
    .arr_part_index     (arr_part_index),
    .arr_part_mask      (arr_part_mask),
    .mode               (array_mode),
    .tile_ready_percent (tile_ready_percent),
    .latency_min        (latency_min),
    .latency_max        (latency_max),
    .hold_offset        (hold_offset),
    .hold_voxel         (hold_voxel),
    .hold_release       (hold_release),
    .seed               (seed)
  );

  dma_model u_dma (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .dma_rq_valid          (dma_rq_valid),
    .dma_rq_ready          (dma_rq_ready),
    .dma_rq_kind           (dma_rq_kind),
    .dma_rq_group          (dma_rq_group),
    .dma_ld_valid          (dma_ld_valid),
    .dma_ld_ready          (dma_ld_ready),
    .dma_ld_last           (dma_ld_last),
    .dma_ld_data           (dma_ld_data),
    .dma_dr_start          (dma_dr_start),
    .dma_dr_valid          (dma_dr_valid),
    .dma_dr_ready          (dma_dr_ready),
    .dma_dr_last           (dma_dr_last),
    .dma_dr_data           (dma_dr_data),
    .request_ready_percent (request_ready_percent),
    .load_valid_percent    (load_valid_percent),
    .drain_ready_percent   (drain_ready_percent),
    .extra_beats           (extra_beats),
    .start_early           (start_early),
    .start_now             (start_now),
    .start_pulse           (start_pulse),
    .seed                  (seed)
  );

  int reference_command = REFERENCE_BUILD;
  logic reference_request = 0;
  logic reference_done = '0;

  reference u_reference (
    .command (reference_command),
    .request (reference_request),
    .done    (reference_done)
  );

  ring_master u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Verdict
  function automatic void finish_run(string reason);
    if (reason != "")
      report_error(reason);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors, first: %s", test_name, error_count, first_error);
      $display("BENCH FAIL: %s", first_error);
    end
    $finish;
  endfunction

  function automatic void show_progress();
    $display("progress at core cycle %0d: %0d coordinate beats, %0d feature loads, %0d of %0d pairs sent, %0d returned, %0d drains",
             core_cycle, coord_beats, phase_count, pairs_issued, pair_count * group_count, pairs_returned, drains_done);
  endfunction

  // cycle count and progress
  always @(negedge clk_core) begin
    core_cycle++;
    if (core_cycle % 100000 == 0)
      show_progress();
    if (error_count > MAX_ERRORS)
      finish_run("");
  end

  // Stop a run that passes its deadline, with the phase that it stopped in
  initial begin
    logic [15:0] status;
    while (core_cycle < watchdog_limit)
      @(negedge clk_core);
    show_progress();
    u_ring.read_register(REG_STATUS, status);
    finish_run($sformatf("watchdog: %s passed its deadline at core cycle %0d, STATUS %h (phase %0d)", test_name,
                         core_cycle, status, status[7:4]));
  end

  // port rules at the core ports
  int core_reset_edges = 0;
  bit reset_fault_shown = 0;
  bit tile_waiting = 0;
  logic [255:0] tile_data_held = '0;
  logic [39:0] tile_index_held = '0;
  logic [3:0] tile_mask_held = '0;
  logic [4:0] tile_offset_held = '0;
  logic [3:0] tile_group_held = '0;
  bit request_waiting = 0;
  logic request_kind_held = '0;
  logic [3:0] request_group_held = '0;
  bit drain_waiting = 0;
  logic [255:0] drain_data_held = '0;
  logic drain_last_held = '0;
  bit core_started = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 2 && !reset_fault_shown
          && (arr_req_ready !== 1'b0 || arr_part_ready !== 1'b0 || dma_ld_ready !== 1'b0
              || arr_tile_valid !== 1'b0 || dma_rq_valid !== 1'b0 || dma_dr_valid !== 1'b0)) begin
        report_error($sformatf("port active during the core reset: req_ready %b part_ready %b ld_ready %b tile_valid %b rq_valid %b dr_valid %b",
                               arr_req_ready, arr_part_ready, dma_ld_ready, arr_tile_valid, dma_rq_valid, dma_dr_valid));
        reset_fault_shown = 1;
      end
      tile_waiting = 0;
      request_waiting = 0;
      drain_waiting = 0;
      core_started = 1;
    end else begin
      core_reset_edges = 0;
      reset_fault_shown = 0;
      if (core_started && $isunknown({arr_req_ready, arr_part_ready, dma_ld_ready, arr_tile_valid, dma_rq_valid, dma_dr_valid}))
        report_error("a valid or ready output of the engine is unknown");

      // a valid stays high with its data until the transfer
      if (tile_waiting && (arr_tile_valid !== 1'b1 || arr_tile_data !== tile_data_held || arr_tile_index !== tile_index_held
                           || arr_tile_mask !== tile_mask_held || arr_tile_offset !== tile_offset_held
                           || arr_tile_group !== tile_group_held))
        report_error("tile beat changed or withdrawn before arr_tile_ready");
      if (request_waiting && (dma_rq_valid !== 1'b1 || dma_rq_kind !== request_kind_held || dma_rq_group !== request_group_held))
        report_error("load request changed or withdrawn before dma_rq_ready");
      if (drain_waiting && (dma_dr_valid !== 1'b1 || dma_dr_data !== drain_data_held || dma_dr_last !== drain_last_held))
        report_error("drain beat changed or withdrawn before dma_dr_ready");
      tile_waiting = arr_tile_valid === 1'b1 && arr_tile_ready !== 1'b1;
      tile_data_held = arr_tile_data;
      tile_index_held = arr_tile_index;
      tile_mask_held = arr_tile_mask;
      tile_offset_held = arr_tile_offset;
      tile_group_held = arr_tile_group;
      request_waiting = dma_rq_valid === 1'b1 && dma_rq_ready !== 1'b1;
      request_kind_held = dma_rq_kind;
      request_group_held = dma_rq_group;
      drain_waiting = dma_dr_valid === 1'b1 && dma_dr_ready !== 1'b1;
      drain_data_held = dma_dr_data;
      drain_last_held = dma_dr_last;

      // nothing may move while the engine has no tile
      if (expect_quiet && (arr_req_ready || arr_tile_valid || dma_rq_valid || dma_dr_valid))
        report_error($sformatf("engine active without a tile: req_ready %b tile_valid %b rq_valid %b dr_valid %b",
                               arr_req_ready, arr_tile_valid, dma_rq_valid, dma_dr_valid));
    end
  end

  // Waits and resets

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  // Assert the core reset off the clock edge, hold it, release it off the edge
  task automatic pulse_core_reset(input int cycles);
    $display("core reset at core cycle %0d, after %0d ring writes", core_cycle, writes_since_reset);
    #0.21;
    rst_core_n = 0;
    wait_core(cycles);
    #0.17;
    rst_core_n = 1;
    expect_quiet = 1;
  endtask

  // Assert the ring reset, send a word during it that must be dropped, release
  task automatic pulse_ring_reset(input int cycles, input logic [31:0] dropped_word);
    $display("ring reset at core cycle %0d, after %0d ring writes", core_cycle, writes_since_reset);
    @(posedge clk_ring);
    #0.7;
    rst_ring_n = 0;
    void'(u_ring.send(dropped_word, ring_cycle + 2, 1));
    wait_ring(cycles);
    #0.9;
    rst_ring_n = 1;
    writes_since_reset = 0;
  endtask

  // Ring access

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    u_ring.write_register(address, value);
    writes_since_reset++;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    u_ring.read_register(address, value);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [15:0] wanted, input string name);
    logic [15:0] value;
    u_ring.read_register(address, value);
    if (value !== wanted)
      report_error($sformatf("%s reads %h, expected %h", name, value, wanted));
  endtask

  // Send one word in the ring cycle given and wait for its answer
  task automatic ring_word_at(input logic [31:0] word, input int at_cycle, output logic [31:0] answer);
    int id;
    id = u_ring.send(word, at_cycle, 0);
    u_ring.wait_word(id, answer);
  endtask

  // Poll STATUS until it reads the value given. After a core reset the ring still holds
  // the old status for a while, so a single read proves nothing.
  task automatic wait_status(input logic [15:0] wanted, input string what);
    logic [15:0] value;
    int tries;
    tries = 0;
    value = '0;
    while (value != wanted && tries < 200) begin
      read_register(REG_STATUS, value);
      tries++;
    end
    if (value != wanted)
      report_error($sformatf("STATUS %s reads %h, expected %h", what, value, wanted));
  endtask

  task automatic power_on();
    // Assert the resets by an edge before the first clock edge
    // The synchronizers clear asynchronously, as they do in silicon with the
    // pins low while the supply ramps. Held low from time zero, the pins gave
    // a two-state simulator no edge, and the synchronizers kept their random
    // start values up to the first clock edge.
    #0.05;
    rst_core_n = 0;
    rst_ring_n = 0;
    wait_core(10);
    #0.13;
    rst_core_n = 1;
    rst_ring_n = 1;
    wait_core(4);
    wait_status(STATUS_IDLE, "after power-on");
  endtask

  // Tile handling

  task automatic run_reference(input int command);
    reference_command = command;
    reference_request = !reference_request;
    wait (reference_done == reference_request);
  endtask

  // The deadline of a tile allows four cycles for every table read of the specified build
  // and 64 cycles for every pair of every group, so that only a hang or a gross slowdown trips it.
  task automatic prepare_tile(input int voxels, input int groups, input string what);
    int budget;
    voxel_count = voxels;
    group_count = groups;
    run_reference(REFERENCE_BUILD);
    run_reference(REFERENCE_CLEAR);
    tile_armed = 1;
    budget = 4 * build_accesses + 64 * pair_count * group_count + 16 * voxel_count * group_count + 50000;
    watchdog_limit = core_cycle + budget;
    $display("%s: %0d voxels, %0d groups, %0d pairs, %0d runs, %0d duplicates, %0d table reads, deadline in %0d cycles",
             what, voxel_count, group_count, pair_count, run_count, duplicate_count, build_accesses, budget);
  endtask

  task automatic configure(input int voxels_written, input int groups_written);
    write_register(REG_VOXELS, 16'(voxels_written));
    write_register(REG_GROUPS, 16'(groups_written));
  endtask

  task automatic start_tile();
    expect_quiet = 0;
    write_register(REG_CTRL, 16'h0001);
  endtask

  task automatic wait_drain(input int count);
    while (drains_done < count && !drain_overdue)
      @(posedge clk_core);
    // Stay here after the verdict, because $finish lets this process run on to its next wait
    if (drain_overdue) begin
      finish_run("");
      forever wait_core(1);
    end
  endtask

  // Every pair of every group sent once and returned
  task automatic check_tile_record();
    run_reference(REFERENCE_CHECK);
    if (pairs_issued != pair_count * group_count)
      report_error($sformatf("%0d pairs sent, expected %0d", pairs_issued, pair_count * group_count));
    if (pairs_returned != pairs_issued)
      report_error($sformatf("%0d pairs returned, %0d sent", pairs_returned, pairs_issued));
    $display("tile record: %0d tiles, %0d pairs sent and returned", tiles_issued, pairs_issued);
  endtask

  task automatic check_done_registers(input int tiles);
    wait_ring(64);
    check_register(REG_STATUS, STATUS_DONE, "STATUS");
    check_register(REG_RUNS, 16'(run_count), "RUNS");
    check_register(REG_PAIRS, 16'(pair_count), "PAIRS");
    check_register(REG_TILES, 16'(tiles), "TILES");
  endtask

  task automatic run_tile(input int voxels, input int groups, input string what, input int tiles_after);
    prepare_tile(voxels, groups, what);
    configure(voxels, groups);
    start_tile();
    wait_drain(drains_done + 1);
    check_tile_record();
    check_done_registers(tiles_after);
  endtask

  // No tile may start or move once the last one is checked
  task automatic check_settled();
    wait_core(200);
    if (dma_rq_valid || arr_tile_valid || dma_dr_valid)
      report_error($sformatf("engine still active: rq_valid %b tile_valid %b dr_valid %b",
                             dma_rq_valid, arr_tile_valid, dma_dr_valid));
  endtask

  // Tile shapes

  function automatic void place(input int i, input int x, input int y, input int z);
    coord_word[i] = coordinate(x, y, z);
  endfunction

  // Voxels first.. of a box in raster order, their indices shuffled when mix is not zero
  function automatic void place_box(input int first, input int count, input int x0, input int y0, input int z0,
                                    input int sx, input int sy, input int unsigned mix);
    int order [MAX_VOXELS];
    int other;
    int swap;
    int position;
    int unsigned state;
    state = mix;
    for (int n = 0; n < count; n++)
      order[n] = n;
    if (mix != 0)
      for (int n = count - 1; n > 0; n--) begin
        state = random_step(state);
        other = int'(state % unsigned'(n + 1));
        swap = order[n];
        order[n] = order[other];
        order[other] = swap;
      end
    for (int n = 0; n < count; n++) begin
      position = order[n];
      place(first + n, x0 + position % sx, y0 + (position / sx) % sy, z0 + position / (sx * sy));
    end
  endfunction

  // Voxels at random places in a box, repeats allowed
  function automatic void place_cloud(input int first, input int count, input int x0, input int y0, input int z0,
                                      input int sx, input int sy, input int sz, input int unsigned mix);
    int unsigned state;
    state = mix;
    for (int n = 0; n < count; n++) begin
      state = random_step(state);
      place(first + n, x0 + int'(state % unsigned'(sx)), y0 + int'((state >> 8) % unsigned'(sy)),
            z0 + int'((state >> 16) % unsigned'(sz)));
    end
  endfunction

  // Runs

  task automatic test_smoke();
    check_register(REG_STATUS, STATUS_IDLE, "STATUS after reset");
    check_register(REG_RUNS, 16'h0000, "RUNS after reset");
    check_register(REG_PAIRS, 16'h0000, "PAIRS after reset");
    check_register(REG_TILES, 16'h0000, "TILES after reset");
    place_box(0, 16, 100, 200, 300, 3, 3, 0);
    run_tile(16, 1, "smoke tile", 1);
  endtask

  logic [31:0]  file_coords [MAX_VOXELS];
  logic [255:0] file_expected [MAX_VOXELS];

  task automatic test_workload();
    int voxels;
    int pairs;
    int cycles;
    int build;
    real rate;

    for (int i = 0; i < MAX_VOXELS; i++) begin
      file_coords[i] = '1;
      file_expected[i] = 'x;
    end
    $readmemh("tests/cases/workload_coords.hex", file_coords);
    $readmemh("tests/cases/workload_expected.hex", file_expected);
    voxels = 0;
    while (voxels < MAX_VOXELS && file_coords[voxels] !== 32'hffffffff) begin
      coord_word[voxels] = file_coords[voxels];
      voxels++;
    end
    if (voxels == 0) begin
      finish_run("no voxels read from tests/cases/workload_coords.hex");
      return;
    end

    // the bench's reference and the generator's must agree
    voxel_count = voxels;
    group_count = 2;
    run_reference(REFERENCE_BUILD);
    for (int i = 0; i < voxels; i++)
      if (file_expected[i] !== expected_row[i])
        report_error($sformatf("workload_expected.hex row %0d is %h, the bench's reference %h", i,
                               file_expected[i], expected_row[i]));

    run_tile(voxels, 2, "workload tile", 1);

    // gather-scatter phases, from the first tile request to the last partial beat
    pairs = 0;
    cycles = 0;
    for (int p = 0; p < phase_count; p++) begin
      pairs += phase_pairs[p];
      cycles += phase_last_partial[p] - phase_first_request[p] + 1;
      $display("phase %0d (group %0d): %0d pairs in %0d cycles", p, load_group[p], phase_pairs[p],
               phase_last_partial[p] - phase_first_request[p] + 1);
    end

    // build: after the coordinate load, and before the first load of each later run
    build = load_request_edge[0] - coord_end_edge;
    for (int p = 1; p < phase_count; p++)
      if (load_group[p] == 0)
        build += load_request_edge[p] - phase_last_partial[p-1];

    rate = cycles > 0 ? real'(pairs) / real'(cycles) : 0.0;
    $display("FIGURE pairs_per_cycle %0.3f", rate);
    $display("FIGURE build_cycles %0d", build);
    $display("FIGURE load_cycles %0d", load_cycles);
    $display("FIGURE cycles %0d", drain_last_edge - coord_request_edge + 1);
    if (pairs != pair_count * group_count)
      report_error($sformatf("phases scattered %0d pairs, expected %0d", pairs, pair_count * group_count));
  endtask

  // Voxels for the latency run: voxel 3 and 0, 7 and 1, 11 and 8 are neighbours, the rest alone
  function automatic void place_latency_tile();
    place(0, 11, 10, 10);
    place(1, 21, 10, 10);
    place(2, 40, 40, 40);
    place(3, 10, 10, 10);
    place(4, 50, 50, 50);
    place(5, 60, 60, 60);
    place(6, 70, 70, 70);
    place(7, 20, 10, 10);
    place(8, 30, 11, 10);
    place(9, 80, 80, 80);
    place(10, 90, 90, 90);
    place(11, 30, 10, 10);
  endfunction

  // Voxels 0 and 4 of bank 0 with a neighbour each along +x (voxels 1 and 6) and +y (voxels 2
  // and 7), the rest copies of voxel 0. Offsets 14 and 16 each give one tile with both of
  // them, the other tiles hold at most one partial for bank 0.
  function automatic void place_merge_tile();
    for (int i = 0; i < 8; i++)
      place(i, 0, 0, 0);
    place(1, 1, 0, 0);
    place(2, 0, 1, 0);
    place(4, 10, 0, 0);
    place(6, 11, 0, 0);
    place(7, 10, 1, 0);
  endfunction

  int drain_delay [MAX_VOXELS];

  // Run a tile whose partials are all written long before dma_dr_start is given, and keep the
  // distance from the sampled start to each drain row
  task automatic calibrate_drain(input int voxels, input int tiles_after, input string what);
    array_mode = ARRAY_LIGHT;
    start_early = 0;
    start_now = 0;
    prepare_tile(voxels, 1, what);
    start_tile();
    while (pairs_returned != pair_count)
      @(posedge clk_core);
    wait_core(64);
    start_now = 1;
    wait_drain(tiles_after);
    start_now = 0;
    check_tile_record();
    check_done_registers(tiles_after);
    for (int r = 0; r < voxels; r++)
      drain_delay[r] = drain_row_edge[r] - drain_start_edge;
    $display("drain start sampled at %0d, row 0 at %0d, row %0d at %0d", drain_start_edge, drain_row_edge[0],
             voxels - 1, drain_row_edge[voxels - 1]);
  endtask

  function automatic int held_rows(input int h);
    return hold_offset[h] < 0 ? 0 : int'(hold_mask[h][0]) + int'(hold_mask[h][1]) + int'(hold_mask[h][2])
                                    + int'(hold_mask[h][3]);
  endfunction

  // Run a tile whose beats named in hold_offset and hold_voxel are held back and returned last,
  // back to back in that order. The write edge of the last partial follows from the drain beat
  // of row. Give its distance from the last held beat.
  task automatic held_beat_latency(input int row, input int tiles_after, input string what, output int latency);
    int write_edge;
    int last;
    bit waiting;
    array_mode = ARRAY_HOLD;
    last = 0;
    for (int h = 0; h < HOLD_BEATS; h++)
      if (hold_offset[h] >= 0)
        last = h;
    hold_release = 0;
    start_early = 1;
    prepare_tile(voxel_count, 1, what);
    start_tile();
    waiting = 1;
    while (waiting && drains_done < tiles_after) begin
      @(posedge clk_core);
      waiting = pairs_returned + held_rows(0) + held_rows(1) + held_rows(2) != pair_count;
      for (int h = 0; h <= last; h++)
        if (hold_mask[h] == 0)
          waiting = 1;
    end
    for (int h = 0; h <= last; h++)
      if (hold_mask[h] == 0)
        report_error($sformatf("no tile of offset %0d came to hold back", hold_offset[h]));
    wait_core(64);
    hold_release = 1;
    wait_drain(drains_done + 1);
    hold_release = 0;
    check_tile_record();
    check_done_registers(tiles_after);
    for (int h = 1; h <= last; h++)
      if (hold_edge[h] != hold_edge[h-1] + 1)
        report_error($sformatf("held beats accepted at %0d and %0d, not one edge apart", hold_edge[h-1], hold_edge[h]));
    write_edge = drain_row_edge[row] - drain_delay[row] - 1;
    latency = write_edge - hold_edge[last];
    $display("%s: drain start sampled at %0d, last beat mask %b indices %0d %0d accepted at %0d, drain row %0d at %0d, write at %0d, latency %0d",
             what, drain_start_edge, hold_mask[last], hold_index[last][9:0], hold_index[last][19:10], hold_edge[last], row,
             drain_row_edge[row], write_edge, latency);
    for (int h = 0; h < HOLD_BEATS; h++) begin
      hold_offset[h] = -1;
      hold_voxel[h] = -1;
    end
  endtask

  task automatic check_latency(input int value, input int wanted, input string what);
    if (value != wanted)
      report_error($sformatf("partial latency %0d for %s, specified %0d", value, what, wanted));
  endtask

  task automatic check_alone(input int h, input int voxel);
    int rows;
    rows = 0;
    for (int j = 0; j < 4; j++)
      if (hold_mask[h][j] && hold_index[h][10*j +: 2] == 2'd0)
        rows += hold_index[h][10*j +: 10] == 10'(voxel) ? 1 : 2;
    if (rows != 1)
      report_error($sformatf("held beat %0d has mask %b indices %h, expected voxel %0d as its only bank-0 row", h,
                             hold_mask[h], hold_index[h], voxel));
  endtask

  task automatic check_held(input int h, input logic [3:0] mask, input int lower, input int upper, input string what);
    if (hold_mask[h] != mask || hold_index[h][9:0] != 10'(lower) || (mask[1] && hold_index[h][19:10] != 10'(upper)))
      report_error($sformatf("held beat %0d has mask %b indices %0d %0d, expected %s", h, hold_mask[h],
                             hold_index[h][9:0], hold_index[h][19:10], what));
  endtask

  task automatic test_latency();
    int single;
    int second;
    int single_near;
    int second_near;
    int leaving;
    int behind;
    int voxel_r;
    int voxel_x;
    int tiles;

    // Give dma_dr_start for one cycle only. The held-beat tiles then give it in the
    // coordinate load, so their drains begin only if the engine remembers it.
    start_pulse = 1;
    place_latency_tile();
    configure(12, 1);

    // idle banks: the drain delay from dma_dr_start, and the tile latency
    calibrate_drain(12, 1, "latency tile with a late drain start");
    if (tile_latency_count == 0)
      report_error("no tile latency measured");
    else if (tile_latency_min != TILE_LATENCY || tile_latency_max != TILE_LATENCY)
      report_error($sformatf("tile latency %0d to %0d cycles, specified %0d", tile_latency_min, tile_latency_max,
                             TILE_LATENCY));

    // one partial for bank 3, then two partials for bank 3 in one beat
    hold_offset[0] = 16;
    held_beat_latency(11, 2, "latency tile, one partial for bank 3", single);
    check_held(0, 4'b0001, 11, 0, "one row for voxel 11");
    hold_offset[0] = 14;
    held_beat_latency(7, 3, "latency tile, two partials for bank 3", second);
    check_held(0, 4'b0011, 3, 7, "rows for voxels 3 and 7");

    // one partial for bank 0, alone in the last beat
    hold_offset[0] = 10;
    held_beat_latency(8, 4, "latency tile, one partial for bank 0", single_near);
    check_held(0, 4'b0001, 8, 0, "one row for voxel 8");

    // The beats of offsets 14 and 16 carry X and R for bank 0, R on the higher row, since the
    // stream follows the hash slots of the outputs.
    place_merge_tile();
    configure(8, 1);
    calibrate_drain(8, 5, "merge tile with a late drain start");
    voxel_r = home_slot(coord_word[4]) > home_slot(coord_word[0]) ? 4 : 0;
    voxel_x = 4 - voxel_r;
    hold_offset[0] = 14;
    held_beat_latency(voxel_r, 6, "merge tile, two partials for bank 0", second_near);
    check_held(0, 4'b0011, voxel_x, voxel_r, "rows for voxels X and R");

    // R's entry is chosen to drain in the cycle that R arrives again alone. The new partial
    // takes an entry of its own, drained one cycle later, so its write comes one edge after
    // that of the second partial of a beat.
    hold_offset = '{14, 13, -1};
    hold_voxel = '{-1, voxel_r, -1};
    held_beat_latency(voxel_r, 7, "merge tile, R again as its entry leaves", leaving);
    check_alone(1, voxel_r);

    // X and R, then X and R again, then R alone. The second R waits in an entry behind the
    // head, and the last R merges into it, so the write of that entry is the last, 7 edges
    // after the last beat. Each such tile takes three entries of bank 0, so eight tiles in a
    // row find R's entry at each place in the buffer once.
    tiles = 7;
    for (int n = 0; n < WCB_ENTRIES; n++) begin
      tiles++;
      hold_offset = '{14, 16, 13};
      hold_voxel = '{-1, -1, voxel_r};
      held_beat_latency(voxel_r, tiles, "merge tile, R merged behind the head", behind);
      check_held(1, 4'b0011, voxel_x, voxel_r, "rows for voxels X and R");
      check_alone(2, voxel_r);
      check_latency(behind, PARTIAL_LATENCY + 1, "a partial merged into an entry behind the head");
    end

    $display("tile latency %0d cycles over %0d tiles (specified %0d); partial latency %0d and %0d in bank 3, %0d and %0d in bank 0 (specified 6 and 7), %0d against a leaving entry and %0d merged behind the head (7)",
             tile_latency_max, tile_latency_count, TILE_LATENCY, single, second, single_near, second_near, leaving, behind);
    $display("FIGURE tile_latency_cycles %0d", tile_latency_max);
    $display("FIGURE partial_latency_cycles %0d", max_of(max_of(single, second), max_of(single_near, second_near)));
    check_latency(single, PARTIAL_LATENCY, "one partial for bank 3");
    check_latency(second, PARTIAL_LATENCY + 1, "the second partial for bank 3 in one beat");
    check_latency(single_near, PARTIAL_LATENCY, "one partial for bank 0");
    check_latency(second_near, PARTIAL_LATENCY + 1, "the second partial for bank 0 in one beat");
    check_latency(leaving, PARTIAL_LATENCY + 1, "a partial whose row leaves the buffer as it arrives");
  endtask

  function automatic int max_of(input int a, input int b);
    return a > b ? a : b;
  endfunction

  task automatic test_conflict();
    // a 3x3x3 cube in input bank 0, every other voxel alone
    for (int m = 0; m < 27; m++)
      place(4 * m, 30 + m % 3, 40 + (m / 3) % 3, 50 + m / 9);
    for (int n = 0; n < 81; n++)
      place(4 * (n / 3) + n % 3 + 1, 200 + 3 * (n % 10), 200 + 3 * ((n / 10) % 10), 200 + 3 * (n / 100));
    run_tile(108, 2, "conflict tile", 1);
    $display("stream: %0d places where four pairs of one offset share an input bank, %0d batch boundaries",
             stream_same_bank_windows, stream_boundaries);
    if (stream_same_bank_windows < 100 || stream_boundaries < 20)
      report_error("conflict tile does not give the conflicts it was made for");
  endtask

  // A 3x3x3 cube whose only bank-0 voxels are the centre (voxel 0) and the two faces along x
  // (voxels 4 and 8), so that many tiles carry two partials for bank 0. The other bank-0
  // indices copy the centre.
  function automatic void place_burst_tile(input int bank);
    int index;
    int position;
    index = bank == 0 ? 1 : 0;
    for (int p = 0; p < 27; p++) begin
      case (p)
        13: position = bank;
        14: position = bank + 4;
        12: position = bank + 8;
        default: begin
          position = index;
          index += (index + 1) % 4 == bank ? 2 : 1;
        end
      endcase
      place(position, 80 + p % 3, 90 + (p / 3) % 3, 100 + p / 9);
    end
    for (int i = bank + 12; i < 32; i += 4)
      place(i, 81, 91, 101);
  endfunction

  task automatic test_same_row();
    array_mode = ARRAY_SPACED;
    weight_scale = WIDE_WEIGHT_SCALE;
    place_box(0, 27, 80, 90, 100, 3, 3, 32'h5eed0005);
    run_tile(27, 2, "same-row tile with wide weights", 1);
    weight_scale = 1;
    for (int d = 1; d <= 5; d++) begin
      $display("partials to one row %0d cycles apart: %0d", d, row_distance_count[d]);
      if (row_distance_count[d] < 3)
        report_error($sformatf("partials to one row %0d cycles apart seen only %0d times", d, row_distance_count[d]));
    end

    // bursts of four beats into an idle bank 0, then into bank 2 with wide weights
    array_mode = ARRAY_BURST;
    for (int tile = 0; tile < 2; tile++) begin
      burst_bank = 2 * tile;
      weight_scale = tile == 0 ? 1 : WIDE_WEIGHT_SCALE;
      bursts_sent = 0;
      same_index_beats = 0;
      place_burst_tile(burst_bank);
      run_tile(32, 4, $sformatf("bank-%0d burst tile", burst_bank), tile + 2);
      $display("bursts of four beats with two bank-%0d rows: %0d, beats with one voxel on both bank-%0d rows: %0d",
               burst_bank, bursts_sent, burst_bank, same_index_beats);
      if (bursts_sent < MIN_BURSTS || same_index_beats < MIN_BURSTS / 2)
        report_error($sformatf("bank-%0d burst tile gave only %0d bursts and %0d same-index beats", burst_bank,
                               bursts_sent, same_index_beats));
    end
    weight_scale = 1;
  endtask

  task automatic test_lone();
    // four clusters, cluster b in bank b
    array_mode = ARRAY_LIGHT;
    for (int b = 0; b < 4; b++)
      for (int m = 0; m < 18; m++)
        place(4 * m + b, 50 + 20 * b + m % 2, 60 + (m / 2) % 3, 70 + m / 6);
    run_tile(72, 1, "lone tile", 1);
    if (tiles_issued < 150)
      report_error($sformatf("lone stream gave only %0d tiles", tiles_issued));
  endtask

  task automatic test_backpressure();
    tile_ready_percent = 40;
    drain_ready_percent = 40;
    request_ready_percent = 50;
    load_valid_percent = 70;
    place_cloud(0, 160, 140, 150, 160, 8, 8, 6, 32'h5eed0007);
    run_tile(160, 2, "back-pressure tile", 1);
  endtask

  task automatic test_overflow();
    place_box(0, 315, 200, 300, 100, 5, 7, 32'h5eed0008);
    run_tile(315, 2, "overflow tile", 1);
    if (run_count != 2 || pair_count <= 6144)
      report_error($sformatf("overflow tile has %0d pairs in %0d runs", pair_count, run_count));
  endtask

  // STATUS phases move forward through a tile (a poll may skip some)
  function automatic int phase_rank(logic [15:0] status);
    case (status[7:4])
      4'd0: return status[1] ? 7 : 0;
      4'd1: return 1;
      4'd2: return 2;
      4'd3: return 3;
      4'd4, 4'd5, 4'd6: return 4;
      4'd7: return 5;
      4'd8: return 6;
      default: return -1;
    endcase
  endfunction

  bit polling = 0;
  logic [15:0] polled [$];

  task automatic poll_status();
    logic [15:0] value;
    while (polling) begin
      read_register(REG_STATUS, value);
      polled.push_back(value);
    end
  endtask

  task automatic check_polled_status(input int tiles);
    int rank;
    int last_rank;
    int starts;
    logic [15:0] value;
    last_rank = 0;
    starts = 0;
    for (int n = 0; n < polled.size(); n++) begin
      value = polled[n];
      rank = phase_rank(value);
      if (rank < 0 || value[15:9] != 0 || value[3:2] != 0 || !value[8]) begin
        report_error($sformatf("STATUS poll %0d reads %h", n, value));
        continue;
      end
      if (value[0] != (value[7:4] != 0))
        report_error($sformatf("STATUS poll %0d reads %h: busy does not match the phase", n, value));
      if (value[1] && value[7:4] != 0)
        report_error($sformatf("STATUS poll %0d reads %h: done during a tile", n, value));
      // phases 1 to 3 after a later phase belong to the next tile
      if (rank >= 1 && rank <= 3 && (last_rank == 0 || last_rank >= 4))
        starts++;
      else if (rank < last_rank)
        report_error($sformatf("STATUS poll %0d reads %h after %h", n, value, polled[n-1]));
      last_rank = rank;
    end
    if (starts != tiles)
      report_error($sformatf("STATUS polls show %0d tile starts, expected %0d", starts, tiles));
    for (int n = polled.size() > 20 ? polled.size() - 20 : 0; n < polled.size(); n++)
      if (polled[n] != STATUS_DONE)
        report_error($sformatf("STATUS poll %0d of %0d reads %h after the last tile", n, polled.size(), polled[n]));
    $display("STATUS polled %0d times, %0d tile starts seen", polled.size(), starts);
  endtask

  task automatic test_ring();
    logic [31:0] answer;
    int ids [8];
    logic [31:0] words [8];

    // defaults
    check_register(REG_CTRL, 16'h0000, "CTRL");
    check_register(REG_VOXELS, 16'h0400, "VOXELS default");
    check_register(REG_GROUPS, 16'h0001, "GROUPS default");
    check_register(REG_STATUS, STATUS_IDLE, "STATUS default");
    check_register(REG_RUNS, 16'h0000, "RUNS default");
    check_register(REG_PAIRS, 16'h0000, "PAIRS default");
    check_register(REG_TILES, 16'h0000, "TILES default");
    check_register(8'h03, 16'h0000, "unknown address 0x03");
    check_register(8'h14, 16'h0000, "unknown address 0x14");
    check_register(8'hff, 16'h0000, "unknown address 0xff");

    // write and read back
    write_register(REG_VOXELS, 16'h0155);
    check_register(REG_VOXELS, 16'h0155, "VOXELS");
    write_register(REG_GROUPS, 16'h0005);
    check_register(REG_GROUPS, 16'h0005, "GROUPS");
    write_register(REG_STATUS, 16'hffff);
    write_register(8'h20, 16'h1234);
    wait_ring(32);
    check_register(REG_STATUS, STATUS_IDLE, "STATUS after a write");
    check_register(8'h20, 16'h0000, "unknown address 0x20 after a write");

    // words for later nodes and answers pass with the hop counted down or unchanged
    ring_word_at({RING_WRITE, 6'd3, REG_VOXELS, 16'h03ff}, 0, answer);
    ring_word_at({RING_READ, 6'd1, REG_GROUPS, 16'h0000}, 0, answer);
    ring_word_at({RING_RESPONSE, 6'd5, REG_VOXELS, 16'habcd}, 0, answer);
    ring_word_at({RING_ACK, 6'd0, REG_GROUPS, 16'h5a5a}, 0, answer);
    check_register(REG_VOXELS, 16'h0155, "VOXELS after a passing write");

    // eight words back to back
    for (int n = 0; n < 8; n++)
      ids[n] = u_ring.send({RING_READ, 6'd0, n % 2 ? REG_GROUPS : REG_VOXELS, 16'h0000}, 0, 0);
    for (int n = 0; n < 8; n++) begin
      u_ring.wait_word(ids[n], words[n]);
      if (words[n][15:0] != (n % 2 ? 16'h0005 : 16'h0155))
        report_error($sformatf("back-to-back read %0d answered %h", n, words[n]));
    end

    // a one-voxel tile from zero settings, with starts held during it
    place(0, 7, 8, 9);
    place(1, 8, 8, 9);
    prepare_tile(1, 1, "ring tile with VOXELS and GROUPS written as 0");
    configure(0, 0);
    polling = 1;
    fork
      poll_status();
    join_none
    start_tile();
    while (coord_end_edge < 0)
      @(posedge clk_core);
    write_register(REG_CTRL, 16'h0001);
    write_register(REG_VOXELS, 16'h0002);
    write_register(REG_CTRL, 16'h0001);

    // a lone GROUPS write once those transfers are through, which must send one of its own
    wait_ring(32);
    write_register(REG_GROUPS, 16'h0002);
    if (drains_done != 0)
      report_error("the first ring tile ended before the GROUPS write was acknowledged");
    wait_drain(1);
    check_tile_record();
    prepare_tile(2, 2, "held start with VOXELS 2 and GROUPS 2");
    wait_drain(2);
    check_tile_record();
    wait_ring(300);
    polling = 0;
    wait_ring(8);
    check_polled_status(2);
    check_done_registers(2);
    wait_core(3000);
    check_register(REG_STATUS, STATUS_DONE, "STATUS long after the last tile");
    check_register(REG_TILES, 16'h0002, "TILES long after the last tile");
  endtask

  task automatic test_reset_core();
    logic [31:0] answer;
    int seen;
    place_cloud(0, 48, 120, 130, 140, 5, 5, 4, 32'h5eed000a);

    // reset in the coordinate load, after an odd number of writes
    prepare_tile(48, 2, "core reset tile 1");
    configure(48, 2);
    start_tile();
    while (coord_beats < 2)
      @(posedge clk_core);
    pulse_core_reset(12);
    ring_word_at({RING_WRITE, 6'd0, REG_VOXELS, 16'd40}, 0, answer);
    writes_since_reset++;
    wait_status(STATUS_IDLE, "after the core reset");
    check_register(REG_TILES, 16'h0000, "TILES after the core reset");

    // reset in the gather-scatter phase, after an even number of writes
    write_register(REG_GROUPS, 16'd2);
    prepare_tile(40, 2, "core reset tile 2");
    start_tile();
    while (pairs_issued < pair_count / 2)
      @(posedge clk_core);

    // reset while bank 0 holds partials in its pipeline
    seen = bank0_beats;
    while (bank0_beats == seen)
      @(posedge clk_core);
    wait_core(2);
    pulse_core_reset(12);
    ring_word_at({RING_WRITE, 6'd0, REG_VOXELS, 16'd32}, 0, answer);
    writes_since_reset++;
    wait_status(STATUS_IDLE, "after the second core reset");
    check_register(REG_TILES, 16'h0000, "TILES after the second core reset");

    // a whole tile from the ring registers as they stand
    prepare_tile(32, 2, "core reset tile 3");
    start_tile();
    wait_drain(drains_done + 1);
    check_tile_record();
    check_done_registers(1);
  endtask

  task automatic test_reset_ring();
    logic [31:0] answer;
    place_cloud(0, 96, 60, 70, 80, 6, 6, 5, 32'h5eed000b);

    // reset in the gather-scatter phase, after an odd number of writes
    prepare_tile(96, 2, "ring reset tile 1");
    configure(96, 2);
    start_tile();
    while (pairs_issued < pair_count / 3)
      @(posedge clk_core);
    pulse_ring_reset(5, {RING_WRITE, 6'd0, REG_VOXELS, 16'd5});
    ring_word_at({RING_READ, 6'd0, REG_VOXELS, 16'h0000}, ring_cycle + 2, answer);
    if (answer[15:0] != 16'h0400)
      report_error($sformatf("VOXELS reads %h in the first ring cycle after the reset, expected 0400", answer[15:0]));
    check_register(REG_GROUPS, 16'h0001, "GROUPS after the ring reset");
    wait_drain(1);
    check_tile_record();
    check_done_registers(1);

    // the next tile takes the default GROUPS; reset after an even number of writes, and a
    // start in the first ring cycle after it, held until this tile ends
    start_early = 0;
    prepare_tile(24, 1, "ring reset tile 2");
    write_register(REG_VOXELS, 16'd24);
    start_tile();
    while (pairs_issued < pair_count / 3)
      @(posedge clk_core);
    pulse_ring_reset(5, {RING_WRITE, 6'd0, REG_GROUPS, 16'd7});
    ring_word_at({RING_WRITE, 6'd0, REG_CTRL, 16'h0001}, ring_cycle + 2, answer);
    write_register(REG_VOXELS, 16'd8);
    write_register(REG_GROUPS, 16'd3);
    wait_ring(64);
    start_now = 1;
    wait_drain(2);
    start_now = 0;
    start_early = 1;
    check_tile_record();

    // the held start runs with the registers written after the reset
    prepare_tile(8, 3, "ring reset tile 3, started in the first ring cycle");
    wait_drain(3);
    check_tile_record();
    check_done_registers(3);
    check_register(REG_VOXELS, 16'h0008, "VOXELS written after the second ring reset");
    check_register(REG_GROUPS, 16'h0003, "GROUPS written after the second ring reset");
  endtask

  // Ring reset against the configuration capture
  // The ring reset falls this long before a core edge. The skewed build delays the reset branch
  // of the capture flag by twice as much, so the fall reaches the capture enables before the
  // edge and the flag after it.
  localparam real SKEW_LEAD_NS = 0.05;
  localparam int SKEW_RING_CYCLES = 4;

  bit skew_watch = 0;
  int skew_request_cycle = -1;
  logic skew_request_kind = 0;

  always @(posedge clk_core)
    if (skew_watch && dma_rq_valid === 1'b1 && skew_request_cycle < 0) begin
      skew_request_cycle = core_cycle;
      skew_request_kind = dma_rq_kind;
    end

  task automatic test_reset_skew();
    realtime first_edge;
    realtime core_period;
    realtime ring_period;
    realtime write_edge;
    realtime drop_time;
    real phase;
    int window;
    int attempts;
    int attempt;
    int tiles;
    int drop_cycle;
    int start_cycle;
    int request_delay;
    logic [15:0] status;
    logic [15:0] tile_count;
    string line;
    string outcome;

    // Measure the core period as simulated
    @(posedge clk_core);
    first_edge = $realtime;
    repeat (100)
      @(posedge clk_core);
    core_period = ($realtime - first_edge) / 100.0;
    ring_period = 2.0 * RING_HALF_NS;

    // Try every core edge of the few ring cycles in which the capture can follow the write, once
    // with the write in each half of a core period, because the capture edge moves by one when the
    // phase crosses a synchronizer edge.
    window = int'($ceil(SKEW_RING_CYCLES * ring_period / core_period));
    attempts = 2 * window;
    $display("reset_skew: core period %0.3f ns, %0d core edges after each write, %0d attempts, reset %0.0f ps before the edge",
             core_period, window, attempts, 1000.0 * SKEW_LEAD_NS);

    place_box(0, 8, 20, 30, 40, 2, 2, 0);
    tiles = 0;
    attempt = 0;
    for (int half = 0; half < 2; half++)
      for (int target = 1; target <= window; target++) begin
        attempt++;

        // Run a started tile to its end, so the core holds a START transfer
        tiles++;
        prepare_tile(8, 1, $sformatf("reset_skew start tile %0d", attempt));
        configure(8, 1);
        start_tile();
        start_cycle = core_cycle;
        wait_drain(drains_done + 1);
        check_tile_record();
        check_done_registers(tiles);
        request_delay = coord_request_edge - start_cycle;
        skew_request_cycle = -1;
        skew_watch = 1;

        // Pick a ring edge whose write is sampled in the wanted half of a core period
        do begin
          @(posedge clk_ring);
          #0.5;
          write_edge = $realtime - 0.5 + 2.0 * ring_period;
          phase = first_edge + ($floor((write_edge - first_edge) / core_period) + 1.0) * core_period - write_edge;
        end while ((phase < core_period / 2.0) != (half == 0));

        // Write VOXELS and wait for the edge that samples it
        void'(u_ring.send({RING_WRITE, 6'd0, REG_VOXELS, 16'd8}, 0, 0));
        @(posedge clk_ring iff (ring_in_valid === 1'b1 && ring_in_data[23:16] == REG_VOXELS));
        if ($realtime != write_edge)
          report_error($sformatf("VOXELS write sampled at %0.3f ns, expected %0.3f ns", $realtime, write_edge));

        // Drop the ring reset just before the chosen core edge, hold it and release it
        drop_time = write_edge + phase + (target - 1) * core_period - SKEW_LEAD_NS;
        if (drop_time > $realtime)
          #(drop_time - $realtime);
        rst_ring_n = 0;
        drop_cycle = core_cycle;
        wait_ring(3);
        #0.9;
        rst_ring_n = 1;
        writes_since_reset = 0;

        // Check that no tile started, once the ring node has resent its defaults and a tile
        // started by the capture would have sent its coordinate request
        wait_ring(64);
        while (core_cycle < drop_cycle + request_delay + 64)
          @(posedge clk_core);
        read_register(REG_STATUS, status);
        read_register(REG_TILES, tile_count);
        skew_watch = 0;
        outcome = "";
        if (skew_request_cycle >= 0)
          outcome = $sformatf("load request of kind %0d at core cycle %0d, ", skew_request_kind, skew_request_cycle);
        if (status != STATUS_DONE)
          outcome = {outcome, $sformatf("STATUS %h, expected %h, ", status, STATUS_DONE)};
        if (tile_count != 16'(tiles))
          outcome = {outcome, $sformatf("TILES %0d, expected %0d, ", tile_count, tiles)};
        line = $sformatf("reset_skew attempt %0d of %0d: write at %0.3f ns, core edge %0.3f ns later, ring reset at core cycle %0d, %0.0f ps before core edge %0d after the write",
                         attempt, attempts, write_edge, phase, drop_cycle, 1000.0 * SKEW_LEAD_NS, target);
        if (outcome == "") begin
          $display("%s: no start, STATUS %h, TILES %0d", line, status, tile_count);
        end else begin
          report_error({line, ": ", outcome.substr(0, outcome.len() - 3)});

          // Reset the core to clear the started tile, since the next attempt needs an idle engine
          pulse_core_reset(12);
          wait_status(STATUS_IDLE, "after the core reset that clears the started tile");
          tiles = 0;
        end
      end
  endtask

  task automatic test_faces();
    // pairs across a face would wrap from 511 to 0
    place(0, 0, 100, 100);
    place(1, 1, 100, 100);
    place(2, 511, 100, 100);
    place(3, 510, 100, 100);
    place(4, 150, 0, 200);
    place(5, 150, 1, 200);
    place(6, 150, 511, 200);
    place(7, 150, 510, 200);
    place(8, 300, 300, 0);
    place(9, 300, 300, 1);
    place(10, 300, 300, 511);
    place(11, 300, 300, 510);
    place(12, 0, 0, 0);
    place(13, 511, 511, 511);
    place(14, 0, 511, 0);
    place(15, 511, 0, 511);
    place(16, 1, 100, 100);
    place(17, 0, 100, 101);
    extra_beats = 2;
    run_tile(18, 3, "face tile in three groups", 1);
    if (duplicate_count != 1 || pair_count != 33)
      report_error($sformatf("face tile has %0d duplicates and %0d pairs", duplicate_count, pair_count));

    // A sheet on the face z = 0 has no pair below the face, so the count pass reads the table
    // only for the offsets within the sheet, and the walk fills the entry queue.
    place_box(0, 32, 0, 0, 0, 16, 2, 0);
    run_tile(32, 1, "sheet on the face z = 0", 2);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
    power_on();

    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "latency": test_latency();
      "conflict": test_conflict();
      "same_row": test_same_row();
      "lone": test_lone();
      "backpressure": test_backpressure();
      "overflow": test_overflow();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "faces": test_faces();
      "reset_skew": test_reset_skew();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    check_settled();
    $display("%s finished at core cycle %0d", test_name, core_cycle);
    finish_run("");
  end

endmodule

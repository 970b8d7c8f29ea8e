// Engine four-state reset check

`timescale 1ps/1ps

module engine_fourstate_tb;

  localparam int IDLE_CYCLES  = 600;
  localparam int START_CYCLES = 40000;
  localparam int TILE_VOXELS  = 8;

  // clocks, asynchronous to each other
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always begin
    #444 clk_core = 1'b1;
    #445 clk_core = 1'b0;
  end

  initial begin
    #1317;
    forever begin
      clk_ring = 1'b1;
      #2000 clk_ring = 1'b0;
      #2000;
    end
  end

  // ports
  logic          rst_core_n = 1'b1;
  logic          rst_ring_n = 1'b1;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [39:0]   scan_in = '0;
  logic [39:0]   scan_out;
  logic          arr_req_valid = 1'b0;
  logic          arr_req_ready;
  logic          arr_tile_valid;
  logic          arr_tile_ready = 1'b1;
  logic [255:0]  arr_tile_data;
  logic [39:0]   arr_tile_index;
  logic [3:0]    arr_tile_mask;
  logic [4:0]    arr_tile_offset;
  logic [3:0]    arr_tile_group;
  logic          arr_part_valid = 1'b0;
  logic          arr_part_ready;
  logic [1023:0] arr_part_data = '0;
  logic [39:0]   arr_part_index = '0;
  logic [3:0]    arr_part_mask = '0;
  logic          dma_rq_valid;
  logic          dma_rq_ready = 1'b1;
  logic          dma_rq_kind;
  logic [3:0]    dma_rq_group;
  logic          dma_ld_valid = 1'b0;
  logic          dma_ld_ready;
  logic          dma_ld_last = 1'b0;
  logic [255:0]  dma_ld_data = '0;
  logic          dma_dr_start = 1'b0;
  logic          dma_dr_valid;
  logic          dma_dr_ready = 1'b1;
  logic          dma_dr_last;
  logic [255:0]  dma_dr_data;
  logic          ring_in_valid = 1'b0;
  logic [31:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;

  gs_engine dut (.*);

  // reset windows
  // A port register has a synchronous reset behind reset_sync, so a port is 0 from the first
  // rising edge with the pin low. The block leaves reset at the second edge after the pin
  // rises (reset_sync), and the core one edge later (the partitions' registered copy).
  int  core_cycle = 0;
  int  ring_cycle = 0;
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  ring_low_edges = 0;
  int  ring_high_edges = 0;
  bit  core_zero_window = 1'b0;
  bit  core_known_window = 1'b0;
  bit  ring_zero_window = 1'b0;
  bit  ring_known_window = 1'b0;

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (!rst_core_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
    end else if (core_low_edges > 0) begin
      core_high_edges = core_high_edges + 1;
    end
    core_zero_window  = core_low_edges > 0 && core_high_edges <= 3;
    core_known_window = core_high_edges >= 3;
  end

  always @(posedge clk_ring) begin
    ring_cycle = ring_cycle + 1;
    if (!rst_ring_n) begin
      ring_low_edges  = ring_low_edges + 1;
      ring_high_edges = 0;
    end else if (ring_low_edges > 0) begin
      ring_high_edges = ring_high_edges + 1;
    end
    ring_zero_window  = ring_low_edges > 0 && ring_high_edges <= 2;
    ring_known_window = ring_high_edges >= 2;
  end

  // failure and information records
  int    errors = 0;
  int    checks = 0;
  string names [0:31];
  int    unknown_cycles [0:31];
  bit    noted [0:31];

  initial begin
    for (int i = 0; i < 32; i++) begin
      names[i] = "";
      unknown_cycles[i] = 0;
      noted[i] = 1'b0;
    end
  end

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("fourstate: error at core cycle %0d, ring cycle %0d (%0t ps): %s",
               core_cycle, ring_cycle, $time, message);
    end
  endtask

  task automatic expect_zero(input string name, input logic value);
    checks = checks + 1;
    if (value !== 1'b0) begin
      fail($sformatf("%s is %b in reset, expected 0", name, value));
    end
  endtask

  task automatic expect_known(input string name, input logic [255:0] value);
    checks = checks + 1;
    if ($isunknown(value)) begin
      fail($sformatf("%s is unknown (%0h)", name, value));
    end
  endtask

  // Count cycles with an unknown value, reported as information only
  task automatic observe(input int id, input string name, input logic [255:0] value);
    names[id] = name;
    if ($isunknown(value)) begin
      unknown_cycles[id] = unknown_cycles[id] + 1;
      if (!noted[id]) begin
        noted[id] = 1'b1;
        $display("fourstate: note, %s first seen unknown at core cycle %0d", name, core_cycle);
      end
    end
  endtask

  // check the core ports between edges
  always @(negedge clk_core) begin
    if (core_zero_window) begin
      expect_zero("arr_req_ready", arr_req_ready);
      expect_zero("arr_part_ready", arr_part_ready);
      expect_zero("dma_ld_ready", dma_ld_ready);
      expect_zero("arr_tile_valid", arr_tile_valid);
      expect_zero("dma_rq_valid", dma_rq_valid);
      expect_zero("dma_dr_valid", dma_dr_valid);
      observe(0, "dma_dr_last in reset", dma_dr_last);
      observe(1, "arr_tile_mask in reset", arr_tile_mask);
      observe(2, "arr_tile_offset in reset", arr_tile_offset);
      observe(3, "arr_tile_group in reset", arr_tile_group);
      observe(4, "dma_rq_kind in reset", dma_rq_kind);
      observe(5, "dma_rq_group in reset", dma_rq_group);
    end
    if (core_known_window) begin
      expect_known("arr_req_ready", arr_req_ready);
      expect_known("arr_tile_valid", arr_tile_valid);
      expect_known("arr_part_ready", arr_part_ready);
      expect_known("dma_rq_valid", dma_rq_valid);
      expect_known("dma_ld_ready", dma_ld_ready);
      expect_known("dma_dr_valid", dma_dr_valid);
      expect_known("dma_dr_last", dma_dr_last);
      expect_known("arr_tile_mask", arr_tile_mask);
      expect_known("arr_tile_offset", arr_tile_offset);
      expect_known("arr_tile_group", arr_tile_group);
      expect_known("dma_rq_kind", dma_rq_kind);
      expect_known("dma_rq_group", dma_rq_group);
      if (arr_tile_valid === 1'b1) begin
        expect_known("arr_tile_data with arr_tile_valid", arr_tile_data);
        expect_known("arr_tile_index with arr_tile_valid", arr_tile_index);
      end
      if (dma_dr_valid === 1'b1) begin
        expect_known("dma_dr_data with dma_dr_valid", dma_dr_data);
      end
      observe(8, "arr_tile_data", arr_tile_data);
      observe(9, "arr_tile_index", arr_tile_index);
      observe(10, "dma_dr_data", dma_dr_data);
      observe(11, "scan_out", scan_out);
    end
  end

  // check the ring port between edges
  always @(negedge clk_ring) begin
    if (ring_zero_window) begin
      expect_zero("ring_out_valid", ring_out_valid);
    end
    if (ring_known_window) begin
      expect_known("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        expect_known("ring_out_data with ring_out_valid", ring_out_data);
      end
      observe(12, "ring_out_data", ring_out_data);
    end
  end

  // ring master
  int          ring_acks = 0;
  logic [15:0] status_value = '0;
  bit          status_seen = 1'b0;

  task automatic ring_send(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data);
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data  <= {op, 6'd0, address, data};
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data  <= '0;
  endtask

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1 && ring_out_data[31:30] === 2'd3) begin
      ring_acks = ring_acks + 1;
    end
    if (ring_out_valid === 1'b1 && ring_out_data[31:30] === 2'd2 && ring_out_data[23:16] === 8'h10) begin
      status_value = ring_out_data[15:0];
      status_seen  = 1'b1;
    end
  end

  // DMA load responder
  int  load_beats_left = 0;
  int  load_beat = 0;
  bit  load_kind = 1'b0;
  int  load_requests = 0;
  int  drain_beats = 0;
  int  drain_last_cycle = 0;

  function automatic logic [255:0] load_beat_data(input bit kind, input int beat);
    logic [255:0] data;
    data = '0;
    for (int s = 0; s < 8 && !kind; s++) begin
      // Place voxel s on a corner of a 2x2x2 cube at (4, 4, 4)
      data[32*s +: 32] = {5'd0, 9'(4 + s[2]), 9'(4 + s[1]), 9'(4 + s[0])};
    end
    for (int j = 0; j < 4 && kind; j++) begin
      data[64*j +: 64] = {8{8'(4 * beat + j + 1)}};
    end
    return data;
  endfunction

  always @(posedge clk_core) begin
    if (dma_rq_valid === 1'b1 && dma_rq_ready) begin
      load_requests = load_requests + 1;
      $display("fourstate: load request %0d (kind %0d, group %0d) at core cycle %0d",
               load_requests, dma_rq_kind, dma_rq_group, core_cycle);
      load_kind       = dma_rq_kind;
      load_beat       = 0;
      load_beats_left = dma_rq_kind ? (TILE_VOXELS + 3) / 4 : (TILE_VOXELS + 7) / 8;
    end else if (dma_ld_valid && dma_ld_ready === 1'b1) begin
      load_beat       = load_beat + 1;
      load_beats_left = load_beats_left - 1;
    end
    if (dma_dr_valid === 1'b1 && dma_dr_ready) begin
      drain_beats = drain_beats + 1;
      if (dma_dr_last === 1'b1) begin
        drain_last_cycle = core_cycle;
      end
    end
    dma_ld_valid <= load_beats_left > 0;
    dma_ld_last  <= load_beats_left == 1;
    dma_ld_data  <= load_beats_left > 0 ? load_beat_data(load_kind, load_beat) : '0;
  end

  // array responder, one partial beat for every tile
  logic [43:0] tiles_owed [0:63];
  int          owed_head = 0;
  int          owed_tail = 0;
  int          tiles_taken = 0;

  always @(posedge clk_core) begin
    if (arr_tile_valid === 1'b1 && arr_tile_ready) begin
      tiles_owed[owed_tail % 64] = {arr_tile_mask, arr_tile_index};
      owed_tail   = owed_tail + 1;
      tiles_taken = tiles_taken + 1;
    end
    if (arr_part_valid && arr_part_ready === 1'b1) begin
      owed_head = owed_head + 1;
    end
    if (owed_head != owed_tail) begin
      arr_part_valid <= 1'b1;
      arr_part_mask  <= tiles_owed[owed_head % 64][43:40];
      arr_part_index <= tiles_owed[owed_head % 64][39:0];
      arr_part_data  <= {32{32'(owed_head + 1)}};
    end else begin
      arr_part_valid <= 1'b0;
      arr_part_mask  <= '0;
      arr_part_index <= '0;
      arr_part_data  <= '0;
    end
  end

  // test sequence
  initial begin
    $display("fourstate: engine, %0d idle cycles and up to %0d cycles after START",
             IDLE_CYCLES, START_CYCLES);

    // Assert both resets between the first two core edges, with every flop unknown.
    // Two edges with the pins high would release reset_sync into an unknown design and
    // fire the design's own assertions.
    @(posedge clk_core);
    #200;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    $display("fourstate: resets asserted at %0t ps", $time);

    // Hold both resets over several ring cycles
    repeat (24) @(posedge clk_ring);
    #700;
    rst_ring_n = 1'b1;
    repeat (5) @(posedge clk_core);
    #300;
    rst_core_n = 1'b1;
    $display("fourstate: resets released at core cycle %0d, ring cycle %0d", core_cycle, ring_cycle);

    // Stay idle
    wait (core_known_window && ring_known_window);
    $display("fourstate: both domains out of reset at core cycle %0d", core_cycle);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    $display("fourstate: idle phase done at core cycle %0d, %0d checks, %0d errors",
             core_cycle, checks, errors);

    // Configure a tiny tile and start it
    ring_send(2'd0, 8'h01, 16'(TILE_VOXELS));
    ring_send(2'd0, 8'h02, 16'd1);
    ring_send(2'd0, 8'h00, 16'd1);
    @(posedge clk_core);
    arr_req_valid <= 1'b1;
    dma_dr_start  <= 1'b1;
    $display("fourstate: START written at core cycle %0d", core_cycle);

    // Run until the last drain beat or the cycle limit
    fork
      begin
        wait (drain_last_cycle != 0);
        $display("fourstate: last drain beat at core cycle %0d", drain_last_cycle);
        repeat (200) @(posedge clk_core);
      end
      begin
        repeat (START_CYCLES) @(posedge clk_core);
        $display("fourstate: cycle limit reached before the last drain beat");
      end
    join_any
    disable fork;

    // Read STATUS for the record
    ring_send(2'd1, 8'h10, 16'd0);
    repeat (4) @(posedge clk_ring);
    if (status_seen) begin
      $display("fourstate: STATUS 0x%h (phase %0d, done %0d)", status_value, status_value[7:4], status_value[1]);
    end

    // Report
    $display("fourstate: %0d ring acknowledges, %0d load requests, %0d tiles, %0d drain beats",
             ring_acks, load_requests, tiles_taken, drain_beats);
    for (int i = 8; i < 13; i++) begin
      if (names[i] != "") begin
        $display("fourstate: data output %-15s unknown in %0d checked cycles", names[i], unknown_cycles[i]);
      end
    end
    if (ring_acks != 3) begin
      fail($sformatf("expected 3 ring write acknowledges, saw %0d", ring_acks));
    end
    if (load_requests == 0) begin
      fail("the engine never sent its coordinate load request after START");
    end
    $display("fourstate: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule

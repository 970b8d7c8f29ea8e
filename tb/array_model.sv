// Systolic array model

module array_model
  import gs_tb_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core_n,

  output logic          arr_req_valid,
  input  logic          arr_req_ready,
  input  logic          arr_tile_valid,
  output logic          arr_tile_ready,
  input  logic [255:0]  arr_tile_data,
  input  logic [39:0]   arr_tile_index,
  input  logic [3:0]    arr_tile_mask,
  input  logic [4:0]    arr_tile_offset,
  input  logic [3:0]    arr_tile_group,
  output logic          arr_part_valid,
  input  logic          arr_part_ready,
  output logic [1023:0] arr_part_data,
  output logic [39:0]   arr_part_index,
  output logic [3:0]    arr_part_mask,

  input  int            mode,
  input  int            tile_ready_percent,
  input  int            latency_min,
  input  int            latency_max,
  input  int            hold_offset,
  input  logic          hold_release,
  input  int unsigned   seed
);

  localparam int SLOTS = 128;
  localparam int LIGHT_GAP = 20;
  localparam int LIGHT_READY_LIMIT = 32;
  localparam int STALL_LIMIT = 20000;
  localparam int SPACED_POOL = 24;
  localparam int SPACED_QUIET = 48;
  localparam int TILE_LATENCY_BOUND = 11;

  // beats waiting to be returned
  logic          slot_used [SLOTS];
  logic [1023:0] slot_data [SLOTS];
  logic [39:0]   slot_index [SLOTS];
  logic [3:0]    slot_mask [SLOTS];
  int            slot_due [SLOTS];
  int            slot_phase [SLOTS];
  int            slot_order [SLOTS];
  logic          slot_held [SLOTS];

  int unsigned random_state = 0;
  int presented = 0;
  int requests_waiting = 0;
  int request_edges [$];
  int arrivals = 0;
  int used_count = 0;
  int quiet_cycles = 0;
  int last_tile_edge = 0;
  int stall_cycles = 0;
  bit releasing = 0;
  int next_present_edge = 0;
  int gap_step = 0;
  logic [39:0] last_released_index = '0;
  logic [3:0] last_released_mask = '0;
  int last_row_edge [MAX_VOXELS];

  // loop bound kept in a variable, so that the loops are not unrolled
  int channels = CHANNELS;

  initial begin
    random_state = 32'h2545f491;
    presented = -1;
    for (int s = 0; s < SLOTS; s++)
      slot_used[s] = 0;
    for (int o = 0; o < MAX_VOXELS; o++)
      last_row_edge[o] = -100;
  end

  function automatic int draw(int low, int high);
    random_state = random_step(random_state);
    return low + int'(random_state % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return draw(0, 99) < percent;
  endfunction

  function automatic int count_rows(logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  function automatic logic [255:0] partial_of(int k, int g, logic [63:0] row);
    logic [255:0] partial;
    logic signed [7:0] value;
    int sum;
    for (int co = 0; co < channels; co++) begin
      sum = 0;
      for (int ci = 0; ci < channels; ci++) begin
        value = row[8*ci +: 8];
        sum += weight(k, g, co, ci) * int'(value);
      end
      partial[32*co +: 32] = sum;
    end
    return partial;
  endfunction

  // Check one tile against the rulebook and the loaded features
  function automatic void check_tile();
    int k;
    int g;
    int o;
    int n;
    int out_bank_count [4];
    logic [3:0] in_bank_used;
    logic [63:0] row;
    logic [63:0] wanted;

    k = int'(arr_tile_offset);
    g = int'(arr_tile_group);
    in_bank_used = '0;
    for (int b = 0; b < 4; b++)
      out_bank_count[b] = 0;

    if (!(arr_tile_mask inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
      report_error($sformatf("tile mask %b is not filled from row 0", arr_tile_mask));
    if (k >= OFFSETS || g >= group_count) begin
      report_error($sformatf("tile offset %0d group %0d out of range", k, g));
      return;
    end

    for (int j = 0; j < 4; j++) begin
      row = arr_tile_data[64*j +: 64];
      o = int'(arr_tile_index[10*j +: 10]);
      if (!arr_tile_mask[j]) begin
        if (row != 0 || o != 0)
          report_error($sformatf("tile row %0d is unused but carries index %0d data %h", j, o, row));
        continue;
      end
      if (o >= voxel_count) begin
        report_error($sformatf("tile row %0d index %0d is not a voxel", j, o));
        continue;
      end
      n = neighbour[o][k];
      if (n < 0) begin
        report_error($sformatf("tile row %0d output %0d has no pair at offset %0d", j, o, k));
        continue;
      end
      wanted = feature_row(g, n);
      if (row != wanted)
        for (int c = 0; c < CHANNELS; c++)
          if (row[8*c +: 8] != wanted[8*c +: 8])
            report_error($sformatf("tile row %0d (output %0d offset %0d group %0d input %0d) channel %0d expected %0d actual %0d",
                                   j, o, k, g, n, c, $signed(wanted[8*c +: 8]), $signed(row[8*c +: 8])));
      if (pair_seen[g][o][k])
        report_error($sformatf("pair input %0d output %0d offset %0d group %0d sent twice", n, o, k, g));
      pair_seen[g][o][k] = 1;
      pairs_issued++;
      if (in_bank_used[n % 4])
        report_error($sformatf("tile offset %0d holds two rows of input bank %0d", k, n % 4));
      in_bank_used[n % 4] = 1;
      out_bank_count[o % 4]++;
      if (out_bank_count[o % 4] > 2)
        report_error($sformatf("tile offset %0d holds three rows for output bank %0d", k, o % 4));
    end
  endfunction

  // Pick the beat to present next, or -1
  function automatic int choose_beat();
    int best;
    int best_due;
    logic shares;
    best = -1;
    best_due = 0;

    if (mode == ARRAY_SPACED) begin
      if (!releasing || core_cycle < next_present_edge)
        return -1;
      for (int s = 0; s < SLOTS; s++) begin
        if (!slot_used[s])
          continue;
        shares = 0;
        for (int j = 0; j < 4; j++)
          for (int m = 0; m < 4; m++)
            if (slot_mask[s][j] && last_released_mask[m]
                && slot_index[s][10*j +: 10] == last_released_index[10*m +: 10])
              shares = 1;
        if (shares)
          return s;
        if (best < 0 || slot_order[s] < best_due) begin
          best = s;
          best_due = slot_order[s];
        end
      end
      return best;
    end

    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_used[s] || slot_due[s] > core_cycle + 1)
        continue;
      if (slot_held[s] && !hold_release)
        continue;
      if (best < 0 || slot_due[s] < best_due) begin
        best = s;
        best_due = slot_due[s];
      end
    end
    return best;
  endfunction

  always @(posedge clk_core) begin
    int free;
    int rows;
    int latency;
    int next;
    int o;
    logic [1023:0] beat;

    if (!rst_core_n) begin
      for (int s = 0; s < SLOTS; s++)
        slot_used[s] = 0;
      presented = -1;
      requests_waiting = 0;
      request_edges.delete();
      used_count = 0;
      quiet_cycles = 0;
      stall_cycles = 0;
      releasing = 0;
      gap_step = 0;
      last_tile_edge = core_cycle;
      random_state = seed ^ 32'h9e3779b9;
      arr_req_valid <= 0;
      arr_tile_ready <= 0;
      arr_part_valid <= 0;
      arr_part_data <= '0;
      arr_part_index <= '0;
      arr_part_mask <= '0;
    end else begin

      // request accepted
      if (arr_req_valid && arr_req_ready) begin
        requests_waiting++;
        request_edges.push_back(core_cycle);
        if (phase_count > 0 && phase_count <= MAX_PHASES && phase_first_request[phase_count-1] < 0)
          phase_first_request[phase_count-1] = core_cycle;
      end

      // tile accepted
      if (arr_tile_valid && arr_tile_ready) begin
        if (requests_waiting == 0) begin
          report_error("tile beat without an accepted request");
        end else begin
          latency = core_cycle - request_edges[0];
          void'(request_edges.pop_front());
          if (mode == ARRAY_LIGHT && requests_waiting == 1) begin
            tile_latency_count++;
            if (latency > tile_latency_max)
              tile_latency_max = latency;
            if (latency > TILE_LATENCY_BOUND)
              report_error($sformatf("tile latency %0d cycles exceeds %0d", latency, TILE_LATENCY_BOUND));
          end
          requests_waiting--;
        end
        check_tile();
        tiles_issued++;
        last_tile_edge = core_cycle;

        free = -1;
        for (int s = 0; s < SLOTS; s++)
          if (!slot_used[s] && free < 0)
            free = s;
        if (free < 0) begin
          report_error("array model holds too many beats");
        end else begin
          for (int j = 0; j < 4; j++)
            if (arr_tile_mask[j] && arr_tile_offset < OFFSETS)
              beat[256*j +: 256] = partial_of(int'(arr_tile_offset), int'(arr_tile_group), arr_tile_data[64*j +: 64]);
            else
              beat[256*j +: 256] = '0;
          slot_used[free] = 1;
          slot_data[free] = beat;
          slot_index[free] = arr_tile_index;
          slot_mask[free] = arr_tile_mask;
          slot_due[free] = core_cycle + draw(latency_min, latency_max);
          slot_phase[free] = phase_count - 1;
          slot_order[free] = arrivals;
          arrivals++;
          slot_held[free] = 0;
          if (mode == ARRAY_HOLD && hold_mask == 0 && int'(arr_tile_offset) == hold_offset
              && int'(arr_tile_group) == group_count - 1) begin
            slot_held[free] = 1;
            hold_mask = arr_tile_mask;
            hold_index = arr_tile_index;
            $display("array: holding the tile of offset %0d, mask %b, indices %0d %0d", hold_offset,
                     arr_tile_mask, arr_tile_index[9:0], arr_tile_index[19:10]);
          end
          used_count++;
        end
      end

      // partial beat accepted
      if (arr_part_valid && arr_part_ready) begin
        rows = count_rows(arr_part_mask);
        beats_returned++;
        pairs_returned += rows;
        if (slot_phase[presented] >= 0 && slot_phase[presented] < MAX_PHASES) begin
          phase_last_partial[slot_phase[presented]] = core_cycle;
          phase_pairs[slot_phase[presented]] += rows;
        end
        if (slot_held[presented])
          hold_edge = core_cycle;
        for (int j = 0; j < 4; j++)
          if (arr_part_mask[j]) begin
            o = int'(arr_part_index[10*j +: 10]);
            if (core_cycle - last_row_edge[o] <= 5)
              row_distance_count[core_cycle - last_row_edge[o]]++;
            last_row_edge[o] = core_cycle;
          end
        last_released_index = arr_part_index;
        last_released_mask = arr_part_mask;
        slot_used[presented] = 0;
        used_count--;
        presented = -1;
        quiet_cycles = 0;
        if (mode == ARRAY_SPACED) begin
          gap_step = gap_step % 5 + 1;
          next_present_edge = core_cycle + gap_step - 1;
        end
      end else begin
        quiet_cycles++;
      end

      // stalled partial beat
      if (arr_part_valid && !arr_part_ready) begin
        stall_cycles++;
        if (mode == ARRAY_LIGHT && stall_cycles == LIGHT_READY_LIMIT)
          report_error($sformatf("arr_part_ready low for %0d cycles under light traffic", LIGHT_READY_LIMIT));
        if (stall_cycles == STALL_LIMIT)
          report_error($sformatf("partial beat not accepted for %0d cycles", STALL_LIMIT));
      end else begin
        stall_cycles = 0;
      end

      // next request
      if (mode == ARRAY_LIGHT) begin
        if (arr_req_valid && !arr_req_ready)
          arr_req_valid <= 1;
        else
          arr_req_valid <= !(arr_req_valid && arr_req_ready) && requests_waiting == 0 && used_count == 0
                           && presented < 0 && quiet_cycles >= LIGHT_GAP;
      end else begin
        arr_req_valid <= 1;
      end

      // tile ready
      arr_tile_ready <= chance(tile_ready_percent);

      // spaced release starts once a pool has gathered
      if (mode == ARRAY_SPACED) begin
        if (!releasing && used_count > 0
            && (used_count >= SPACED_POOL || core_cycle - last_tile_edge >= SPACED_QUIET)) begin
          releasing = 1;
          next_present_edge = core_cycle;
        end
        if (releasing && used_count == 0)
          releasing = 0;
      end

      // next partial beat
      if (presented < 0) begin
        next = choose_beat();
        if (next >= 0) begin
          presented = next;
          arr_part_valid <= 1;
          arr_part_data <= slot_data[next];
          arr_part_index <= slot_index[next];
          arr_part_mask <= slot_mask[next];
        end else begin
          arr_part_valid <= 0;
        end
      end
    end
  end

endmodule

// Reference model of one tile

module reference
  import gs_tb_pkg::*;
(
  input  int   command,
  input  logic request,
  output logic done
);

  // Loop bounds kept in variables, so that the loops are not unrolled
  int offsets = OFFSETS;
  int channels = CHANNELS;

  // hash table as the engine builds it
  int slot_owner [HASH_SLOTS];

  initial
    done = 0;

  // Map each voxel to the first voxel of its coordinate, then find the 27 neighbours
  // of every owner. Coordinates outside 0..511 are misses.
  function automatic void find_pairs();
    int index_of [int];
    int key;
    int x;
    int y;
    int z;
    int nx;
    int ny;
    int nz;

    duplicate_count = 0;
    for (int i = 0; i < voxel_count; i++) begin
      key = int'(coord_word[i][26:0]);
      if (index_of.exists(key)) begin
        owner[i] = index_of[key];
        duplicate_count++;
      end else begin
        index_of[key] = i;
        owner[i] = i;
      end
    end

    pair_count = 0;
    for (int k = 0; k < offsets; k++)
      offset_pairs[k] = 0;
    for (int o = 0; o < MAX_VOXELS; o++) begin
      for (int k = 0; k < offsets; k++)
        neighbour[o][k] = -1;
      if (o >= voxel_count || owner[o] != o)
        continue;
      x = int'(coord_word[o][8:0]);
      y = int'(coord_word[o][17:9]);
      z = int'(coord_word[o][26:18]);
      for (int k = 0; k < offsets; k++) begin
        nx = x + k % 3 - 1;
        ny = y + (k / 3) % 3 - 1;
        nz = z + k / 9 - 1;
        if (nx < 0 || nx > 511 || ny < 0 || ny > 511 || nz < 0 || nz > 511)
          continue;
        key = (nz << 18) | (ny << 9) | nx;
        if (index_of.exists(key)) begin
          neighbour[o][k] = index_of[key];
          offset_pairs[k]++;
          pair_count++;
        end
      end
    end
  endfunction

  // Cut the offsets into runs of at most 1,024 rulebook words
  function automatic void find_runs();
    int words;
    int used;
    run_count = 1;
    used = 0;
    for (int k = 0; k < offsets; k++) begin
      words = (offset_pairs[k] + 5) / 6;
      if (used + words > RULEBOOK_WORDS) begin
        run_count++;
        used = 0;
      end
      used += words;
    end
  endfunction

  function automatic void find_expected();
    logic [31:0] sum [CHANNELS];
    int n;
    int acc;
    for (int o = 0; o < MAX_VOXELS; o++) begin
      for (int co = 0; co < channels; co++)
        sum[co] = 0;
      if (o < voxel_count) begin
        for (int k = 0; k < offsets; k++) begin
          n = neighbour[o][k];
          if (n < 0)
            continue;
          for (int g = 0; g < group_count; g++)
            for (int co = 0; co < channels; co++) begin
              acc = 0;
              for (int ci = 0; ci < channels; ci++)
                acc += weight(k, g, co, ci) * feature(g, n, ci);
              sum[co] = sum[co] + acc;
            end
        end
      end
      for (int co = 0; co < channels; co++)
        expected_row[o][32*co +: 32] = sum[co];
    end
  endfunction

  // Rebuild the rulebook stream in the engine's order (hash slots, offsets by run) and
  // count the places where four pairs of one offset share an input bank.
  // Slots read by one lookup with linear probing, up to a match or an empty slot
  function automatic int probes_of(logic [31:0] word);
    int slot;
    int probes;
    slot = home_slot(word);
    probes = 1;
    while (slot_owner[slot] >= 0 && coord_word[slot_owner[slot]][26:0] != word[26:0]) begin
      slot = (slot + 1) % HASH_SLOTS;
      probes++;
    end
    return probes;
  endfunction

  // Rebuild the hash table and the rulebook stream in the engine's order. Count the table
  // reads of the specified build and the places where four pairs of one offset share an
  // input bank.
  function automatic void find_stream_facts();
    int stream_in [$];
    int stream_offset [$];
    int slot;
    int o;
    int n;
    int x;
    int y;
    int z;
    int lookups;

    for (int s = 0; s < HASH_SLOTS; s++)
      slot_owner[s] = -1;
    build_accesses = 0;
    for (int i = 0; i < voxel_count; i++) begin
      build_accesses += probes_of(coord_word[i]);
      if (owner[i] != i)
        continue;
      slot = home_slot(coord_word[i]);
      while (slot_owner[slot] >= 0)
        slot = (slot + 1) % HASH_SLOTS;
      slot_owner[slot] = i;
    end

    // the count pass and the place passes walk every slot and look up each neighbour once
    lookups = 0;
    for (int s = 0; s < HASH_SLOTS; s++) begin
      o = slot_owner[s];
      if (o < 0)
        continue;
      x = int'(coord_word[o][8:0]);
      y = int'(coord_word[o][17:9]);
      z = int'(coord_word[o][26:18]);
      for (int k = 0; k < offsets; k++)
        if (x + k % 3 - 1 >= 0 && x + k % 3 - 1 <= 511 && y + (k / 3) % 3 - 1 >= 0 && y + (k / 3) % 3 - 1 <= 511
            && z + k / 9 - 1 >= 0 && z + k / 9 - 1 <= 511)
          lookups += probes_of(coordinate(x + k % 3 - 1, y + (k / 3) % 3 - 1, z + k / 9 - 1));
    end
    build_accesses += 2 * lookups + HASH_SLOTS;
    for (int k = 0; k < offsets; k++)
      if (offset_pairs[k] > 0)
        build_accesses += HASH_SLOTS;

    for (int k = 0; k < offsets; k++)
      for (int s = 0; s < HASH_SLOTS; s++) begin
        o = slot_owner[s];
        if (o < 0)
          continue;
        n = neighbour[o][k];
        if (n < 0)
          continue;
        stream_in.push_back(n);
        stream_offset.push_back(k);
      end

    stream_same_bank_windows = 0;
    stream_boundaries = 0;
    for (int p = 0; p + 3 < stream_in.size(); p++)
      if (stream_offset[p] == stream_offset[p+3]
          && stream_in[p] % 4 == stream_in[p+1] % 4
          && stream_in[p] % 4 == stream_in[p+2] % 4
          && stream_in[p] % 4 == stream_in[p+3] % 4)
        stream_same_bank_windows++;
    for (int p = 1; p < stream_in.size(); p++)
      if (stream_offset[p] != stream_offset[p-1])
        stream_boundaries++;
  endfunction

  // Forget the port record before a tile starts
  function automatic void clear_tile_record();
    for (int g = 0; g < MAX_GROUPS; g++)
      for (int o = 0; o < MAX_VOXELS; o++)
        for (int k = 0; k < OFFSETS; k++)
          pair_seen[g][o][k] = 0;
    pairs_issued = 0;
    tiles_issued = 0;
    pairs_returned = 0;
    beats_returned = 0;
    coord_beats = 0;
    phase_count = 0;
    coord_request_edge = -1;
    coord_end_edge = -1;
    load_cycles = 0;
    for (int p = 0; p < MAX_PHASES; p++) begin
      load_request_edge[p] = -1;
      load_group[p] = -1;
      phase_first_request[p] = -1;
      phase_last_partial[p] = -1;
      phase_pairs[p] = 0;
    end
    drain_start_edge = -1;
    drain_last_edge = -1;
    for (int r = 0; r < MAX_VOXELS; r++)
      drain_row_edge[r] = -1;
    for (int h = 0; h < HOLD_BEATS; h++) begin
      hold_edge[h] = -1;
      hold_mask[h] = '0;
      hold_index[h] = '0;
    end
    for (int d = 0; d < 6; d++)
      row_distance_count[d] = 0;
    bursts_sent = 0;
    same_index_beats = 0;
  endfunction

  // Report every pair of the tile that the array never received
  function automatic void check_pairs_seen();
    int missing;
    missing = 0;
    for (int g = 0; g < group_count; g++)
      for (int o = 0; o < voxel_count; o++)
        for (int k = 0; k < offsets; k++)
          if (neighbour[o][k] >= 0 && !pair_seen[g][o][k]) begin
            missing++;
            if (missing <= 8)
              report_error($sformatf("pair input %0d output %0d offset %0d group %0d never sent",
                                     neighbour[o][k], o, k, g));
          end
  endfunction

  // Run the work here once a request, since the simulator copies a function into every caller
  always @(request) begin
    case (command)
      REFERENCE_BUILD: begin
        find_pairs();
        find_runs();
        find_expected();
        find_stream_facts();
      end
      REFERENCE_CLEAR:
        clear_tile_record();
      REFERENCE_CHECK:
        check_pairs_seen();
      default:
        report_error($sformatf("unknown reference command %0d", command));
    endcase
    done = request;
  end

endmodule

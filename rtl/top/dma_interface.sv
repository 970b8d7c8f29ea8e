// DMA interface

module dma_interface (
  input  logic          clk,
  input  logic          rst,
  input  logic          port_rst,
  input  logic          scan_en,

  // DMA ports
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

  // sequencer
  input  logic          load_start,
  input  logic          load_kind,
  input  logic [3:0]    load_group,
  input  logic [10:0]   tile_voxels,
  output logic          load_busy,
  output logic          drain_request_seen,
  input  logic          drain_start,
  output logic          drain_busy,

  // hash table inserts
  output logic          insert_valid,
  output logic [26:0]   insert_coord,
  output logic [9:0]    insert_index,
  input  logic          insert_ready,

  // banks
  output logic [3:0]    ld_valid,
  output logic [31:0]   ld_row,
  output logic [255:0]  ld_data,
  output logic [3:0]    dr_req,
  output logic [31:0]   dr_row,
  input  logic [3:0]    dr_valid,
  input  logic [1023:0] dr_data
);

  // hold each load request until it is taken
  always_ff @(posedge clk) begin
    if (port_rst) begin
      dma_rq_valid <= 1'b0;
      dma_rq_kind  <= 1'b0;
      dma_rq_group <= '0;
    end else if (load_start) begin
      dma_rq_valid <= 1'b1;
      dma_rq_kind  <= load_kind;
      dma_rq_group <= load_group;
    end else if (dma_rq_ready) begin
      dma_rq_valid <= 1'b0;
    end
  end

  // accept load beats
  logic         accept;
  logic         load_open;
  logic         beat_held;
  logic         beat_done;
  logic [8:0]   beat_count;
  logic [8:0]   beat_number;
  logic [255:0] beat_data;
  logic [2:0]   word_slot;
  logic [11:0]  voxel_index;
  logic [3:0]   row_fits;
  logic         open_next;
  logic         held_next;
  logic [7:0]   load_row;
  logic         word_valid;
  logic         slice_take;

  assign accept = dma_ld_valid && dma_ld_ready;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      row_fits[j] = ({beat_count, 2'(j)} < tile_voxels);
    end
  end

  // coordinate words of the held beat, one a cycle
  // Each word passes a pipeline register on its way to the hash table (the insert slice): the
  // beat register stands over the partition row and the hash table on the west edge, and the
  // word select and the wire between them did not fit in one cycle (run T20b). The slice takes
  // a word whenever it is empty or the hash table takes the word it holds, so inserts keep
  // their rate of one a cycle and arrive one cycle later.
  assign voxel_index = {beat_number, word_slot};
  assign word_valid  = beat_held && (voxel_index < {1'b0, tile_voxels});
  assign slice_take  = !insert_valid || insert_ready;
  assign beat_done   = beat_held && (word_slot == 3'd7) && (slice_take || !word_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
    end else if (slice_take) begin
      insert_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_take) begin
      insert_coord <= beat_data[32 * word_slot +: 27];
      insert_index <= voxel_index[9:0];
    end
  end

  assign open_next = load_start || (load_open && !(accept && dma_ld_last));
  assign held_next = (accept && !dma_rq_kind) || (beat_held && !beat_done);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      dma_ld_ready <= 1'b0;
    end else begin
      dma_ld_ready <= open_next && !(held_next && !dma_rq_kind);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_open    <= 1'b0;
      beat_held    <= 1'b0;
      beat_count   <= '0;
      word_slot    <= '0;
      ld_valid     <= '0;
      load_row     <= '0;
    end else begin
      load_open    <= open_next;
      beat_held    <= held_next;
      if (load_start) begin
        beat_count <= '0;
      end else if (accept && beat_count != 9'h1ff) begin
        beat_count <= beat_count + 9'd1;
      end
      if (accept) begin
        word_slot <= '0;
      end else if (beat_held && (slice_take || !word_valid)) begin
        word_slot <= word_slot + 3'd1;
      end
      ld_valid <= {4{accept && dma_rq_kind}} & row_fits;
      load_row <= beat_count[7:0];
    end
  end

  // Capture the load beat whenever the engine is ready for one
  // The enable leaves out dma_ld_valid, which arrives late and would load 256 flops. A beat
  // that is not taken is overwritten at the next ready edge, and beat_held and ld_valid say
  // which capture was a transfer. A coordinate beat is held with ready low until every word
  // is inserted, so the last ready edge before beat_held is always the transfer.
  always_ff @(posedge clk) begin
    if (dma_ld_ready) begin
      beat_number <= beat_count;
      beat_data   <= dma_ld_data;
    end
  end

  assign ld_row  = {4{load_row}};
  assign ld_data = beat_data;

  assign load_busy = load_start || dma_rq_valid || load_open || beat_held || insert_valid
                     || (ld_valid != 4'd0);

  // sample the drain start at the pin
  logic       drain_start_q;
  logic [7:0] drain_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_start_q <= 1'b0;
    end else begin
      drain_start_q <= dma_dr_start;
    end
  end

  assign drain_request_seen = drain_start_q;

  drain_buffer u_drain (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .scan_en      (scan_en),
    .start        (drain_start),
    .voxels       (tile_voxels),
    .busy         (drain_busy),
    .dr_req       (dr_req),
    .dr_row       (drain_row),
    .dr_valid     (dr_valid),
    .dr_data      (dr_data),
    .dma_dr_valid (dma_dr_valid),
    .dma_dr_ready (dma_dr_ready),
    .dma_dr_last  (dma_dr_last),
    .dma_dr_data  (dma_dr_data)
  );

  assign dr_row = {4{drain_row}};

endmodule

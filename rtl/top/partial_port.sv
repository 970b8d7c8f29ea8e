// Partial beat port register

module partial_port (
  input  logic          clk,
  input  logic          rst,
  input  logic          enable,
  input  logic          arr_part_valid,
  input  logic          arr_part_ready,
  input  logic [1023:0] arr_part_data,
  input  logic [39:0]   arr_part_index,
  input  logic [3:0]    arr_part_mask,
  output logic          part_valid,
  output logic [1023:0] part_data,
  output logic [31:0]   part_row,
  output logic [15:0]   part_first,
  output logic [11:0]   part_second,
  output logic [3:0]    part_a_valid,
  output logic [3:0]    part_b_valid
);

  logic        accept;
  logic        load;
  logic [7:0]  part_bank;
  logic [3:0]  part_mask;

  assign accept = arr_part_valid && arr_part_ready;
  assign load = enable && arr_part_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= accept;
    end
  end

  // Capture every row lane while the port is open
  // The enable leaves out arr_part_valid, which arrives late. The lanes then load beats that
  // are not taken, and the select registers below are 0 for them, so the lanes need no reset.
  // The lanes take the enable through a multiplexer and not a clock gate, so that these port
  // registers hang on the register tree's leaves. Behind a gate they were clocked early at SS
  // and late at FF against the input budget's reference, and both setup and hold failed at
  // arr_part_data, with up to two hold cells on each input.
  for (genvar j = 0; j < 4; j++) begin : g_row
    logic [255:0] data;
    logic [9:0]   index;
    logic         mask;

    always_ff @(posedge clk) begin
      if (load) begin
        data <= arr_part_data[256*j +: 256];
        index <= arr_part_index[10*j +: 10];
        mask <= arr_part_mask[j];
      end
    end

    assign part_data[256*j +: 256] = data;
    assign part_bank[2*j +: 2] = index[1:0];
    assign part_row[8*j +: 8] = index[9:2];
    assign part_mask[j] = mask;
  end

  // Register each bank's row matches, and decode the selects behind the register
  // Each bank's lanes are driven by that bank's own match registers, and not by a decoder
  // behind the shared index register. The matches load with the lanes and leave out
  // arr_part_valid, so only the taken register waits for it. A beat taken while the lanes hold
  // is dropped, because its rows were not loaded.
  // The first and second rows of a bank were decoded ahead of the register until run T21,
  // whose global route read -60.5 ps of setup from arr_part_mask and arr_part_index through
  // seven gates into them. Only the match, two gates from the pins, is now formed ahead of the
  // register; the selects and the valids are the same functions of the registered matches,
  // cycle by cycle, as the registered selects and valids were.
  logic taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= accept && enable;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0] match_in;
    logic [3:0] match;
    logic [3:0] first;
    logic [3:0] second;

    // Which rows of the beat go to this bank
    for (genvar j = 0; j < 4; j++) begin : g_match
      assign match_in[j] = arr_part_mask[j] && arr_part_index[10*j +: 2] == 2'(b);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        match <= '0;
      end else if (load) begin
        match <= match_in;
      end
    end

    // The first and second row of the beat for this bank
    assign first[0] = match[0];
    assign first[1] = match[1] && !match[0];
    assign first[2] = match[2] && match[1:0] == 2'b00;
    assign first[3] = match[3] && match[2:0] == 3'b000;
    assign second[0] = 1'b0;
    assign second[1] = match[1] && match[0];
    assign second[2] = match[2] && (match[1] ^ match[0]);
    assign second[3] = match[3] && (match[2:0] == 3'b001 || match[2:0] == 3'b010
                                    || match[2:0] == 3'b100);

    assign part_first[4*b +: 4] = first;
    assign part_second[3*b +: 3] = second[3:1];
    assign part_a_valid[b] = taken && match != 4'b0000;
    assign part_b_valid[b] = taken && second != 4'b0000;
  end

`ifndef SYNTHESIS
  // Start the checks once the reset has been sampled high at two edges in a row
  // Each reset copy is a register up to two stages behind its pin, which starts at a random or
  // unknown value, so a single high sample can be a start value and not a reset. From then on
  // the reset must stay known.
  bit reset_last = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_known : assert (!reset_seen || !$isunknown(rst));
    reset_last <= rst === 1'b1;
    if (reset_last && rst === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end
`endif

  // Check that a beat carries at most two rows for one bank
  always @(posedge clk) begin
    if (!rst) begin
`ifndef SYNTHESIS
      if (reset_seen) begin
        for (int b = 0; b < 4; b++) begin
          beat_bank_limit : assert (!part_valid
                                    || 32'(part_mask[0] && part_bank[1:0] == 2'(b))
                                       + 32'(part_mask[1] && part_bank[3:2] == 2'(b))
                                       + 32'(part_mask[2] && part_bank[5:4] == 2'(b))
                                       + 32'(part_mask[3] && part_bank[7:6] == 2'(b)) <= 32'd2);
        end
      end
`endif
    end
  end

endmodule

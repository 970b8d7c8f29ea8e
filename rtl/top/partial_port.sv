// Partial beat port register

module partial_port (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          enable,
  input  logic          arr_part_valid,
  input  logic          arr_part_ready,
  input  logic [1023:0] arr_part_data,
  input  logic [39:0]   arr_part_index,
  input  logic [3:0]    arr_part_mask,
  output logic          part_valid,
  output logic [1023:0] part_data,
  output logic [39:0]   part_index,
  output logic [3:0]    part_mask
);

  logic accept;

  assign accept = arr_part_valid && arr_part_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= accept;
    end
  end

  // Capture every row lane while the port is open, one clock gate a lane
  // The gate enable leaves out arr_part_valid, which arrives too late for a clock gate. The
  // lanes then load beats that are not taken, and part_valid marks the one that was.
  for (genvar j = 0; j < 4; j++) begin : g_row
    logic         row_clk;
    logic [255:0] data;
    logic [9:0]   index;
    logic         mask;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (rst | (enable && arr_part_ready)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst) begin
        data <= '0;
        index <= '0;
        mask <= 1'b0;
      end else begin
        data <= arr_part_data[256*j +: 256];
        index <= arr_part_index[10*j +: 10];
        mask <= arr_part_mask[j];
      end
    end

    assign part_data[256*j +: 256] = data;
    assign part_index[10*j +: 10] = index;
    assign part_mask[j] = mask;
  end

  // Check that a beat carries at most two rows for one bank
  always @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 4; b++) begin
        beat_bank_limit : assert (!part_valid
                                  || 32'(part_mask[0] && part_index[1:0] == 2'(b))
                                     + 32'(part_mask[1] && part_index[11:10] == 2'(b))
                                     + 32'(part_mask[2] && part_index[21:20] == 2'(b))
                                     + 32'(part_mask[3] && part_index[31:30] == 2'(b)) <= 32'd2);
      end
    end
  end

endmodule

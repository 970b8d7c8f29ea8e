// Scatter-add with forwarding

module bank_scatter_add (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic [7:0]   issue_row,
  input  logic [255:0] partial_data,
  input  logic         drain_valid,
  input  logic [7:0]   drain_row,
  input  logic [255:0] read_data_lower,
  input  logic [255:0] read_data_upper,

  output logic         write_valid,
  output logic [7:0]   write_row,
  output logic [255:0] write_data,
  output logic         drain_data_valid,
  output logic [255:0] drain_data,
  output logic         busy
);

  // Read stage, the cycle after the macro read edge
  logic       read_scatter;
  logic       read_drain;
  logic [7:0] read_row;
  logic       read_chain;
  logic       forward_sum;
  logic       forward_written;

  // Read data stage
  logic       data_scatter;
  logic [7:0] data_row;
  logic       data_chain;

  // Compare the row being read with every result still ahead of its write.
  // A result one cycle ahead feeds the adder from the sum register, one two
  // cycles ahead is taken from the sum register into the read data register,
  // and one three cycles ahead from the copy of the row written at the read
  // edge. The flags are set a stage early so that they leave flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_scatter <= 1'b0;
      read_drain <= 1'b0;
      read_row <= '0;
      read_chain <= 1'b0;
      forward_sum <= 1'b0;
      forward_written <= 1'b0;
    end else begin
      read_scatter <= issue_valid;
      read_drain <= drain_valid;
      read_row <= issue_valid ? issue_row : drain_row;
      read_chain <= issue_valid & read_scatter & (issue_row == read_row);
      forward_sum <= issue_valid & data_scatter & (issue_row == data_row);
      forward_written <= issue_valid & write_valid & (issue_row == write_row);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_scatter <= 1'b0;
      drain_data_valid <= 1'b0;
      data_row <= '0;
      data_chain <= 1'b0;
    end else begin
      data_scatter <= read_scatter;
      drain_data_valid <= read_drain;
      data_row <= read_row;
      data_chain <= read_chain;
    end
  end

  // Sum stage, written at the next edge
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_row <= '0;
    end else begin
      write_valid <= data_scatter;
      write_row <= data_row;
    end
  end

  // Datapath, one slice for each channel pair
  for (genvar m = 0; m < 4; m++) begin : pair
    bank_scatter_slice u_slice (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .load_read       (read_scatter | read_drain),
      .read_upper      (read_row[7]),
      .forward_sum     (forward_sum),
      .forward_written (forward_written),
      .read_data_lower (read_data_lower[64*m +: 64]),
      .read_data_upper (read_data_upper[64*m +: 64]),
      .partial_data    (partial_data[64*m +: 64]),
      .load_sum        (data_scatter),
      .chain           (data_chain),
      .load_written    (write_valid),
      .old_data        (drain_data[64*m +: 64]),
      .sum             (write_data[64*m +: 64])
    );
  end

  assign busy = read_scatter | data_scatter | write_valid;

endmodule

// Accumulator drain

module bank_drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         dr_req,
  input  logic [7:0]   dr_row,
  output logic         dr_valid,
  output logic [255:0] dr_data,

  output logic         request_valid,
  output logic [7:0]   request_row,
  input  logic         data_valid,
  input  logic [255:0] data
);

  // Register the request at the pin
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_row <= '0;
    end else begin
      request_valid <= dr_req;
      request_row <= dr_row;
    end
  end

  // Register the row read
  logic output_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_valid <= 1'b0;
    end else begin
      dr_valid <= data_valid;
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (data_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      dr_data <= '0;
    end else begin
      dr_data <= data;
    end
  end

endmodule

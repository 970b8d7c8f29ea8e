// Accumulator clear

module bank_clear (
  input  logic       clk,
  input  logic       rst,

  input  logic       ctl_clear,
  output logic       write_valid,
  output logic [6:0] write_address,
  output logic       busy
);

  logic request;

  // Register the request at the pin
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= ctl_clear;
    end
  end

  // Write both halves at one address a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_address <= '0;
    end else if (request) begin
      write_valid <= 1'b1;
      write_address <= '0;
    end else if (write_valid) begin
      write_valid <= write_address != 7'd127;
      write_address <= write_address + 1'b1;
    end
  end

  assign busy = request | write_valid;

endmodule

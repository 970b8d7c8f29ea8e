// Scatter-add slice for one channel pair

module bank_scatter_slice (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        load_read,
  input  logic        read_upper,
  input  logic        forward_sum,
  input  logic        forward_written,
  input  logic [63:0] read_data_lower,
  input  logic [63:0] read_data_upper,
  input  logic [63:0] partial_data,

  input  logic        load_sum,
  input  logic        chain,
  input  logic        load_written,

  output logic [63:0] old_data,
  output logic [63:0] sum
);

  logic [63:0] partial;
  logic [63:0] written;
  logic [63:0] base;
  logic [63:0] sum_next;
  logic        read_clk;
  logic        sum_clk;
  logic        written_clk;

  // Pick the read row or a newer copy still in flight. Every select is low
  // in reset, which clears the register without a gate on each bit.
  logic take_sum;
  logic take_written;
  logic take_upper;
  logic take_lower;

  assign take_sum = forward_sum & ~rst;
  assign take_written = forward_written & ~forward_sum & ~rst;
  assign take_upper = read_upper & ~forward_written & ~forward_sum & ~rst;
  assign take_lower = ~read_upper & ~forward_written & ~forward_sum & ~rst;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (load_read | rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // Load the read data register. The partial arrives as zero in reset.
  always_ff @(posedge read_clk) begin
    partial <= partial_data;
    old_data <= ({64{take_sum}} & sum)
              | ({64{take_written}} & written)
              | ({64{take_upper}} & read_data_upper)
              | ({64{take_lower}} & read_data_lower);
  end

  // Add, taking the previous sum when it is for the same row
  assign base = chain ? sum : old_data;

  for (genvar c = 0; c < 2; c++) begin : channel
    bank_adder u_add (
      .a   (base[32*c +: 32]),
      .b   (partial[32*c +: 32]),
      .sum (sum_next[32*c +: 32])
    );
  end

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (load_sum | rst),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      sum <= '0;
    end else begin
      sum <= sum_next;
    end
  end

  // Keep the row written at the current edge, since a read at that edge returns the old row
  clock_gate u_written_gate (
    .clk       (clk),
    .enable    (load_written | rst),
    .scan_en   (scan_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      written <= sum;
    end
  end

endmodule

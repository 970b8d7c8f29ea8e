// 32-bit adder, carry select

module bank_adder (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Select each 4-bit block on the carry into it. The plain adder is mapped
  // to a ripple chain that misses the core clock at the slow corner.
  localparam int BLOCK = 4;
  localparam int BLOCKS = 32 / BLOCK;

  logic [BLOCKS-1:0] carry;

  assign carry[0] = 1'b0;

  for (genvar k = 0; k < BLOCKS - 1; k++) begin : block
    logic [BLOCK:0] sum_without_carry;
    logic [BLOCK:0] sum_with_carry;

    assign sum_without_carry = {1'b0, a[BLOCK*k +: BLOCK]} + {1'b0, b[BLOCK*k +: BLOCK]};
    assign sum_with_carry = {1'b0, a[BLOCK*k +: BLOCK]} + {1'b0, b[BLOCK*k +: BLOCK]} + 1'b1;
    assign sum[BLOCK*k +: BLOCK] = carry[k] ? sum_with_carry[BLOCK-1:0] : sum_without_carry[BLOCK-1:0];
    assign carry[k+1] = carry[k] ? sum_with_carry[BLOCK] : sum_without_carry[BLOCK];
  end

  // Top block, no carry out
  logic [BLOCK-1:0] top_without_carry;
  logic [BLOCK-1:0] top_with_carry;

  assign top_without_carry = a[31 -: BLOCK] + b[31 -: BLOCK];
  assign top_with_carry = a[31 -: BLOCK] + b[31 -: BLOCK] + 1'b1;
  assign sum[31 -: BLOCK] = carry[BLOCKS-1] ? top_with_carry : top_without_carry;

endmodule

// Gather crossbar

module gather_crossbar (
  input  logic [15:0]  select,
  input  logic [255:0] bank_data,
  output logic [255:0] row_data
);

  // Route bank b to tile row r where select bit 4r+b is set
  always_comb begin
    row_data = '0;
    for (int r = 0; r < 4; r++) begin
      for (int b = 0; b < 4; b++) begin
        row_data[64*r +: 64] = row_data[64*r +: 64] | ({64{select[4*r+b]}} & bank_data[64*b +: 64]);
      end
    end
  end

endmodule

// Scatter crossbar

module scatter_crossbar (
  input  logic          part_valid,
  input  logic [3:0]    part_mask,
  input  logic [39:0]   part_index,
  input  logic [1023:0] part_data,
  output logic [3:0]    sc_a_valid,
  output logic [31:0]   sc_a_row,
  output logic [1023:0] sc_a_data,
  output logic [3:0]    sc_b_valid,
  output logic [31:0]   sc_b_row,
  output logic [1023:0] sc_b_data
);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0] match;
    logic [3:0] first;
    logic [3:0] second;

    // Find the first and second row of the beat for this bank
    for (genvar j = 0; j < 4; j++) begin : g_match
      assign match[j] = part_valid && part_mask[j] && part_index[10*j +: 2] == 2'(b);
    end

    assign first[0] = match[0];
    assign first[1] = match[1] && !match[0];
    assign first[2] = match[2] && match[1:0] == 2'b00;
    assign first[3] = match[3] && match[2:0] == 3'b000;
    assign second[0] = 1'b0;
    assign second[1] = match[1] && match[0];
    assign second[2] = match[2] && (match[1] ^ match[0]);
    assign second[3] = match[3] && (match[2:0] == 3'b001 || match[2:0] == 3'b010
                                    || match[2:0] == 3'b100);

    // Route the rows to the two ports as plain AND-OR
    assign sc_a_valid[b] = first != 4'b0000;
    assign sc_b_valid[b] = second != 4'b0000;

    assign sc_a_row[8*b +: 8] = ({8{first[0]}} & part_index[2 +: 8])
                                | ({8{first[1]}} & part_index[12 +: 8])
                                | ({8{first[2]}} & part_index[22 +: 8])
                                | ({8{first[3]}} & part_index[32 +: 8]);
    assign sc_a_data[256*b +: 256] = ({256{first[0]}} & part_data[0 +: 256])
                                     | ({256{first[1]}} & part_data[256 +: 256])
                                     | ({256{first[2]}} & part_data[512 +: 256])
                                     | ({256{first[3]}} & part_data[768 +: 256]);
    assign sc_b_row[8*b +: 8] = ({8{second[1]}} & part_index[12 +: 8])
                                | ({8{second[2]}} & part_index[22 +: 8])
                                | ({8{second[3]}} & part_index[32 +: 8]);
    assign sc_b_data[256*b +: 256] = ({256{second[1]}} & part_data[256 +: 256])
                                     | ({256{second[2]}} & part_data[512 +: 256])
                                     | ({256{second[3]}} & part_data[768 +: 256]);
  end

endmodule

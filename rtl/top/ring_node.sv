// Register ring node

module ring_node (
  input  logic        clk_ring,
  input  logic        ring_rst,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // configuration registers
  output logic        register_write,
  output logic        start_write,
  output logic [10:0] voxels,
  output logic [4:0]  groups,

  // status copy {tiles, pairs, runs, configured, phase, done, busy}
  input  logic [42:0] status
);

  localparam logic [1:0] OP_WRITE    = 2'd0;
  localparam logic [1:0] OP_READ     = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_ACK      = 2'd3;

  localparam logic [7:0] ADDR_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_VOXELS = 8'h01;
  localparam logic [7:0] ADDR_GROUPS = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_RUNS   = 8'h11;
  localparam logic [7:0] ADDR_PAIRS  = 8'h12;
  localparam logic [7:0] ADDR_TILES  = 8'h13;

  logic [1:0]  op;
  logic [5:0]  hop;
  logic [7:0]  address;
  logic [15:0] data;
  logic        here;
  logic        write_here;
  logic [15:0] read_value;
  logic [31:0] word_out;

  assign op         = ring_in_data[31:30];
  assign hop        = ring_in_data[29:24];
  assign address    = ring_in_data[23:16];
  assign data       = ring_in_data[15:0];
  assign here       = ring_in_valid && (hop == 6'd0);
  assign write_here = here && (op == OP_WRITE);

  assign register_write = write_here &&
                          (address == ADDR_CTRL || address == ADDR_VOXELS || address == ADDR_GROUPS);
  assign start_write    = write_here && (address == ADDR_CTRL) && data[0];

  // write the configuration registers
  logic gated_clk;
  logic write_voxels;
  logic write_groups;

  assign write_voxels = write_here && (address == ADDR_VOXELS);
  assign write_groups = write_here && (address == ADDR_GROUPS);

  clock_gate u_clock_gate (
    .clk       (clk_ring),
    .enable    (ring_rst || write_voxels || write_groups),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (ring_rst) begin
      voxels <= 11'h400;
      groups <= 5'h01;
    end else begin
      if (write_voxels) begin
        voxels <= data[10:0];
      end
      if (write_groups) begin
        groups <= data[4:0];
      end
    end
  end

  // select the read data
  always_comb begin
    case (address)
      ADDR_VOXELS: read_value = {5'd0, voxels};
      ADDR_GROUPS: read_value = {11'd0, groups};
      ADDR_STATUS: read_value = {7'd0, status[6], status[5:2], 2'b00, status[1:0]};
      ADDR_RUNS:   read_value = {11'd0, status[11:7]};
      ADDR_PAIRS:  read_value = {1'b0, status[26:12]};
      ADDR_TILES:  read_value = status[42:27];
      default:     read_value = 16'd0;
    endcase
  end

  // forward, answer or acknowledge the word
  always_comb begin
    if ((op == OP_WRITE || op == OP_READ) && hop != 6'd0) begin
      word_out = {op, hop - 6'd1, address, data};
    end else if (op == OP_WRITE) begin
      word_out = {OP_ACK, hop, address, data};
    end else if (op == OP_READ) begin
      word_out = {OP_RESPONSE, hop, address, read_value};
    end else begin
      word_out = ring_in_data;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= ring_in_valid ? word_out : ring_out_data;
    end
  end

endmodule

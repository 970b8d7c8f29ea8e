// Input row memory

module bank_input_rows (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ga_valid,
  input  logic [7:0]  ga_row,
  output logic        ga_data_valid,
  output logic [63:0] ga_data,

  input  logic        ld_valid,
  input  logic [7:0]  ld_row,
  input  logic [63:0] ld_data
);

  // Register the ports at the pin
  logic        gather_valid;
  logic [7:0]  gather_row;
  logic        load_valid;
  logic [7:0]  load_row;
  logic [63:0] load_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
      gather_row <= '0;
      load_valid <= 1'b0;
      load_row <= '0;
      load_data <= '0;
    end else begin
      gather_valid <= ga_valid;
      gather_row <= ga_row;
      load_valid <= ld_valid;
      load_row <= ld_row;
      load_data <= ld_data;
    end
  end

  // Give the single port to a load over a gather in the same cycle
  logic [63:0] read_data;

  sram_256x64 u_rows (
    .clk          (clk),
    .enable       (gather_valid | load_valid),
    .write_enable (load_valid),
    .address      (load_valid ? load_row : gather_row),
    .write_data   (load_data),
    .read_data    (read_data)
  );

  // Register the gathered row
  logic read_valid;
  logic output_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      ga_data_valid <= 1'b0;
    end else begin
      read_valid <= gather_valid;
      ga_data_valid <= read_valid;
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      ga_data <= '0;
    end else begin
      ga_data <= read_data;
    end
  end

endmodule

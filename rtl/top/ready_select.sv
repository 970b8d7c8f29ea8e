// Late select

(* keep_hierarchy *)
module ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] selected
);

  assign selected = select ? when_high : when_low;

endmodule

// First half of the reach bank mux, placed beside two banks
module flu_pipe_bank_pair
  import flu_pkg::*;
(
  input  logic [ROW_W-1:0] row_a,
  input  logic             select_a,
  input  logic [ROW_W-1:0] row_b,
  input  logic             select_b,
  output logic [ROW_W-1:0] row
);

  assign row = (row_a & {ROW_W{select_a}}) | (row_b & {ROW_W{select_b}});

endmodule

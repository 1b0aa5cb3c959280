// Clock select: test_clk when select is high, func_clk otherwise
module flu_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? test_clk : func_clk;

endmodule

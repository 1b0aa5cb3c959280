// Selector s = (x * T) >> 16, with x the flow hash or the pointer shifted up
// by eight. The product takes two stages, with the partial products of x
// and four-bit slices of T at edge 6 and their sum at edge 7.
module flu_pipe_scale
  import flu_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,

  // edge 5
  input  logic               valid,
  input  logic [HASH_W-1:0]  operand,
  input  logic [TOTAL_W-1:0] total,

  // edge 7
  output logic [TOTAL_W-1:0] select,
  output logic               no_route
);

  localparam int SLICE_W   = 4;
  localparam int SLICES    = (TOTAL_W + SLICE_W - 1) / SLICE_W;
  localparam int TOP_W     = TOTAL_W - SLICE_W * (SLICES - 1);
  localparam int TOP_LSB   = SLICE_W * (SLICES - 1);
  localparam int PARTIAL_W = HASH_W + SLICE_W;
  localparam int PRODUCT_W = HASH_W + TOTAL_W;

  // the top slice is narrower, and so is its partial product
  logic [PARTIAL_W-1:0]      partial [SLICES-1];
  logic [HASH_W+TOP_W-1:0]   partial_top;
  logic                      zero_6;
  logic [PRODUCT_W-1:0]      product;
  logic                      clk_partial;

  // partial products at edge 6
  flu_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (clk_partial)
  );

  always_ff @(posedge clk_partial) begin
    for (int k = 0; k < SLICES - 1; k++) begin
      partial[k] <= PARTIAL_W'(operand) * PARTIAL_W'(total[k*SLICE_W +: SLICE_W]);
    end
    partial_top <= (HASH_W+TOP_W)'(operand) * (HASH_W+TOP_W)'(total[TOP_LSB +: TOP_W]);
    zero_6      <= total == '0;
  end

  // sum at edge 7
  always_comb begin
    product = PRODUCT_W'(partial_top) << TOP_LSB;
    for (int k = 0; k < SLICES - 1; k++) begin
      product = product + (PRODUCT_W'(partial[k]) << (k * SLICE_W));
    end
  end

  always_ff @(posedge clk) begin
    select   <= product[PRODUCT_W-1 -: TOTAL_W];
    no_route <= zero_6;
  end

endmodule

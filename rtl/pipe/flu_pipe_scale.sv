// Selector s = (x * T) >> 16, with x the flow hash or the pointer shifted up
// by eight. The product takes two stages, with the partial products of x
// and four-bit slices of T at edge 6 and their sum at edge 7.
module flu_pipe_scale
  import flu_pkg::*;
(
  input  logic               clk,

  // edge 5
  input  logic [HASH_W-1:0]  operand,
  input  logic [TOTAL_W-1:0] total,

  // edge 7
  output logic [TOTAL_W-1:0] select,
  output logic               no_route
);

  localparam int SLICE_W   = 4;
  localparam int SLICES    = (TOTAL_W + SLICE_W - 1) / SLICE_W;
  localparam int PARTIAL_W = HASH_W + SLICE_W;
  localparam int PRODUCT_W = HASH_W + TOTAL_W;

  logic [SLICES*SLICE_W-1:0] total_wide;
  logic [PARTIAL_W-1:0]      partial [SLICES];
  logic                      zero_6;
  logic [PRODUCT_W-1:0]      product;

  assign total_wide = (SLICES*SLICE_W)'(total);

  // partial products at edge 6
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      partial[k] <= PARTIAL_W'(operand) * PARTIAL_W'(total_wide[k*SLICE_W +: SLICE_W]);
    end
    zero_6 <= total == '0;
  end

  // sum at edge 7
  always_comb begin
    product = '0;
    for (int k = 0; k < SLICES; k++) begin
      product = product + (PRODUCT_W'(partial[k]) << (k * SLICE_W));
    end
  end

  always_ff @(posedge clk) begin
    select   <= product[PRODUCT_W-1 -: TOTAL_W];
    no_route <= zero_6;
  end

endmodule

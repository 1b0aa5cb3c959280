// Group weighting and prefix sums. Each group's eligible count times its
// weight gives the group's share. The shares are summed into the total T,
// and within blocks of four groups into each group's place in its block and
// the block totals. The prefix of every group is the offset of its block
// plus its place in the block.
module flu_pipe_weigh
  import flu_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,

  // valid of the header at edges 3 to 6
  input  logic [6:3]              valid,

  // edge 3
  input  logic [LINKS-1:0]        eligible,
  input  logic [WEIGHT_ROW_W-1:0] weights,

  // edge 5
  output logic [TOTAL_W-1:0]      total,

  // edge 7
  output logic [TOTAL_W-1:0]      prefix [1:WEIGHT_GROUPS-1]
);

  localparam int COUNT_W = $clog2(LINKS_PER_GROUP + 1);
  localparam int SHARE_W = $clog2(LINKS_PER_GROUP * 15 + 1);
  localparam int BLOCK   = 4;
  localparam int BLOCKS  = WEIGHT_GROUPS / BLOCK;
  localparam int BLOCK_W = $clog2(BLOCK * LINKS_PER_GROUP * 15 + 1);

  // The places of groups 1 to 3 of a block and the offsets of blocks 1 and
  // up are packed at their own widths, so that no register holds a constant.
  function automatic int place_width(int k);
    return $clog2(k * LINKS_PER_GROUP * 15 + 1);
  endfunction

  function automatic int place_lsb(int k);
    int lsb;
    lsb = 0;
    for (int j = 1; j < k; j++) begin
      lsb = lsb + place_width(j);
    end
    return lsb;
  endfunction

  function automatic int offset_width(int q);
    return $clog2(q * BLOCK * LINKS_PER_GROUP * 15 + 1);
  endfunction

  function automatic int offset_lsb(int q);
    int lsb;
    lsb = 0;
    for (int r = 1; r < q; r++) begin
      lsb = lsb + offset_width(r);
    end
    return lsb;
  endfunction

  localparam int PLACES_W  = place_lsb(BLOCK);
  localparam int OFFSETS_W = offset_lsb(BLOCKS);

  logic [COUNT_W-1:0]   count [WEIGHT_GROUPS];
  logic [SHARE_W-1:0]   share_4 [WEIGHT_GROUPS];

  logic [TOTAL_W-1:0]   total_sum;
  logic [PLACES_W-1:0]  place_sum [BLOCKS];
  logic [BLOCK_W-1:0]   block_total_sum [BLOCKS];
  logic [PLACES_W-1:0]  place_5 [BLOCKS];
  logic [BLOCK_W-1:0]   block_total_5 [BLOCKS];

  logic [OFFSETS_W-1:0] offset_sum;
  logic [PLACES_W-1:0]  place_6 [BLOCKS];
  logic [OFFSETS_W-1:0] block_offset_6;

  logic                 clk_share;
  logic                 clk_sum;
  logic                 clk_offset;
  logic                 clk_prefix;

  // group shares at edge 4
  always_comb begin
    for (int g = 0; g < WEIGHT_GROUPS; g++) begin
      count[g] = '0;
      for (int i = 0; i < LINKS_PER_GROUP; i++) begin
        count[g] = count[g] + COUNT_W'(eligible[g*LINKS_PER_GROUP + i]);
      end
    end
  end

  flu_clock_gate u_gate_share (
    .clk         (clk),
    .enable      (valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_share)
  );

  always_ff @(posedge clk_share) begin
    for (int g = 0; g < WEIGHT_GROUPS; g++) begin
      share_4[g] <= SHARE_W'(count[g]) * SHARE_W'(weights[g*WEIGHT_W +: WEIGHT_W]);
    end
  end

  // total, places in the blocks and block totals at edge 5
  always_comb begin
    total_sum = '0;
    for (int g = 0; g < WEIGHT_GROUPS; g++) begin
      total_sum = total_sum + TOTAL_W'(share_4[g]);
    end
  end

  for (genvar q = 0; q < BLOCKS; q++) begin : g_block
    for (genvar k = 1; k < BLOCK; k++) begin : g_place
      localparam int WIDTH = place_width(k);
      localparam int LSB   = place_lsb(k);
      if (k == 1) begin : g_first
        assign place_sum[q][LSB +: WIDTH] = WIDTH'(share_4[q*BLOCK]);
      end else begin : g_next
        localparam int BELOW_WIDTH = place_width(k - 1);
        localparam int BELOW_LSB   = place_lsb(k - 1);
        assign place_sum[q][LSB +: WIDTH] = WIDTH'(place_sum[q][BELOW_LSB +: BELOW_WIDTH])
                                            + WIDTH'(share_4[q*BLOCK + k - 1]);
      end
    end
    assign block_total_sum[q] = BLOCK_W'(place_sum[q][place_lsb(BLOCK - 1) +: place_width(BLOCK - 1)])
                                + BLOCK_W'(share_4[q*BLOCK + BLOCK - 1]);
  end

  flu_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    total         <= total_sum;
    place_5       <= place_sum;
    block_total_5 <= block_total_sum;
  end

  // block offsets at edge 6
  for (genvar q = 1; q < BLOCKS; q++) begin : g_offset
    localparam int WIDTH = offset_width(q);
    localparam int LSB   = offset_lsb(q);
    if (q == 1) begin : g_first
      assign offset_sum[LSB +: WIDTH] = WIDTH'(block_total_5[0]);
    end else begin : g_next
      localparam int BELOW_WIDTH = offset_width(q - 1);
      localparam int BELOW_LSB   = offset_lsb(q - 1);
      assign offset_sum[LSB +: WIDTH] = WIDTH'(offset_sum[BELOW_LSB +: BELOW_WIDTH]) + WIDTH'(block_total_5[q-1]);
    end
  end

  flu_clock_gate u_gate_offset (
    .clk         (clk),
    .enable      (valid[5]),
    .test_enable (scan_en),
    .gated_clk   (clk_offset)
  );

  always_ff @(posedge clk_offset) begin
    place_6        <= place_5;
    block_offset_6 <= offset_sum;
  end

  // group prefixes at edge 7, each at its own width. Group 0 starts at 0
  // and has no register.
  flu_clock_gate u_gate_prefix (
    .clk         (clk),
    .enable      (valid[6]),
    .test_enable (scan_en),
    .gated_clk   (clk_prefix)
  );

  for (genvar g = 1; g < WEIGHT_GROUPS; g++) begin : g_prefix
    localparam int Q     = g / BLOCK;
    localparam int K     = g % BLOCK;
    localparam int WIDTH = $clog2(g * LINKS_PER_GROUP * 15 + 1);

    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] prefix_q;

    if (Q == 0) begin : g_place
      assign sum = WIDTH'(place_6[0][place_lsb(K) +: place_width(K)]);
    end else if (K == 0) begin : g_offset
      assign sum = WIDTH'(block_offset_6[offset_lsb(Q) +: offset_width(Q)]);
    end else begin : g_both
      assign sum = WIDTH'(block_offset_6[offset_lsb(Q) +: offset_width(Q)])
                   + WIDTH'(place_6[Q][place_lsb(K) +: place_width(K)]);
    end

    always_ff @(posedge clk_prefix) begin
      prefix_q <= sum;
    end

    assign prefix[g] = TOTAL_W'(prefix_q);
  end

endmodule

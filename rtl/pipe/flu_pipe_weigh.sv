// Group weighting and prefix sums. Each group's eligible count times its
// weight gives the group's share. The shares are summed into the total T,
// and within blocks of four groups into each group's place in its block and
// the block totals. The prefix of every group is the offset of its block
// plus its place in the block.
module flu_pipe_weigh
  import flu_pkg::*;
(
  input  logic                    clk,

  // edge 3
  input  logic [LINKS-1:0]        eligible,
  input  logic [WEIGHT_ROW_W-1:0] weights,

  // edge 5
  output logic [TOTAL_W-1:0]      total,

  // edge 7
  output logic [TOTAL_W-1:0]      prefix [WEIGHT_GROUPS]
);

  localparam int COUNT_W = $clog2(LINKS_PER_GROUP + 1);
  localparam int SHARE_W = $clog2(LINKS_PER_GROUP * 15 + 1);
  localparam int BLOCK   = 4;
  localparam int BLOCKS  = WEIGHT_GROUPS / BLOCK;
  localparam int BLOCK_W = $clog2(BLOCK * LINKS_PER_GROUP * 15 + 1);

  logic [COUNT_W-1:0] count [WEIGHT_GROUPS];
  logic [SHARE_W-1:0] share_4 [WEIGHT_GROUPS];

  logic [TOTAL_W-1:0] total_sum;
  logic [BLOCK_W-1:0] place_sum [WEIGHT_GROUPS];
  logic [BLOCK_W-1:0] place_5 [WEIGHT_GROUPS];
  logic [BLOCK_W-1:0] block_total_5 [BLOCKS];

  logic [TOTAL_W-1:0] offset_sum [BLOCKS];
  logic [BLOCK_W-1:0] place_6 [WEIGHT_GROUPS];
  logic [TOTAL_W-1:0] block_offset_6 [BLOCKS];

  // group shares at edge 4
  always_comb begin
    for (int g = 0; g < WEIGHT_GROUPS; g++) begin
      count[g] = '0;
      for (int i = 0; i < LINKS_PER_GROUP; i++) begin
        count[g] = count[g] + COUNT_W'(eligible[g*LINKS_PER_GROUP + i]);
      end
    end
  end

  always_ff @(posedge clk) begin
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
    for (int q = 0; q < BLOCKS; q++) begin
      place_sum[q*BLOCK] = '0;
      for (int k = 1; k < BLOCK; k++) begin
        place_sum[q*BLOCK + k] = place_sum[q*BLOCK + k - 1] + BLOCK_W'(share_4[q*BLOCK + k - 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    total   <= total_sum;
    place_5 <= place_sum;
    for (int q = 0; q < BLOCKS; q++) begin
      block_total_5[q] <= place_sum[q*BLOCK + BLOCK - 1] + BLOCK_W'(share_4[q*BLOCK + BLOCK - 1]);
    end
  end

  // block offsets at edge 6
  always_comb begin
    offset_sum[0] = '0;
    for (int q = 1; q < BLOCKS; q++) begin
      offset_sum[q] = offset_sum[q-1] + TOTAL_W'(block_total_5[q-1]);
    end
  end

  always_ff @(posedge clk) begin
    place_6        <= place_5;
    block_offset_6 <= offset_sum;
  end

  // group prefixes at edge 7
  always_ff @(posedge clk) begin
    for (int g = 0; g < WEIGHT_GROUPS; g++) begin
      prefix[g] <= block_offset_6[g / BLOCK] + TOTAL_W'(place_6[g]);
    end
  end

endmodule

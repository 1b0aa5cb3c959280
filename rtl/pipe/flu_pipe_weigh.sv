// Group weighting and prefix sums. Each group's eligible count times its
// weight gives the group's share, the shares are summed within blocks of
// four groups, and the block totals give the total T and the offset of each
// block. The prefix of every group is the block offset plus its place in
// the block.
module flu_pipe_weigh
  import flu_pkg::*;
(
  input  logic                    clk,

  // edge 3
  input  logic [LINKS-1:0]        eligible,
  input  logic [WEIGHT_ROW_W-1:0] weights,

  // edge 6
  output logic [TOTAL_W-1:0]      total,

  // edge 8
  output logic [TOTAL_W-1:0]      prefix [WEIGHT_GROUPS]
);

  localparam int COUNT_W  = $clog2(LINKS_PER_GROUP + 1);
  localparam int SHARE_W  = $clog2(LINKS_PER_GROUP * 15 + 1);
  localparam int BLOCK    = 4;
  localparam int BLOCKS   = WEIGHT_GROUPS / BLOCK;
  localparam int BLOCK_W  = $clog2(BLOCK * LINKS_PER_GROUP * 15 + 1);

  logic [COUNT_W-1:0] count [WEIGHT_GROUPS];
  logic [SHARE_W-1:0] share_4 [WEIGHT_GROUPS];

  logic [BLOCK_W-1:0] place_5 [WEIGHT_GROUPS];
  logic [BLOCK_W-1:0] block_total_5 [BLOCKS];

  logic [BLOCK_W-1:0] place_6 [WEIGHT_GROUPS];
  logic [BLOCK_W-1:0] block_total_6 [BLOCKS];

  logic [BLOCK_W-1:0] place_7 [WEIGHT_GROUPS];
  logic [TOTAL_W-1:0] block_offset_7 [BLOCKS];

  // edge 4: group shares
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

  // edge 5: place of each group in its block, block totals
  always_ff @(posedge clk) begin
    for (int q = 0; q < BLOCKS; q++) begin
      place_5[q*BLOCK] <= '0;
      for (int k = 1; k < BLOCK; k++) begin
        place_5[q*BLOCK + k] <= place_5_sum(q, k);
      end
      block_total_5[q] <= place_5_sum(q, BLOCK);
    end
  end

  function automatic logic [BLOCK_W-1:0] place_5_sum(int q, int k);
    logic [BLOCK_W-1:0] sum;
    sum = '0;
    for (int j = 0; j < k; j++) begin
      sum = sum + BLOCK_W'(share_4[q*BLOCK + j]);
    end
    return sum;
  endfunction

  // edge 6: total
  always_ff @(posedge clk) begin
    place_6       <= place_5;
    block_total_6 <= block_total_5;
    total         <= total_sum();
  end

  function automatic logic [TOTAL_W-1:0] total_sum();
    logic [TOTAL_W-1:0] sum;
    sum = '0;
    for (int q = 0; q < BLOCKS; q++) begin
      sum = sum + TOTAL_W'(block_total_5[q]);
    end
    return sum;
  endfunction

  // edge 7: block offsets
  always_ff @(posedge clk) begin
    place_7 <= place_6;
    for (int q = 0; q < BLOCKS; q++) begin
      block_offset_7[q] <= block_offset_sum(q);
    end
  end

  function automatic logic [TOTAL_W-1:0] block_offset_sum(int q);
    logic [TOTAL_W-1:0] sum;
    sum = '0;
    for (int r = 0; r < q; r++) begin
      sum = sum + TOTAL_W'(block_total_6[r]);
    end
    return sum;
  endfunction

  // edge 8: group prefixes
  always_ff @(posedge clk) begin
    for (int g = 0; g < WEIGHT_GROUPS; g++) begin
      prefix[g] <= block_offset_7[g / BLOCK] + TOTAL_W'(place_7[g]);
    end
  end

endmodule

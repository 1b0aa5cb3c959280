// Group and link search and the result. Edge 8 finds the group whose prefix
// range holds s and the offset of s in it. Every eligible link of that group
// weighs the group's weight w, so the chosen link is the r-th eligible one
// with r * w <= offset < (r + 1) * w. Edge 9 compares the offset with the
// multiples of w and ranks the links, and edge 10 picks the link and builds
// the result.
module flu_pipe_search
  import flu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // edge 7
  input  logic                    valid,
  input  logic [TOTAL_W-1:0]      select,
  input  logic [TOTAL_W-1:0]      prefix [1:WEIGHT_GROUPS-1],
  input  logic                    no_route,
  input  logic [LINKS-1:0]        eligible,
  input  logic [WEIGHT_ROW_W-1:0] weights,
  input  logic [1:0]              mode,
  input  logic [LINK_W-1:0]       source,
  input  logic [TAG_W-1:0]        tag,

  // edge 10
  output logic                    res_valid,
  output logic [RES_W-1:0]        res_data,

  output logic                    busy
);

  localparam int SHARE_W = $clog2(LINKS_PER_GROUP * 15 + 1);
  localparam int INDEX_W = LINK_W - GROUP_W;

  // rank of link i among the group's eligible links, at most i, packed at
  // its own width so that no register holds a constant
  function automatic int rank_width(int i);
    return $clog2(i + 1);
  endfunction

  function automatic int rank_lsb(int i);
    int lsb;
    lsb = 0;
    for (int j = 1; j < i; j++) begin
      lsb = lsb + rank_width(j);
    end
    return lsb;
  endfunction

  localparam int RANKS_W = rank_lsb(LINKS_PER_GROUP);
  localparam int STEP_W  = $clog2(LINKS_PER_GROUP);

  function automatic int count_below(logic [LINKS_PER_GROUP-1:0] links, int i);
    int count;
    count = 0;
    for (int j = 0; j < i; j++) begin
      count = count + int'(links[j]);
    end
    return count;
  endfunction

  logic [TOTAL_W:0]             difference [WEIGHT_GROUPS];
  logic [WEIGHT_GROUPS:0]       reached;
  logic [WEIGHT_GROUPS-1:0]     found;
  logic [SHARE_W-1:0]           offset;
  logic [WEIGHT_W-1:0]          weight;
  logic [LINKS_PER_GROUP-1:0]   members;
  logic [GROUP_W-1:0]           group;
  logic [1:0]                   status;

  logic                         valid_8;
  logic [SHARE_W-1:0]           offset_8;
  logic [WEIGHT_W-1:0]          weight_8;
  logic [LINKS_PER_GROUP-1:0]   members_8;
  logic [GROUP_W-1:0]           group_8;
  logic [1:0]                   status_8;
  logic [1:0]                   mode_8;
  logic [LINK_W-1:0]            source_8;
  logic [TAG_W-1:0]             tag_8;
  logic                         parity_8;

  logic [LINKS_PER_GROUP-1:1]   above;
  logic [RANKS_W-1:0]           ranks;

  logic                         valid_9;
  logic [LINKS_PER_GROUP-1:1]   above_9;
  logic [LINKS_PER_GROUP-1:0]   step;
  logic [RANKS_W-1:0]           ranks_9;
  logic [LINKS_PER_GROUP-1:0]   members_9;
  logic [GROUP_W-1:0]           group_9;
  logic [1:0]                   status_9;
  logic [1:0]                   mode_9;
  logic [LINK_W-1:0]            source_9;
  logic [TAG_W-1:0]             tag_9;
  logic                         parity_9;

  logic [LINKS_PER_GROUP-1:0]   chosen;
  logic [INDEX_W-1:0]           index;
  logic [LINK_W-1:0]            link;
  logic [RES_W-1:0]             result;

  logic                         clk_group;
  logic                         clk_rank;

  // Group search at edge 8. The prefixes never decrease, so the groups that
  // s has reached form a run from group 0, and the chosen group ends it.
  always_comb begin
    difference[0] = {1'b0, select};
    reached[0]    = 1'b1;
    for (int g = 1; g < WEIGHT_GROUPS; g++) begin
      difference[g] = {1'b0, select} - {1'b0, prefix[g]};
      reached[g]    = !difference[g][TOTAL_W];
    end
    reached[WEIGHT_GROUPS] = 1'b0;
    for (int g = 0; g < WEIGHT_GROUPS; g++) begin
      found[g] = reached[g] && !reached[g+1];
    end
  end

  always_comb begin
    offset  = '0;
    weight  = '0;
    members = '0;
    group   = '0;
    for (int g = 0; g < WEIGHT_GROUPS; g++) begin
      offset  = offset | (difference[g][SHARE_W-1:0] & {SHARE_W{found[g]}});
      weight  = weight | (weights[g*WEIGHT_W +: WEIGHT_W] & {WEIGHT_W{found[g]}});
      members = members | (eligible[g*LINKS_PER_GROUP +: LINKS_PER_GROUP] & {LINKS_PER_GROUP{found[g]}});
      group   = group | (GROUP_W'(g) & {GROUP_W{found[g]}});
    end
  end

  always_comb begin
    if (mode[1]) begin
      status = STATUS_BAD_MODE;
    end else if (no_route) begin
      status = STATUS_NO_ROUTE;
    end else begin
      status = STATUS_OK;
    end
  end

  flu_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (clk_group)
  );

  always_ff @(posedge clk_group) begin
    offset_8  <= offset;
    weight_8  <= weight;
    members_8 <= members;
    group_8   <= group;
    status_8  <= status;
    mode_8    <= mode;
    source_8  <= source;
    tag_8     <= tag;
    parity_8  <= ^{mode, source, tag};
  end

  // offset against the multiples of w and rank of each link, edge 9
  always_comb begin
    for (int k = 1; k < LINKS_PER_GROUP; k++) begin
      above[k] = offset_8 >= SHARE_W'(k) * SHARE_W'(weight_8);
    end
  end

  for (genvar i = 1; i < LINKS_PER_GROUP; i++) begin : g_rank
    localparam int WIDTH = rank_width(i);
    assign ranks[rank_lsb(i) +: WIDTH] = WIDTH'(count_below(members_8, i));
  end

  flu_clock_gate u_gate_rank (
    .clk         (clk),
    .enable      (valid_8),
    .test_enable (scan_en),
    .gated_clk   (clk_rank)
  );

  always_ff @(posedge clk_rank) begin
    above_9   <= above;
    ranks_9   <= ranks;
    members_9 <= members_8;
    group_9   <= group_8;
    status_9  <= status_8;
    mode_9    <= mode_8;
    source_9  <= source_8;
    tag_9     <= tag_8;
    parity_9  <= parity_8;
  end

  // link pick and result, edge 10
  always_comb begin
    step[0] = !above_9[1];
    for (int k = 1; k < LINKS_PER_GROUP - 1; k++) begin
      step[k] = above_9[k] && !above_9[k+1];
    end
    step[LINKS_PER_GROUP-1] = above_9[LINKS_PER_GROUP-1];
  end

  assign chosen[0] = members_9[0] && step[0];

  for (genvar i = 1; i < LINKS_PER_GROUP; i++) begin : g_pick
    assign chosen[i] = members_9[i] && step[STEP_W'(ranks_9[rank_lsb(i) +: rank_width(i)])];
  end

  always_comb begin
    index = '0;
    for (int i = 0; i < LINKS_PER_GROUP; i++) begin
      index = index | (INDEX_W'(i) & {INDEX_W{chosen[i]}});
    end
  end

  assign link = (status_9 == STATUS_OK) ? {group_9, index} : '0;

  always_comb begin
    result = '0;
    result[RES_TAG_LSB +: TAG_W]     = tag_9;
    result[RES_SRC_LSB +: LINK_W]    = source_9;
    result[RES_LINK_LSB +: LINK_W]   = link;
    result[RES_MODE_LSB +: 2]        = mode_9;
    result[RES_STATUS_LSB +: 2]      = status_9;
    result[RES_PARITY_BIT]           = parity_9 ^ (^status_9) ^ (^link);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_8   <= 1'b0;
      valid_9   <= 1'b0;
      res_valid <= 1'b0;
      res_data  <= '0;
    end else begin
      valid_8   <= valid;
      valid_9   <= valid_8;
      res_valid <= valid_9;
      res_data  <= result & {RES_W{valid_9}};
    end
  end

  assign busy = valid_8 || valid_9 || res_valid;

endmodule

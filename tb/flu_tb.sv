`timescale 1ns/1ps
// Self-checking testbench of flu_top
module flu_tb;
  import flu_pkg::*;
  import flu_ref_pkg::*;

  // figures of the specification
  localparam int INIT_CYCLES        = 256;
  localparam int LATENCY_LIMIT      = 14;
  localparam int MBIST_LIMIT        = 20000;
  localparam int CORE_RESET_CYCLES  = 8;
  localparam int AXI_RESET_CYCLES   = 4;
  localparam int RESET_GRACE        = 6;
  localparam int LINK_DELAY         = 16;
  localparam int MESSAGE_BOUND      = 1400;
  localparam int ONE_BANK_BOUND     = 4200;

  // bench limits
  localparam int AXI_TIMEOUT        = 3000;
  localparam int POINTER_STATES     = 32;
  localparam int MAX_FAILURES       = 10;
  localparam int NEVER              = 32'h7fffffff;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONFIG       = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_KA_PRESCALE  = 12'h010;
  localparam logic [11:0] REG_KA_TIMEOUT   = 12'h014;
  localparam logic [11:0] REG_LINK_UP      = 12'h020;
  localparam logic [11:0] REG_LINK_STATUS  = 12'h030;
  localparam logic [11:0] REG_MSG_COUNT    = 12'h040;
  localparam logic [11:0] REG_MSG_ERRORS   = 12'h044;
  localparam logic [11:0] REG_TAB_CMD      = 12'h080;
  localparam logic [11:0] REG_TAB_TARGET   = 12'h084;
  localparam logic [11:0] REG_TAB_DATA     = 12'h090;
  localparam logic [11:0] REG_MBIST_CTRL   = 12'h0C0;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h0C4;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h0C8;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam int TARGET_ENGINE = 4;

  // design ports
  logic                   clk = 1'b0;
  logic                   aclk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   aresetn = 1'b0;
  logic [PIPES-1:0]       hdr_valid = '0;
  logic [PIPES-1:0]       hdr_ready;
  logic [HDR_W-1:0]       hdr_data [PIPES];
  logic [PIPES-1:0]       res_valid;
  logic [RES_W-1:0]       res_data [PIPES];
  logic                   rm_valid = 1'b0;
  logic                   rm_ready;
  logic [LINK_W-1:0]      rm_link = '0;
  logic                   rm_last = 1'b0;
  logic [ROW_W-1:0]       rm_data = '0;
  logic [LINKS-1:0]       link_status = '1;
  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr = '0;
  logic                   s_axi_wvalid = 1'b0;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata = '0;
  logic [3:0]             s_axi_wstrb = '0;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready = 1'b0;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr = '0;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready = 1'b0;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  flu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .hdr0_valid    (hdr_valid[0]),
    .hdr0_ready    (hdr_ready[0]),
    .hdr0_data     (hdr_data[0]),
    .hdr1_valid    (hdr_valid[1]),
    .hdr1_ready    (hdr_ready[1]),
    .hdr1_data     (hdr_data[1]),
    .hdr2_valid    (hdr_valid[2]),
    .hdr2_ready    (hdr_ready[2]),
    .hdr2_data     (hdr_data[2]),
    .hdr3_valid    (hdr_valid[3]),
    .hdr3_ready    (hdr_ready[3]),
    .hdr3_data     (hdr_data[3]),
    .res0_valid    (res_valid[0]),
    .res0_data     (res_data[0]),
    .res1_valid    (res_valid[1]),
    .res1_data     (res_data[1]),
    .res2_valid    (res_valid[2]),
    .res2_data     (res_data[2]),
    .res3_valid    (res_valid[3]),
    .res3_data     (res_data[3]),
    .rm_valid      (rm_valid),
    .rm_ready      (rm_ready),
    .rm_link       (rm_link),
    .rm_last       (rm_last),
    .rm_data       (rm_data),
    .link_status   (link_status),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // clocks, cycle count, random numbers, failures

  real         period_ns = 0.8889;
  int          cyc = 0;
  string       test_name = "";
  int          failures = 0;
  int          max_cycles = 200000;
  logic [63:0] rng = 64'h2545_F491_4F6C_DD1D;

  // aclk rises with every other clk edge, in the same time step
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cyc = cyc + 1;
      clk = 1'b1;
      aclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      cyc = cyc + 1;
      clk = 1'b1;
      aclk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  function automatic logic [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  function automatic int rnd_below(int n);
    return int'(rnd() % n);
  endfunction

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cyc, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %0d failures, stopping", failures);
      $finish;
    end
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cyc > max_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d in test %s", cyc, test_name);
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // reference state: what every pipe must converge to, and how long each
  // change may take to arrive

  logic [ROW_W-1:0] m_reach [DESTS];
  logic [ROW_W-1:0] r_mask  [DESTS];
  int               r_until [DESTS];
  logic [LINKS-1:0] alive = '0;
  logic [LINKS-1:0] lv = '0;
  int               l_until [LINKS];
  bit               l_rise  [LINKS];
  int               eng_end = 0;

  logic [ROW_W-1:0] w_new  [PIPES][DESTS/2];
  logic [ROW_W-1:0] w_old  [PIPES][DESTS/2];
  int               w_t0   [PIPES][DESTS/2];
  int               w_t1   [PIPES][DESTS/2];
  bit               w_seen [PIPES][DESTS/2];

  // pointer: a set of possible values, flagged when after the pending write
  logic [POINTER_W-1:0] ps_v [PIPES][DESTS][POINTER_STATES];
  bit                   ps_f [PIPES][DESTS][POINTER_STATES];
  int                   ps_n [PIPES][DESTS];

  // software pointer access in flight
  bit                   sw_on = 0;
  bit                   sw_write = 0;
  int                   sw_pipe = 0;
  int                   sw_base = 0;
  int                   sw_t0 = NEVER;
  int                   sw_t1 = NEVER;
  logic [POINTER_W-1:0] sw_value [8];
  logic [255:0]         sw_allowed [8];

  int exp_msg_count = 0;
  int reasm_count = 0;
  bit reasm_discard = 0;
  int exp_msg_errors = 0;
  int weak_checks = 0;
  int checked = 0;

  task automatic model_init();
    for (int d = 0; d < DESTS; d++) begin
      m_reach[d] = '0;
      r_mask[d] = '0;
      r_until[d] = -1;
    end
    for (int i = 0; i < LINKS; i++) begin
      l_until[i] = -1;
      l_rise[i] = 0;
    end
    alive = '0;
    lv = '0;
    eng_end = 0;
    for (int p = 0; p < PIPES; p++) begin
      for (int r = 0; r < DESTS/2; r++) begin
        w_new[p][r] = {(ROW_W/WEIGHT_W){4'h1}};
        w_old[p][r] = {(ROW_W/WEIGHT_W){4'h1}};
        w_t0[p][r] = NEVER;
        w_t1[p][r] = NEVER;
        w_seen[p][r] = 0;
      end
      for (int d = 0; d < DESTS; d++) begin
        ps_v[p][d][0] = '0;
        ps_f[p][d][0] = 0;
        ps_n[p][d] = 1;
      end
    end
    sw_on = 0;
    exp_msg_count = 0;
    exp_msg_errors = 0;
    reasm_count = 0;
    reasm_discard = 0;
  endtask

  // a reach bit change, visible in the pipes at some time up to deadline
  function automatic void reach_change(int d, logic [ROW_W-1:0] changed, int deadline);
    if (changed == '0)
      return;
    if (r_until[d] < cyc)
      r_mask[d] = changed;
    else
      r_mask[d] = r_mask[d] | changed;
    if (deadline > r_until[d])
      r_until[d] = deadline;
  endfunction

  function automatic void link_change(int i, logic value, int deadline, bit rise_with_column);
    if (lv[i] == value)
      return;
    lv[i] = value;
    l_until[i] = deadline;
    l_rise[i] = rise_with_column;
  endfunction

  // message applied: the column of link L and, when it was down, the link
  function automatic void apply_message(int link, logic [DESTS-1:0] column);
    int start;
    int deadline;
    start = (eng_end > cyc) ? eng_end : cyc;
    eng_end = start + MESSAGE_BOUND;
    deadline = eng_end;
    for (int d = 0; d < DESTS; d++) begin
      if (m_reach[d][link] != column[d]) begin
        logic [ROW_W-1:0] bit_mask;
        bit_mask = '0;
        bit_mask[link] = 1'b1;
        reach_change(d, bit_mask, deadline);
        m_reach[d][link] = column[d];
      end
    end
    alive[link] = 1'b1;
    if (link_status[link])
      link_change(link, 1'b1, deadline + LINK_DELAY, 1);
    exp_msg_count++;
  endfunction

  // ------------------------------------------------------------------
  // lookup check

  logic [PIPES-1:0] res_seen_x = '0;

  function automatic logic [ROW_W-1:0] weight_row_at(int p, int r, int tc, int choice);
    if (w_t0[p][r] == NEVER || tc > w_t1[p][r] || w_seen[p][r])
      return choice == 0 ? w_new[p][r] : 'x;
    if (tc < w_t0[p][r])
      return choice == 0 ? w_old[p][r] : 'x;
    return choice == 0 ? w_old[p][r] : w_new[p][r];
  endfunction

  function automatic bit pointer_state_allowed(int p, int d, int k, int tc);
    if (!(sw_on && sw_write && sw_pipe == p && (d & ~7) == sw_base))
      return 1;
    if (tc < sw_t0 && ps_f[p][d][k])
      return 0;
    if (tc > sw_t1 && !ps_f[p][d][k])
      return 0;
    return 1;
  endfunction

  function automatic void pointer_add(int p, int d, logic [POINTER_W-1:0] value, bit flag,
                                      ref logic [POINTER_W-1:0] values [POINTER_STATES],
                                      ref bit flags [POINTER_STATES], ref int n);
    for (int k = 0; k < n; k++)
      if (values[k] == value && flags[k] == flag)
        return;
    if (n < POINTER_STATES) begin
      values[n] = value;
      flags[n] = flag;
      n++;
    end
  endfunction

  function automatic string describe(logic [HDR_W-1:0] h);
    return $sformatf("dest %0d hash %h mode %0d src %0d tag %0d", h[HDR_DEST_LSB +: DEST_W],
                     h[HDR_HASH_LSB +: HASH_W], h[HDR_MODE_LSB +: 2], h[HDR_SRC_LSB +: LINK_W],
                     h[HDR_TAG_LSB +: TAG_W]);
  endfunction

  task automatic check_result(int p, logic [HDR_W-1:0] h, int tc, logic [RES_W-1:0] got);
    int               d;
    int               r;
    logic [1:0]       mode;
    logic [LINKS-1:0] known;
    logic [LINKS-1:0] unknown;
    int               unknown_index [LINKS];
    int               n_unknown;
    bit               matched;
    bit               match_state [POINTER_STATES];
    bit               match_weight [2];
    int               n_states;
    logic [RES_W-1:0] first_expected;

    checked++;
    d = int'(h[HDR_DEST_LSB +: DEST_W]);
    r = d >> 1;
    mode = h[HDR_MODE_LSB +: 2];

    if (mode > MODE_POINTER) begin
      first_expected = lookup(h, '0, '0, '0);
      if (got !== first_expected)
        fail($sformatf("pipe %0d result %h, expected %h for %s", p, got, first_expected, describe(h)));
      return;
    end

    // eligible links: known ones, and those that may be either way
    known = '0;
    unknown = '0;
    n_unknown = 0;
    for (int i = 0; i < LINKS; i++) begin
      bit link_open;
      bit reach_open;
      bit link_may;
      bit reach_may;
      link_open = l_until[i] >= tc;
      reach_open = (r_until[d] >= tc) && r_mask[d][i] && !(link_open && l_rise[i]);
      link_may = link_open || lv[i];
      reach_may = reach_open || m_reach[d][i];
      if (!link_open && !reach_open)
        known[i] = lv[i] && m_reach[d][i];
      else if (link_may && reach_may) begin
        unknown[i] = 1'b1;
        unknown_index[n_unknown] = i;
        n_unknown++;
      end
    end

    n_states = (mode == MODE_POINTER) ? ps_n[p][d] : 1;
    for (int k = 0; k < POINTER_STATES; k++)
      match_state[k] = 0;
    match_weight[0] = 0;
    match_weight[1] = 0;
    matched = 0;
    first_expected = 'x;

    if (n_unknown > 10) begin
      // too many open bits to enumerate: accept a route over a possible link
      logic [LINK_W-1:0] link;
      logic [1:0]        status;
      weak_checks++;
      link = got[RES_LINK_LSB +: LINK_W];
      status = got[RES_STATUS_LSB +: 2];
      matched = (^got === 1'b0) && got[RES_TAG_LSB +: TAG_W] == h[HDR_TAG_LSB +: TAG_W]
                && got[RES_SRC_LSB +: LINK_W] == h[HDR_SRC_LSB +: LINK_W]
                && got[RES_MODE_LSB +: 2] == mode
                && ((status == STATUS_OK && (known[link] || unknown[link]))
                    || (status == STATUS_NO_ROUTE && known == '0 && link == '0));
      for (int k = 0; k < n_states; k++)
        match_state[k] = pointer_state_allowed(p, d, k, tc);
    end else begin
      for (int wc = 0; wc < 2; wc++) begin
        logic [ROW_W-1:0] wrow;
        wrow = weight_row_at(p, r, tc, wc);
        if ($isunknown(wrow))
          continue;
        for (int k = 0; k < n_states; k++) begin
          logic [POINTER_W-1:0] pointer;
          if (mode == MODE_POINTER && !pointer_state_allowed(p, d, k, tc))
            continue;
          pointer = (mode == MODE_POINTER) ? ps_v[p][d][k] : '0;
          for (int combo = 0; combo < (1 << n_unknown); combo++) begin
            logic [LINKS-1:0] eligible;
            logic [RES_W-1:0] expected;
            eligible = known;
            for (int u = 0; u < n_unknown; u++)
              eligible[unknown_index[u]] = combo[u];
            expected = lookup(h, eligible, dest_weights(wrow, DEST_W'(d)), pointer);
            if ($isunknown(first_expected))
              first_expected = expected;
            if (got === expected) begin
              matched = 1;
              match_state[k] = 1;
              match_weight[wc] = 1;
            end
          end
        end
      end
    end

    if (!matched) begin
      fail($sformatf("pipe %0d result %h, expected %h for %s taken at %0d (open links %0d, pointer states %0d)",
                     p, got, first_expected, describe(h), tc, n_unknown, n_states));
      return;
    end

    if (match_weight[1] && !match_weight[0])
      w_seen[p][r] = 1;

    // advance the pointer states that explain the result
    if (mode == MODE_POINTER) begin
      logic [POINTER_W-1:0] values [POINTER_STATES];
      bit                   flags [POINTER_STATES];
      int                   n;
      n = 0;
      for (int k = 0; k < n_states; k++)
        if (match_state[k])
          pointer_add(p, d, ps_v[p][d][k] + 1'b1, ps_f[p][d][k], values, flags, n);
      if (sw_on && sw_write && sw_pipe == p && (d & ~7) == sw_base && tc <= sw_t1)
        pointer_add(p, d, sw_value[d & 7], 1, values, flags, n);
      for (int k = 0; k < n; k++) begin
        ps_v[p][d][k] = values[k];
        ps_f[p][d][k] = flags[k];
      end
      ps_n[p][d] = n;
      if (sw_on && !sw_write && sw_pipe == p && (d & ~7) == sw_base && tc >= sw_t0 && tc <= sw_t1)
        for (int k = 0; k < n; k++)
          sw_allowed[d & 7][values[k]] = 1'b1;
      if (sw_on && !sw_write && sw_pipe == p && (d & ~7) == sw_base && tc < sw_t0) begin
        sw_allowed[d & 7] = '0;
        for (int k = 0; k < n; k++)
          sw_allowed[d & 7][values[k]] = 1'b1;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // header drivers and result monitors

  typedef struct packed {
    logic [HDR_W-1:0] h;
    int               tc;
  } taken_t;

  typedef struct packed {
    logic             valid;
    logic [HDR_W-1:0] h;
  } slot_t;

  taken_t          expected_q [PIPES][$];
  slot_t           directed_q [PIPES][$];
  bit              gen_on [PIPES];
  int              gen_percent [PIPES];
  logic [DEST_W-1:0] gen_and [PIPES];
  logic [DEST_W-1:0] gen_or [PIPES];
  logic [3:0]      gen_modes [PIPES];
  int              gen_hot [PIPES];
  logic [DEST_W-1:0] hot_dest [16];
  int              hot_count = 0;
  logic [TAG_W-1:0] tag_next [PIPES];

  int              taken_count [PIPES];
  int              result_count [PIPES];
  int              latency_max = 0;
  int              latency_min = NEVER;
  bit              flush_pending = 0;
  int              flush_at = NEVER;
  bit              core_quiet = 0;
  bit              mbist_watch = 0;
  bit              mbist_held = 0;
  bit              mbist_model_cleared = 0;
  int              ready_low_run [PIPES];

  initial begin
    for (int p = 0; p < PIPES; p++) begin
      hdr_data[p] = '0;
      gen_on[p] = 0;
      gen_percent[p] = 100;
      gen_and[p] = '1;
      gen_or[p] = '0;
      gen_modes[p] = 4'b0011;
      gen_hot[p] = 0;
      tag_next[p] = TAG_W'(p * 1000);
      taken_count[p] = 0;
      result_count[p] = 0;
      ready_low_run[p] = 0;
    end
    for (int k = 0; k < 16; k++)
      hot_dest[k] = '0;
  end

  function automatic logic [HDR_W-1:0] make_header(int p, logic [DEST_W-1:0] dest, logic [HASH_W-1:0] hash,
                                                   logic [1:0] mode);
    logic [HDR_W-1:0] h;
    h = '0;
    h[HDR_DEST_LSB +: DEST_W] = dest;
    h[HDR_HASH_LSB +: HASH_W] = hash;
    h[HDR_MODE_LSB +: 2] = mode;
    h[HDR_SRC_LSB +: LINK_W] = LINK_W'(rnd());
    h[HDR_TAG_LSB +: TAG_W] = tag_next[p];
    tag_next[p] = tag_next[p] + 1'b1;
    return h;
  endfunction

  function automatic logic [HDR_W-1:0] random_header(int p);
    logic [DEST_W-1:0] dest;
    logic [HASH_W-1:0] hash;
    logic [1:0]        mode;
    int                pick;
    if (gen_hot[p] > 0 && hot_count > 0)
      dest = hot_dest[rnd_below(hot_count)];
    else
      dest = (DEST_W'(rnd()) & gen_and[p]) | gen_or[p];
    pick = rnd_below(16);
    hash = pick == 0 ? 16'h0000 : pick == 1 ? 16'hFFFF : HASH_W'(rnd());
    do
      mode = 2'(rnd());
    while (!gen_modes[p][mode]);
    return make_header(p, dest, hash, mode);
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      bit taken;

      // header taken at this edge
      taken = hdr_valid[p] === 1'b1 && hdr_ready[p] === 1'b1;
      if (rst_n === 1'b1 && $isunknown(hdr_ready[p]) && !core_quiet)
        fail($sformatf("hdr%0d_ready unknown", p));
      if (taken) begin
        if (mbist_watch && mbist_held && !mbist_model_cleared) begin
          for (int q = 0; q < PIPES; q++)
            if (expected_q[q].size() != 0)
              fail($sformatf("pipe %0d still had %0d lookups when headers were taken again after MBIST",
                             q, expected_q[q].size()));
          model_init();
          mbist_model_cleared = 1;
        end
        if (core_quiet)
          fail($sformatf("pipe %0d took a header while the core was in reset or initialization", p));
        expected_q[p].push_back('{h: hdr_data[p], tc: cyc});
        taken_count[p]++;
      end
      ready_low_run[p] = (hdr_ready[p] === 1'b1) ? 0 : ready_low_run[p] + 1;

      // next header
      if (!(hdr_valid[p] === 1'b1) || taken) begin
        if (directed_q[p].size() > 0) begin
          slot_t slot;
          slot = directed_q[p].pop_front();
          hdr_valid[p] <= slot.valid;
          hdr_data[p] <= slot.h;
        end else if (gen_on[p] && rnd_below(100) < gen_percent[p]) begin
          hdr_valid[p] <= 1'b1;
          hdr_data[p] <= random_header(p);
        end else begin
          hdr_valid[p] <= 1'b0;
        end
      end

      // result at this edge
      if (rst_n === 1'b1 && !core_quiet && $isunknown(res_valid[p])) begin
        if (!res_seen_x[p])
          fail($sformatf("res%0d_valid unknown after reset", p));
        res_seen_x[p] = 1'b1;
      end
      if (res_valid[p] === 1'b1) begin
        if (expected_q[p].size() == 0) begin
          fail($sformatf("pipe %0d result %h with no header outstanding", p, res_data[p]));
        end else begin
          taken_t entry;
          int     latency;
          entry = expected_q[p].pop_front();
          latency = cyc - 1 - entry.tc;
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("pipe %0d latency %0d cycles", p, latency));
          result_count[p]++;
          check_result(p, entry.h, entry.tc, res_data[p]);
        end
      end
    end

    // lookups lost to a core reset
    if (flush_pending && cyc >= flush_at) begin
      for (int p = 0; p < PIPES; p++)
        expected_q[p].delete();
      model_init();
      flush_pending = 0;
    end

    if (mbist_watch && !mbist_held && ready_low_run[0] > 64 && ready_low_run[1] > 64
        && ready_low_run[2] > 64 && ready_low_run[3] > 64)
      mbist_held = 1;
  end

  task automatic traffic(int percent, logic [3:0] modes);
    for (int p = 0; p < PIPES; p++) begin
      gen_percent[p] = percent;
      gen_modes[p] = modes;
      gen_and[p] = '1;
      gen_or[p] = '0;
      gen_hot[p] = 0;
      gen_on[p] = percent > 0;
    end
  endtask

  task automatic traffic_stop();
    for (int p = 0; p < PIPES; p++)
      gen_on[p] = 0;
  endtask

  task automatic drain();
    int waited;
    traffic_stop();
    waited = 0;
    while ((expected_q[0].size() + expected_q[1].size() + expected_q[2].size() + expected_q[3].size() > 0
            || directed_q[0].size() + directed_q[1].size() + directed_q[2].size() + directed_q[3].size() > 0
            || hdr_valid != '0) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000)
      fail($sformatf("lookups did not drain: %0d %0d %0d %0d outstanding", expected_q[0].size(),
                     expected_q[1].size(), expected_q[2].size(), expected_q[3].size()));
    repeat (4) @(posedge clk);
  endtask

  task automatic send_header(int p, logic [DEST_W-1:0] dest, logic [HASH_W-1:0] hash, logic [1:0] mode);
    directed_q[p].push_back('{valid: 1'b1, h: make_header(p, dest, hash, mode)});
  endtask

  task automatic send_bubbles(int p, int n);
    for (int k = 0; k < n; k++)
      directed_q[p].push_back('{valid: 1'b0, h: '0});
  endtask

  // ------------------------------------------------------------------
  // reachability messages

  typedef struct packed {
    logic [LINK_W-1:0] link;
    logic              last;
    logic [ROW_W-1:0]  data;
  } beat_t;

  beat_t            beat_q [$];
  int               beats_taken = 0;
  int               last_beat_cycle = 0;
  logic [LINK_W-1:0] reasm_link = '0;
  logic [DESTS-1:0] reasm_column = '0;

  // message rules of the specification, beat by beat
  function automatic void model_beat(beat_t b);
    if (reasm_discard) begin
      if (b.last)
        reasm_discard = 0;
      return;
    end
    if (reasm_count > 0 && b.link != reasm_link) begin
      exp_msg_errors++;
      reasm_count = 0;
    end
    if (reasm_count == 8) begin
      exp_msg_errors++;
      reasm_count = 0;
      reasm_discard = !b.last;
      return;
    end
    reasm_link = b.link;
    reasm_column[reasm_count*ROW_W +: ROW_W] = b.data;
    reasm_count++;
    if (b.last) begin
      if (reasm_count == 8)
        apply_message(int'(b.link), reasm_column);
      else
        exp_msg_errors++;
      reasm_count = 0;
    end
  endfunction

  always @(posedge clk) begin
    bit taken;
    taken = rm_valid === 1'b1 && rm_ready === 1'b1;
    if (taken) begin
      if (core_quiet)
        fail("rm_ready high while the core was in reset");
      model_beat('{link: rm_link, last: rm_last, data: rm_data});
      beats_taken++;
      last_beat_cycle = cyc;
    end
    if (!(rm_valid === 1'b1) || taken) begin
      if (beat_q.size() > 0) begin
        beat_t b;
        b = beat_q.pop_front();
        rm_valid <= 1'b1;
        rm_link <= b.link;
        rm_last <= b.last;
        rm_data <= b.data;
      end else begin
        rm_valid <= 1'b0;
      end
    end
  end

  task automatic queue_beats(int link, logic [DESTS-1:0] column, int first, int count, bit last_on_final);
    for (int k = first; k < first + count; k++)
      beat_q.push_back('{link: LINK_W'(link), last: last_on_final && k == first + count - 1,
                         data: column[(k % 8)*ROW_W +: ROW_W]});
  endtask

  task automatic queue_message(int link, logic [DESTS-1:0] column);
    queue_beats(link, column, 0, 8, 1);
  endtask

  task automatic wait_beats_sent(int limit);
    int waited;
    waited = 0;
    while ((beat_q.size() > 0 || rm_valid === 1'b1) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("message beats not taken within %0d cycles (%0d left)", limit, beat_q.size()));
  endtask

  task automatic wait_applied();
    wait_beats_sent(40000);
    while (cyc < eng_end)
      @(posedge clk);
  endtask

  function automatic logic [DESTS-1:0] column_of(int link);
    logic [DESTS-1:0] column;
    for (int d = 0; d < DESTS; d++)
      column[d] = m_reach[d][link];
    return column;
  endfunction

  function automatic logic [DESTS-1:0] random_column(int density);
    logic [DESTS-1:0] column;
    for (int d = 0; d < DESTS; d++)
      column[d] = rnd_below(100) < density;
    for (int k = 0; k < hot_count; k++)
      column[hot_dest[k]] = 1'b1;
    return column;
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master

  task automatic axi_idle();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                           output logic [1:0] resp, output bit done);
    bit address_sent;
    bit data_sent;
    int waited;
    done = 0;
    resp = 2'bxx;
    @(posedge aclk);
    if (aresetn !== 1'b1)
      return;
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= addr;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strb;
    s_axi_bready <= 1'b1;
    address_sent = 0;
    data_sent = 0;
    waited = 0;
    forever begin
      @(posedge aclk);
      waited++;
      if (aresetn !== 1'b1) begin
        axi_idle();
        return;
      end
      if (address_sent && data_sent && s_axi_bvalid === 1'b1) begin
        resp = s_axi_bresp;
        s_axi_bready <= 1'b0;
        done = 1;
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_sent = 1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_sent = 1;
        s_axi_wvalid <= 1'b0;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h got no response", addr));
        axi_idle();
        return;
      end
    end
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    bit address_sent;
    int waited;
    done = 0;
    resp = 2'bxx;
    data = 'x;
    @(posedge aclk);
    if (aresetn !== 1'b1)
      return;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= addr;
    s_axi_rready <= 1'b1;
    address_sent = 0;
    waited = 0;
    forever begin
      @(posedge aclk);
      waited++;
      if (aresetn !== 1'b1) begin
        axi_idle();
        return;
      end
      if (address_sent && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        s_axi_rready <= 1'b0;
        done = 1;
        return;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_sent = 1;
        s_axi_arvalid <= 1'b0;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h got no response", addr));
        axi_idle();
        return;
      end
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    axi_write(addr, data, 4'hF, resp, done);
    if (done && resp !== RESP_OKAY)
      fail($sformatf("write of %h to %h answered %0d", data, addr, resp));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    axi_read(addr, data, resp, done);
    if (done && resp !== RESP_OKAY)
      fail($sformatf("read of %h answered %0d", addr, resp));
    if (done && $isunknown(data))
      fail($sformatf("read of %h returned %h", addr, data));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  function automatic logic [31:0] tab_command(int table_code, int addr, bit write);
    logic [31:0] command;
    command = '0;
    command[9:0] = DEST_W'(addr);
    command[13:12] = 2'(table_code);
    command[16] = write;
    return command;
  endfunction

  // whole row through the row buffer; returns the response of the failing step
  task automatic tab_read(int target, int table_code, int addr, output logic [ROW_W-1:0] row,
                          output logic [1:0] resp);
    logic [31:0] data;
    bit          done;
    row = 'x;
    axi_write(REG_TAB_TARGET, 32'(target), 4'hF, resp, done);
    if (!done || resp !== RESP_OKAY)
      return;
    axi_write(REG_TAB_CMD, tab_command(table_code, addr, 0), 4'hF, resp, done);
    if (!done || resp !== RESP_OKAY)
      return;
    for (int w = 0; w < 4; w++) begin
      axi_read(REG_TAB_DATA + 12'(4*w), data, resp, done);
      if (!done || resp !== RESP_OKAY)
        return;
      row[32*w +: 32] = data;
    end
  endtask

  task automatic tab_write(int target, int table_code, int addr, logic [ROW_W-1:0] row,
                           output logic [1:0] resp);
    bit done;
    axi_write(REG_TAB_TARGET, 32'(target), 4'hF, resp, done);
    if (!done || resp !== RESP_OKAY)
      return;
    for (int w = 0; w < 4; w++) begin
      axi_write(REG_TAB_DATA + 12'(4*w), row[32*w +: 32], 4'hF, resp, done);
      if (!done || resp !== RESP_OKAY)
        return;
    end
    axi_write(REG_TAB_CMD, tab_command(table_code, addr, 1), 4'hF, resp, done);
    if (!done)
      resp = 2'bxx;
  endtask

  // table accesses with the reference state kept in step

  task automatic weight_write(int p, int d, logic [ROW_W-1:0] row);
    logic [1:0] resp;
    int         r;
    r = d >> 1;
    w_old[p][r] = w_new[p][r];
    w_new[p][r] = row;
    w_seen[p][r] = 0;
    w_t0[p][r] = cyc;
    w_t1[p][r] = NEVER;
    tab_write(p, TABLE_WEIGHT, d, row, resp);
    w_t1[p][r] = cyc;
    if (resp !== RESP_OKAY) begin
      fail($sformatf("weight write pipe %0d dest %0d answered %0d", p, d, resp));
      w_new[p][r] = w_old[p][r];
    end
  endtask

  task automatic weight_check(int p, int d);
    logic [ROW_W-1:0] row;
    logic [1:0]       resp;
    tab_read(p, TABLE_WEIGHT, d, row, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("weight read pipe %0d dest %0d answered %0d", p, d, resp));
    else if (row !== w_new[p][d >> 1])
      fail($sformatf("weight row pipe %0d dest %0d reads %h, expected %h", p, d, row, w_new[p][d >> 1]));
  endtask

  task automatic reach_check(int target, int d);
    logic [ROW_W-1:0] row;
    logic [1:0]       resp;
    logic [ROW_W-1:0] open;
    int               t0;
    t0 = cyc;
    tab_read(target, TABLE_REACH, d, row, resp);
    open = (r_until[d] >= t0) ? r_mask[d] : '0;
    if (resp !== RESP_OKAY)
      fail($sformatf("reach read target %0d dest %0d answered %0d", target, d, resp));
    else if (((row ^ m_reach[d]) & ~open) != '0 || $isunknown(row))
      fail($sformatf("reach row target %0d dest %0d reads %h, expected %h (open %h)", target, d, row,
                     m_reach[d], open));
  endtask

  task automatic master_write(int d, logic [ROW_W-1:0] row);
    logic [1:0] resp;
    int         deadline;
    tab_write(TARGET_ENGINE, TABLE_REACH, d, row, resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("master write dest %0d answered %0d", d, resp));
      return;
    end
    deadline = ((eng_end > cyc) ? eng_end : cyc) + MESSAGE_BOUND;
    reach_change(d, row ^ m_reach[d], deadline);
    m_reach[d] = row;
  endtask

  // pointer row access; the pointers of the row are checked when reading
  task automatic pointer_access(int p, int d, bit write, logic [ROW_W-1:0] wrow);
    logic [ROW_W-1:0] row;
    logic [1:0]       resp;
    int               base;
    base = d & ~7;
    sw_on = 1;
    sw_write = write;
    sw_pipe = p;
    sw_base = base;
    sw_t0 = cyc;
    sw_t1 = NEVER;
    for (int k = 0; k < 8; k++) begin
      sw_value[k] = wrow[8*k +: 8];
      sw_allowed[k] = '0;
      for (int s = 0; s < ps_n[p][base + k]; s++)
        sw_allowed[k][ps_v[p][base + k][s]] = 1'b1;
    end
    if (write) begin
      tab_write(p, TABLE_POINTER, d, wrow, resp);
      sw_t1 = cyc;
      if (resp !== RESP_OKAY)
        fail($sformatf("pointer write pipe %0d dest %0d answered %0d", p, d, resp));
      // admit the written value for destinations with no lookup in the window
      for (int k = 0; k < 8; k++)
        pointer_add(p, base + k, wrow[8*k +: 8], 1, ps_v[p][base + k], ps_f[p][base + k], ps_n[p][base + k]);
    end else begin
      logic [31:0] data;
      bit          done;
      axi_write(REG_TAB_TARGET, 32'(p), 4'hF, resp, done);
      axi_write(REG_TAB_CMD, tab_command(TABLE_POINTER, d, 0), 4'hF, resp, done);
      sw_t1 = cyc;
      if (resp !== RESP_OKAY)
        fail($sformatf("pointer read pipe %0d dest %0d answered %0d", p, d, resp));
      for (int w = 0; w < 4; w++) begin
        axi_read(REG_TAB_DATA + 12'(4*w), data, resp, done);
        row[32*w +: 32] = data;
      end
    end

    // let the lookups taken before the response come out
    repeat (LATENCY_LIMIT + 6) @(posedge clk);
    if (write) begin
      for (int k = 0; k < 8; k++) begin
        int n;
        n = 0;
        for (int s = 0; s < ps_n[p][base + k]; s++)
          if (ps_f[p][base + k][s]) begin
            ps_v[p][base + k][n] = ps_v[p][base + k][s];
            ps_f[p][base + k][n] = 0;
            n++;
          end
        if (n == 0)
          fail($sformatf("pointer write pipe %0d dest %0d left no consistent pointer", p, base + k));
        else
          ps_n[p][base + k] = n;
      end
    end else begin
      for (int k = 0; k < 8; k++)
        if ($isunknown(row[8*k +: 8]) || !sw_allowed[k][row[8*k +: 8]])
          fail($sformatf("pointer read pipe %0d dest %0d gave %0d, not a value that the pointer held",
                         p, base + k, row[8*k +: 8]));
    end
    sw_on = 0;
  endtask

  // ------------------------------------------------------------------
  // resets and set-up

  task automatic expect_init_end(int released_at);
    int waited;
    waited = 0;
    while (hdr_ready !== '1 && waited < INIT_CYCLES + 2000) begin
      @(posedge clk);
      waited++;
    end
    core_quiet = 0;
    if (hdr_ready !== '1)
      fail($sformatf("hdr_ready is %b, %0d cycles after reset", hdr_ready, waited));
    else if (cyc - released_at < INIT_CYCLES)
      fail($sformatf("hdr_ready rose %0d cycles after reset, before the %0d-cycle initialization",
                     cyc - released_at, INIT_CYCLES));
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    flush_pending = 1;
    flush_at = cyc + RESET_GRACE + LATENCY_LIMIT;
    repeat (RESET_GRACE) @(posedge clk);
    core_quiet = 1;
    repeat (cycles - RESET_GRACE) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic axi_reset_pulse(int cycles);
    @(posedge aclk);
    aresetn <= 1'b0;
    repeat (cycles) @(posedge aclk);
    aresetn <= 1'b1;
  endtask

  task automatic configure_keepalive(int prescale, int timeout);
    reg_write(REG_KA_PRESCALE, 32'(prescale));
    reg_write(REG_KA_TIMEOUT, 32'(timeout));
  endtask

  task automatic start_bench(int core_cycles, int axi_cycles);
    model_init();
    core_quiet = 1;
    rst_n = 1'b0;
    aresetn = 1'b0;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (axi_cycles) @(posedge aclk);
        aresetn <= 1'b1;
      end
    join
    expect_init_end(cyc);
    if (failures > 0) begin
      $display("BENCH FAIL the design did not come out of reset");
      $finish;
    end
    reg_expect(REG_ID, '1, 32'h464C5501, "identification");
    reg_expect(REG_CONFIG, 32'h00FF_FFFF, {8'h00, 8'(QUEUE_DEPTH), 8'(PIPES), 8'(WEIGHT_GROUPS)}, "configuration");
    configure_keepalive(16'hFFFF, 12'hFFF);
  endtask

  // links of the set-up spread over the groups
  int up_links [$];

  task automatic bring_up(int count, int density);
    up_links.delete();
    for (int k = 0; k < count; k++) begin
      int link;
      link = (k % WEIGHT_GROUPS) * LINKS_PER_GROUP + ((k / WEIGHT_GROUPS) * 3 + k) % LINKS_PER_GROUP;
      up_links.push_back(link);
      queue_message(link, random_column(density));
    end
    wait_applied();
    link_up_expect("links after set-up");
  endtask

  task automatic link_up_expect(string what);
    for (int w = 0; w < 4; w++)
      reg_expect(REG_LINK_UP + 12'(4*w), '1, lv[32*w +: 32], what);
  endtask

  task automatic counters_expect(string what);
    int waited;
    logic [31:0] count;
    waited = 0;
    reg_read(REG_MSG_COUNT, count);
    while (count[15:0] != 16'(exp_msg_count) && waited < 40) begin
      repeat (64) @(posedge clk);
      reg_read(REG_MSG_COUNT, count);
      waited++;
    end
    if (count[15:0] != 16'(exp_msg_count))
      fail($sformatf("%s: MSG_COUNT %0d, expected %0d", what, count[15:0], exp_msg_count));
    reg_expect(REG_MSG_ERRORS, 32'hFFFF, 32'(exp_msg_errors), what);
  endtask

  function automatic void set_hot(int count);
    hot_count = count;
    for (int k = 0; k < count; k++)
      hot_dest[k] = DEST_W'(rnd());
  endfunction

  task automatic finish_bench();
    drain();
    for (int p = 0; p < PIPES; p++)
      if (result_count[p] != taken_count[p] && !flush_pending)
        $display("pipe %0d: %0d headers taken, %0d results", p, taken_count[p], result_count[p]);
    $display("checked %0d results, %0d by the weak rule, latency %0d to %0d cycles",
             checked, weak_checks, latency_min, latency_max);
    if (checked == 0)
      fail("no result was checked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // runs

  task automatic run_workload();
    int window;
    int first;
    int last;
    int count_start;
    set_hot(0);
    bring_up(16, 40);
    traffic(100, 4'b0011);
    repeat (200) @(posedge clk);
    window = 3000;
    count_start = result_count[0] + result_count[1] + result_count[2] + result_count[3];
    first = cyc;
    fork
      begin
        for (int k = 0; k < 4; k++) begin
          int link;
          logic [DESTS-1:0] column;
          link = up_links[rnd_below(up_links.size())];
          column = column_of(link) ^ random_column(30);
          queue_message(link, column);
        end
      end
    join_none
    repeat (window) @(posedge clk);
    last = cyc;
    $display("FIGURE lookups_per_cycle %0.3f",
             real'(result_count[0] + result_count[1] + result_count[2] + result_count[3] - count_start)
             / real'(last - first));
    wait_beats_sent(20000);
    drain();
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_lookup();
    logic [ROW_W-1:0] row;
    set_hot(4);
    bring_up(24, 30);

    // no route: a destination that no link reaches, and weight-0 groups
    traffic(50, 4'b0011);
    repeat (500) @(posedge clk);
    traffic_stop();
    for (int g = 0; g < 8; g++) begin
      row = '0;
      for (int k = 0; k < WEIGHT_GROUPS; k++)
        row[4*k +: 4] = (k % 3 == g % 3) ? 4'h0 : 4'(rnd_below(16));
      row[127:64] = {16{4'(g)}};
      weight_write(g % PIPES, hot_dest[g % 4], row);
    end
    for (int p = 0; p < PIPES; p++)
      weight_write(p, hot_dest[3] ^ 1, '0);
    for (int k = 0; k < 40; k++)
      for (int p = 0; p < PIPES; p++)
        send_header(p, hot_dest[k % 4], HASH_W'(rnd()), 2'(k % 2));
    drain();

    // large totals in mode 1 and the pointer wrap
    for (int p = 0; p < PIPES; p++)
      weight_write(p, hot_dest[0], {128{1'b1}});
    for (int k = 0; k < 300; k++)
      for (int p = 0; p < PIPES; p++)
        send_header(p, hot_dest[0], HASH_W'(rnd()), MODE_POINTER);
    drain();

    // reserved modes leave the pointer alone; hash extremes
    for (int k = 0; k < 64; k++)
      for (int p = 0; p < PIPES; p++) begin
        int pick;
        pick = rnd_below(4);
        send_header(p, hot_dest[k % 4], pick == 0 ? 16'h0000 : pick == 1 ? 16'hFFFF : HASH_W'(rnd()),
                    2'(rnd_below(4)));
      end
    drain();
    traffic(100, 4'b1111);
    repeat (1000) @(posedge clk);
    drain();
  endtask

  task automatic run_pointer();
    set_hot(4);
    hot_dest[1] = hot_dest[0] ^ 1;
    bring_up(16, 30);

    // mode-1 cells to one destination at gaps of 0 to 3 slots, idle or busy
    for (int gap = 0; gap < 4; gap++)
      for (int k = 0; k < 24; k++)
        for (int p = 0; p < PIPES; p++) begin
          send_header(p, hot_dest[0], '0, MODE_POINTER);
          if (p % 2 == 0)
            send_bubbles(p, gap);
          else
            for (int g = 0; g < gap; g++)
              send_header(p, hot_dest[1 + rnd_below(3)], HASH_W'(rnd()), 2'(rnd_below(2)));
        end
    drain();

    // software pointer accesses during mode-1 traffic to the same rows
    for (int p = 0; p < PIPES; p++) begin
      gen_on[p] = 1;
      gen_percent[p] = 100;
      gen_modes[p] = 4'b0010;
      gen_hot[p] = 1;
    end
    for (int k = 0; k < 12; k++) begin
      logic [ROW_W-1:0] row;
      row = {rnd(), rnd(), rnd(), rnd()};
      pointer_access(k % PIPES, hot_dest[k % 4], k % 3 != 2, row);
    end
    drain();
  endtask

  task automatic run_messages();
    logic [DESTS-1:0] column;
    int               a;
    int               b;
    set_hot(2);
    bring_up(4, 50);
    counters_expect("after set-up");
    a = up_links[0];
    b = up_links[1];
    traffic(60, 4'b0011);

    // last too early, then a good message from the same link
    column = column_of(a) ^ random_column(50);
    queue_beats(a, column, 0, 5, 1);
    queue_message(a, column_of(a) ^ random_column(20));
    wait_applied();
    counters_expect("early last");

    // a ninth beat, with last on it and later
    queue_beats(b, random_column(50), 0, 9, 1);
    queue_beats(b, random_column(50), 0, 11, 1);
    queue_message(b, column_of(b) ^ random_column(20));
    wait_applied();
    counters_expect("ninth beat");

    // cut by another link, whose message must be kept
    queue_beats(a, random_column(50), 0, 3, 0);
    queue_message(b, column_of(b) ^ random_column(30));
    queue_beats(b, random_column(50), 0, 6, 0);
    queue_message(a, column_of(a) ^ random_column(30));
    wait_applied();
    counters_expect("cut messages");
    for (int k = 0; k < 8; k++)
      reach_check(TARGET_ENGINE, rnd_below(DESTS));
    for (int k = 0; k < 8; k++)
      reach_check(k % PIPES, rnd_below(DESTS));
    drain();
  endtask

  task automatic run_keepalive();
    int lost;
    int prescale;
    int timeout;
    int tick;
    int up_seen;
    int poll_before;
    logic [31:0] data;
    logic [DESTS-1:0] column;
    set_hot(4);
    bring_up(3, 50);
    lost = up_links[2];
    traffic(100, 4'b0011);

    // refresh two links; the third stays silent and must time out
    prescale = 63;
    timeout = 40;
    tick = prescale + 1;
    configure_keepalive(prescale, timeout);
    poll_before = cyc;
    for (int k = 0; k < 6; k++) begin
      queue_message(up_links[k % 2], column_of(up_links[k % 2]));
      wait_beats_sent(4000);
      repeat (200) @(posedge clk);
    end
    alive[lost] = 1'b0;
    link_change(lost, 1'b0, poll_before + (timeout + 1) * tick + MESSAGE_BOUND + LINK_DELAY, 0);
    while (cyc < l_until[lost])
      @(posedge clk);
    link_up_expect("after the timeout");

    // the link returns without some destinations that it reached before
    column = column_of(lost);
    for (int k = 0; k < hot_count; k++)
      column[hot_dest[k]] = 1'b0;
    queue_message(lost, column);
    wait_beats_sent(4000);
    up_seen = 0;
    while (!up_seen && cyc < eng_end + LINK_DELAY) begin
      reg_read(REG_LINK_UP + 12'(4 * (lost / 32)), data);
      up_seen = data[lost % 32];
      queue_message(up_links[0], column_of(up_links[0]));
    end
    if (!up_seen)
      fail($sformatf("link %0d did not return after its message", lost));
    else
      lv[lost] = 1'b1;
    for (int p = 0; p < PIPES; p++) begin
      gen_hot[p] = 1;
    end
    repeat (500) @(posedge clk);

    // link status low takes a link down, and back
    link_status[up_links[0]] <= 1'b0;
    link_change(up_links[0], 1'b0, cyc + LINK_DELAY, 0);
    repeat (300) @(posedge clk);
    link_up_expect("link status low");
    link_status[up_links[0]] <= 1'b1;
    link_change(up_links[0], 1'b1, cyc + LINK_DELAY, 0);
    repeat (300) @(posedge clk);
    configure_keepalive(16'hFFFF, 12'hFFF);
    drain();
  endtask

  task automatic run_tables();
    int               link;
    int               d;
    logic [ROW_W-1:0] row;
    set_hot(4);
    bring_up(8, 50);
    traffic(100, 4'b0011);

    // a message that changes every row, with table accesses meanwhile
    link = up_links[3];
    queue_message(link, ~column_of(link));
    for (int k = 0; k < 16; k++) begin
      int p;
      p = k % PIPES;
      case (k % 4)
        0: weight_write(p, rnd_below(DESTS), {rnd(), rnd(), rnd(), rnd()});
        1: weight_check(p, rnd_below(DESTS));
        2: reach_check(p, rnd_below(DESTS));
        default: pointer_access(p, rnd_below(DESTS), 0, '0);
      endcase
    end
    wait_applied();

    // every pipe's copy against the master
    for (int k = 0; k < 8; k++) begin
      d = rnd_below(DESTS);
      for (int target = 0; target <= TARGET_ENGINE; target++)
        reach_check(target, d);
    end

    // a master write that clears bit L, then a message from L that agrees
    d = hot_dest[0];
    row = m_reach[d];
    link = up_links[5];
    row[link] = 1'b0;
    master_write(d, row);
    wait_applied();
    for (int target = 0; target <= TARGET_ENGINE; target++)
      reach_check(target, d);
    queue_message(link, column_of(link));
    wait_applied();
    for (int target = 0; target <= TARGET_ENGINE; target++)
      reach_check(target, d);
    for (int p = 0; p < PIPES; p++)
      gen_hot[p] = 1;
    repeat (400) @(posedge clk);
    drain();
  endtask

  task automatic run_mbist(bit expect_fault);
    logic [31:0] status;
    logic [31:0] cycles;
    int          waited;
    int          started;
    if (!expect_fault) begin
      set_hot(2);
      bring_up(4, 50);
      traffic(100, 4'b0011);
      weight_write(1, hot_dest[0], {32{4'h3}});
      queue_message(up_links[0], ~column_of(up_links[0]));
      wait_beats_sent(4000);
      repeat (100) @(posedge clk);
      mbist_watch = 1;
    end
    started = cyc;
    reg_write(REG_MBIST_CTRL, 32'h1);
    waited = 0;
    status = '0;
    while (!status[1] && waited < 2000) begin
      repeat (16) @(posedge aclk);
      reg_read(REG_MBIST_STATUS, status);
      waited++;
    end
    if (!status[1]) begin
      fail("MBIST did not finish");
      return;
    end
    reg_read(REG_MBIST_CYCLES, cycles);
    $display("FIGURE mbist_cycles %0d", cycles[15:0]);
    $display("MBIST finished after %0d cycles measured at the bench", cyc - started);
    if (cycles[15:0] == 0 || cycles[15:0] > MBIST_LIMIT)
      fail($sformatf("MBIST_CYCLES %0d", cycles[15:0]));
    if (expect_fault) begin
      if (!status[2])
        fail("MBIST passed with a stuck bit in the weight macro of pipe 2");
      else if (status[12:8] != 5'(2 * PIPE_MACROS + 5))
        fail($sformatf("MBIST failing macro %0d, expected %0d", status[12:8], 2 * PIPE_MACROS + 5));
      $display("MBIST failing macro %0d address %0d", status[12:8], status[23:16]);
      return;
    end
    if (status[2])
      fail($sformatf("MBIST failed: macro %0d address %0d", status[12:8], status[23:16]));

    // tables initialized, links down until their next message
    repeat (600) @(posedge clk);
    if (!mbist_model_cleared)
      fail("no header was taken after MBIST");
    mbist_watch = 0;
    link_up_expect("after MBIST");
    weight_check(1, hot_dest[0]);
    reach_check(TARGET_ENGINE, hot_dest[0]);
    reach_check(2, hot_dest[1]);
    for (int k = 0; k < 4; k++)
      queue_message(up_links[k], random_column(50));
    wait_applied();
    repeat (300) @(posedge clk);
    drain();
  endtask

  task automatic run_one_bank();
    int          link;
    int          sent;
    int          up_seen;
    logic [31:0] data;
    set_hot(0);
    bring_up(8, 40);
    for (int p = 0; p < PIPES; p++) begin
      gen_on[p] = 1;
      gen_percent[p] = 100;
      gen_modes[p] = 4'b0011;
      gen_and[p] = 10'h3FC;
      gen_or[p] = '0;
      gen_hot[p] = 0;
    end
    repeat (100) @(posedge clk);

    // a new link whose message changes every row
    link = 100;
    queue_message(link, '1);
    wait_beats_sent(4000);
    sent = last_beat_cycle;
    up_seen = 0;
    while (!up_seen && cyc < sent + 2 * ONE_BANK_BOUND) begin
      reg_read(REG_LINK_UP + 12'(4 * (link / 32)), data);
      up_seen = data[link % 32];
    end
    if (!up_seen)
      fail("message on one busy bank was not applied");
    $display("FIGURE message_cycles_one_bank %0d", cyc - sent);
    if (cyc - sent > ONE_BANK_BOUND)
      fail($sformatf("message applied in %0d cycles with every lookup on one bank, bound %0d",
                     cyc - sent, ONE_BANK_BOUND));
    repeat (300) @(posedge clk);
    drain();
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          released;
    set_hot(2);
    bring_up(4, 50);
    traffic(100, 4'b0011);
    reg_write(REG_TAB_TARGET, 32'h2);
    queue_message(up_links[0], ~column_of(up_links[0]));
    wait_beats_sent(4000);
    repeat (50) @(posedge clk);

    // core reset alone in mid-traffic
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        repeat (2) @(posedge aclk);
        reg_expect(REG_ID, '1, 32'h464C5501, "identification during core reset");
      end
    join
    released = cyc;
    // first cycle after the reset: a table command is refused
    axi_write(REG_TAB_CMD, tab_command(TABLE_WEIGHT, 7, 0), 4'hF, resp, done);
    if (done && resp !== RESP_SLVERR)
      fail("table command right after a core reset was not refused");
    expect_init_end(released);
    reg_expect(REG_STATUS, 32'h5, 32'h1, "status after core reset");
    reg_expect(REG_TAB_TARGET, 32'h7, 32'h2, "table target kept through core reset");
    configure_keepalive(16'hFFFF, 12'hFFF);
    link_up_expect("links after core reset");
    counters_expect("counters after core reset");

    // a core reset at each word of a row write and of a row read
    for (int step = 0; step <= 4; step++) begin
      logic [ROW_W-1:0] row;
      row = {rnd(), rnd(), rnd(), rnd()};
      reg_write(REG_STATUS, 32'h1);
      reg_write(REG_TAB_TARGET, 32'h1);
      for (int w = 0; w < 4; w++) begin
        if (w == step)
          core_reset_pulse(CORE_RESET_CYCLES);
        axi_write(REG_TAB_DATA + 12'(4*w), row[32*w +: 32], 4'hF, resp, done);
      end
      if (step == 4)
        core_reset_pulse(CORE_RESET_CYCLES);
      released = cyc;
      axi_write(REG_TAB_CMD, tab_command(TABLE_WEIGHT, 40, 1), 4'hF, resp, done);
      if (resp !== RESP_SLVERR)
        fail($sformatf("row write across a core reset at word %0d answered %0d", step, resp));
      expect_init_end(released);
      configure_keepalive(16'hFFFF, 12'hFFF);
      reg_write(REG_STATUS, 32'h1);
      weight_check(1, 40);
    end
    for (int step = 0; step <= 3; step++) begin
      reg_write(REG_STATUS, 32'h1);
      axi_write(REG_TAB_CMD, tab_command(TABLE_WEIGHT, 40, 0), 4'hF, resp, done);
      for (int w = 0; w < 4; w++) begin
        if (w == step)
          core_reset_pulse(CORE_RESET_CYCLES);
        axi_read(REG_TAB_DATA + 12'(4*w), data, resp, done);
        if (w >= step && resp !== RESP_SLVERR)
          fail($sformatf("row buffer read %0d across a core reset at word %0d answered %0d", w, step, resp));
      end
      expect_init_end(cyc);
      configure_keepalive(16'hFFFF, 12'hFFF);
    end

    // a weight write in the first cycle after the initialization
    reg_write(REG_STATUS, 32'h1);
    core_reset_pulse(CORE_RESET_CYCLES);
    reg_write(REG_STATUS, 32'h1);
    while (hdr_ready[3] !== 1'b1)
      @(posedge aclk);
    core_quiet = 0;
    configure_keepalive(16'hFFFF, 12'hFFF);
    weight_write(3, 77, {32{4'h5}});
    weight_check(3, 77);
    for (int k = 0; k < 4; k++)
      queue_message(up_links[k], random_column(50));
    wait_applied();
    traffic(100, 4'b0011);
    repeat (500) @(posedge clk);
    drain();
  endtask

  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    set_hot(2);
    bring_up(4, 50);
    traffic(100, 4'b0011);
    configure_keepalive(16'h4321, 12'hF00);
    repeat (100) @(posedge clk);

    // AXI reset alone in mid-traffic
    axi_reset_pulse(AXI_RESET_CYCLES);
    reg_expect(REG_ID, '1, 32'h464C5501, "first access after AXI reset");
    reg_expect(REG_KA_PRESCALE, 32'hFFFF, 32'h4321, "prescaler through AXI reset");
    reg_expect(REG_KA_TIMEOUT, 32'hFFF, 32'hF00, "timeout through AXI reset");
    link_up_expect("links through AXI reset");

    // an AXI reset at each cycle of a transfer to the core
    for (int step = 0; step < 10; step++) begin
      logic [31:0] earlier;
      logic [31:0] later;
      logic [ROW_W-1:0] row;
      reg_read(REG_KA_TIMEOUT, earlier);
      fork
        axi_write(REG_KA_TIMEOUT, 32'(12'hE00 + step), 4'hF, resp, done);
        begin
          repeat (step) @(posedge aclk);
          axi_reset_pulse(AXI_RESET_CYCLES);
        end
      join
      reg_read(REG_KA_TIMEOUT, later);
      if (later[11:0] != earlier[11:0] && later[11:0] != 12'hE00 + 12'(step))
        fail($sformatf("timeout %h after an AXI reset at cycle %0d of its write", later[11:0], step));
      // a row write cut by an AXI reset is either done whole or not at all
      begin
        int p;
        int r;
        p = step % PIPES;
        r = (200 + step) >> 1;
        row = {rnd(), rnd(), rnd(), rnd()};
        w_old[p][r] = w_new[p][r];
        w_new[p][r] = row;
        w_seen[p][r] = 0;
        w_t0[p][r] = cyc;
        w_t1[p][r] = NEVER;
        fork
          tab_write(p, TABLE_WEIGHT, 200 + step, row, resp);
          begin
            repeat (step * 3) @(posedge aclk);
            axi_reset_pulse(AXI_RESET_CYCLES);
          end
        join
        repeat (40) @(posedge clk);
        tab_read(p, TABLE_WEIGHT, 200 + step, row, resp);
        if (resp !== RESP_OKAY)
          fail($sformatf("table read after an AXI reset answered %0d", resp));
        else if (row !== w_new[p][r] && row !== w_old[p][r])
          fail($sformatf("weight row %h after an AXI reset during its write", row));
        else begin
          w_new[p][r] = row;
          w_old[p][r] = row;
        end
        w_t1[p][r] = cyc;
      end
    end
    configure_keepalive(16'hFFFF, 12'hFFF);
    repeat (300) @(posedge clk);
    drain();
  endtask

  task automatic run_reset_both();
    set_hot(2);
    bring_up(4, 50);
    traffic(100, 4'b0011);
    repeat (300) @(posedge clk);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      axi_reset_pulse(AXI_RESET_CYCLES);
    join
    expect_init_end(cyc);
    configure_keepalive(16'hFFFF, 12'hFFF);
    link_up_expect("links after both resets");
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h1, 32'h0, "status cleared");
    for (int k = 0; k < 4; k++)
      queue_message(up_links[k], random_column(50));
    wait_applied();
    repeat (500) @(posedge clk);
    drain();
  endtask

  // ------------------------------------------------------------------
  // test selection

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      rng = rng ^ {32'(seed), 32'(seed * 7 + 1)};
    if (test_name == "mbist_fault") begin
      flu_fault_pkg::stuck_suffix = "u_pipe2.u_weight1.u_mem.u_macro";
      flu_fault_pkg::stuck_bit = 37;
      flu_fault_pkg::stuck_value = 1'b1;
    end
    model_init();
    case (test_name)
      "reset_both": start_bench(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
      default:      start_bench(CORE_RESET_CYCLES + 8, AXI_RESET_CYCLES + 4);
    endcase
    case (test_name)
      "workload":    run_workload();
      "lookup":      run_lookup();
      "pointer":     run_pointer();
      "messages":    run_messages();
      "keepalive":   run_keepalive();
      "tables":      run_tables();
      "mbist":       run_mbist(0);
      "mbist_fault": run_mbist(1);
      "reset_core":  run_reset_core();
      "reset_axi":   run_reset_axi();
      "reset_both":  run_reset_both();
      "one_bank":    run_one_bank();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "mbist_fault") begin
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d failures", failures);
      $finish;
    end
    finish_bench();
  end

endmodule

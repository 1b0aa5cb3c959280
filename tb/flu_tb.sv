`timescale 1ns/1ps
// Self-checking testbench of flu_top
module flu_tb;
  import flu_pkg::*;
  import flu_ref_pkg::*;

  // figures of the specification
  localparam int INIT_CYCLES        = 256;
  localparam int LATENCY_LIMIT      = 14;
  localparam int LATENCY_DIRECT     = 11;
  localparam int STATION_WAIT       = 2;
  localparam int MBIST_LIMIT        = 20000;
  localparam int CORE_RESET_CYCLES  = 8;
  localparam int AXI_RESET_CYCLES   = 8;
  localparam int PORT_RESET_CYCLES  = 4;
  localparam int LINK_DELAY         = 8;
  localparam int ALIVE_DELAY        = 6;
  localparam int MASTER_WRITE_DELAY = 64;
  localparam int ROW_COMMAND_LIMIT  = 1024;
  localparam int DATA_ACCESS_LIMIT  = 32;
  localparam int REWRITE_CYCLES     = 512;
  localparam int APPLY_MARGIN       = 64;
  localparam int APPLY_WORST        = 8776;
  localparam int KA_PRESCALE_RESET  = 32'h3FF;
  localparam int KA_TIMEOUT_RESET   = 32'hFFF;
  localparam int DRAIN_EFFECT       = 2;
  localparam int DRAIN_LOAD_EDGES   = 3;
  localparam int CORE_REGS_OKAY     = 8;

  // lowest safe timeout in ticks of 64 cycles: (T - 1) x 64 > 128 x 1,608
  localparam int SAFE_TIMEOUT       = 3218;

  // bench limits
  localparam int AXI_TIMEOUT        = 3000;
  localparam int POINTER_STATES     = 64;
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
  localparam logic [11:0] REG_LINK_DRAIN   = 12'h050;
  localparam logic [11:0] REG_TAB_CMD      = 12'h080;
  localparam logic [11:0] REG_TAB_TARGET   = 12'h084;
  localparam logic [11:0] REG_TAB_DATA     = 12'h090;
  localparam logic [11:0] REG_MBIST_CTRL   = 12'h0C0;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h0C4;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h0C8;

  // weight rows hold the weights of one or more neighbouring destinations
  localparam int WEIGHTS_PER_ROW = ROW_W / WEIGHT_ROW_W;
  localparam int WEIGHT_ROWS     = DESTS / WEIGHTS_PER_ROW;

  // the injected fault: last named weight macro of pipe 2
  localparam int FAULT_WEIGHT = WEIGHT_MACROS >= 2 ? 1 : 0;
  localparam int FAULT_MACRO  = 2 * PIPE_MACROS + 4 + FAULT_WEIGHT;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] NO_RESPONSE = 2'd3;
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
  int          max_cycles = 600000;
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

  // Idle bus contents come from a generator of their own, so that they leave
  // the headers and messages of every run as they were.
  logic [63:0] idle_rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] idle_rnd();
    idle_rng = idle_rng ^ (idle_rng << 13);
    idle_rng = idle_rng ^ (idle_rng >> 7);
    idle_rng = idle_rng ^ (idle_rng << 17);
    return idle_rng[47:16];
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
  logic [ROW_W-1:0] r_multi [DESTS];
  logic [ROW_W-1:0] r_seen  [PIPES][DESTS];
  logic [LINKS-1:0] alive = '0;
  logic [LINKS-1:0] lv = '0;
  int               l_until [LINKS];
  bit               l_rise  [LINKS];
  int               eng_end = 0;

  logic [ROW_W-1:0] w_new  [PIPES][WEIGHT_ROWS];
  logic [ROW_W-1:0] w_old  [PIPES][WEIGHT_ROWS];
  int               w_t0   [PIPES][WEIGHT_ROWS];
  int               w_t1   [PIPES][WEIGHT_ROWS];
  bit               w_seen [PIPES][WEIGHT_ROWS];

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

  int               acyc = 0;
  bit               axi_in_reset = 1;
  int               axi_fell_at = 0;
  int               axi_rose_at = 0;
  bit               axi_seen_x = 0;

  bit               app_waiting = 0;
  bit               app_ready_fell = 0;
  int               app_start = 0;
  int               app_link = 0;
  int               app_deadline = 0;
  int               app_beats = 0;
  int               app_cycles_max = 0;
  int               app_count = 0;
  logic [DESTS-1:0] app_changed = '0;
  int               app_end_of [LINKS];

  int exp_msg_count = 0;
  int pointer_overflow = 0;
  int reasm_count = 0;
  bit reasm_discard = 0;
  int exp_msg_errors = 0;
  int weak_checks = 0;
  int checked = 0;
  int status_count [4] = '{0, 0, 0, 0};

  // Drain mask seen by the lookups. A header taken before a change's first
  // open edge meets the old mask, one taken after its last open edge the new
  // one, and one in between either.
  typedef struct packed {
    int               first_open;
    int               last_open;
    logic [LINKS-1:0] old_mask;
    logic [LINKS-1:0] new_mask;
  } drain_change_t;

  logic [LINKS-1:0] drain_base = '0;
  logic [LINKS-1:0] drain_now = '0;
  drain_change_t    drain_changes [$];

  function automatic void drain_mask_at(int tc, output logic [LINKS-1:0] drained,
                                        output logic [LINKS-1:0] undecided);
    drained = drain_base;
    undecided = '0;
    foreach (drain_changes[k]) begin
      if (tc > drain_changes[k].last_open) begin
        drained = drain_changes[k].new_mask;
      end else begin
        if (tc >= drain_changes[k].first_open)
          undecided = drain_changes[k].old_mask ^ drain_changes[k].new_mask;
        return;
      end
    end
  endfunction

  // changes that no header in flight can still meet are folded into the base
  function automatic void drain_record(int first_open, int last_open, logic [LINKS-1:0] new_mask);
    drain_changes.push_back('{first_open: first_open, last_open: last_open, old_mask: drain_now,
                              new_mask: new_mask});
    drain_now = new_mask;
    while (drain_changes.size() > 1 && drain_changes[0].last_open < cyc - 256) begin
      drain_base = drain_changes[0].new_mask;
      void'(drain_changes.pop_front());
    end
  endfunction

  // a change whose outcome is settled later, by a read back
  function automatic void drain_unsettled(int first_open, logic [LINKS-1:0] new_mask);
    drain_record(first_open, NEVER, new_mask);
  endfunction

  function automatic void drain_settled(int last_open, logic [LINKS-1:0] new_mask);
    drain_change_t change;
    change = drain_changes.pop_back();
    change.last_open = last_open;
    change.new_mask = new_mask;
    drain_changes.push_back(change);
    drain_now = new_mask;
  endfunction

  task automatic tables_init();
    for (int d = 0; d < DESTS; d++) begin
      m_reach[d] = '0;
      r_mask[d] = '0;
      r_until[d] = -1;
      r_multi[d] = '0;
      for (int p = 0; p < PIPES; p++)
        r_seen[p][d] = '0;
    end
    for (int i = 0; i < LINKS; i++) begin
      l_until[i] = -1;
      l_rise[i] = 0;
    end
    alive = '0;
    lv = '0;
    eng_end = 0;
    for (int p = 0; p < PIPES; p++) begin
      for (int r = 0; r < WEIGHT_ROWS; r++) begin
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
    app_waiting = 0;
  endtask

  // a core reset clears the drain mask, an MBIST run leaves it
  task automatic model_init();
    tables_init();
    drain_base = '0;
    drain_now = '0;
    drain_changes.delete();
    exp_msg_count = 0;
    exp_msg_errors = 0;
    reasm_count = 0;
    reasm_discard = 0;
  endtask

  // a reach bit change, visible in the pipes at some time up to deadline
  // A pipe that has shown the new value of a bit keeps it, unless the bit
  // changed twice in one window.
  function automatic void reach_change(int d, logic [ROW_W-1:0] changed, int deadline);
    if (changed == '0)
      return;
    if (r_until[d] < cyc) begin
      r_mask[d] = changed;
      r_multi[d] = '0;
      for (int p = 0; p < PIPES; p++)
        r_seen[p][d] = '0;
    end else begin
      r_multi[d] = r_multi[d] | (r_mask[d] & changed);
      r_mask[d] = r_mask[d] | changed;
      for (int p = 0; p < PIPES; p++)
        r_seen[p][d] = r_seen[p][d] & ~changed;
    end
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

  // message applied: the column of link L and, when it was down, the link.
  // The deadline is the worst case; the end seen on rm_ready closes it.
  task automatic apply_message(int link, logic [DESTS-1:0] column);
    int start;
    // the model's window is twice the worst case, so an overrun shows as a bound failure alone
    start = (eng_end > cyc) ? eng_end : cyc;
    eng_end = start + 2 * APPLY_WORST;
    app_deadline = eng_end;
    app_changed = '0;
    for (int d = 0; d < DESTS; d++) begin
      if (m_reach[d][link] != column[d]) begin
        logic [ROW_W-1:0] bit_mask;
        bit_mask = '0;
        bit_mask[link] = 1'b1;
        reach_change(d, bit_mask, app_deadline);
        m_reach[d][link] = column[d];
        app_changed[d] = 1'b1;
      end
    end
    alive[link] = 1'b1;
    if (link_status[link])
      link_change(link, 1'b1, app_deadline + ALIVE_DELAY, 1);
    exp_msg_count++;
    app_waiting = 1;
    app_ready_fell = 0;
    app_start = cyc;
    app_link = link;
    app_beats = 0;
  endtask

  // bounds of the application time, from the last beat to rm_ready rising
  int  busy_bank = -1;
  bit  app_disturbed = 0;

  task automatic application_ended();
    int cycles;
    int changed;
    int changed_busy;
    int low;
    int high;
    cycles = cyc - app_start;
    app_waiting = 0;
    app_count++;
    if (cycles > app_cycles_max)
      app_cycles_max = cycles;
    changed = 0;
    changed_busy = 0;
    for (int d = 0; d < DESTS; d++) begin
      changed += app_changed[d];
      if (busy_bank >= 0 && d % 4 == busy_bank)
        changed_busy += app_changed[d];
    end
    low = changed > REWRITE_CYCLES ? changed : REWRITE_CYCLES;
    high = REWRITE_CYCLES + changed + APPLY_MARGIN;
    if (busy_bank >= 0) begin
      if (32 * changed_busy > low)
        low = 32 * changed_busy;
      high = REWRITE_CYCLES + (32 * changed_busy > changed ? 32 * changed_busy : changed) + APPLY_MARGIN;
    end
    $display("message of link %0d: %0d rows changed (%0d in the busy bank), applied in %0d cycles",
             app_link, changed, changed_busy, cycles);
    if (cycles < low || (cycles > high && !app_disturbed))
      fail($sformatf("message of link %0d with %0d changed rows applied in %0d cycles, expected %0d to %0d",
                     app_link, changed, cycles, low, high));
    app_disturbed = 0;
    app_end_of[app_link] = cyc;
    for (int d = 0; d < DESTS; d++)
      if (app_changed[d] && r_until[d] == app_deadline)
        r_until[d] = cyc + 2;
    if (l_until[app_link] == app_deadline + ALIVE_DELAY)
      l_until[app_link] = cyc + ALIVE_DELAY + 2;
    eng_end = cyc;
  endtask

  // ------------------------------------------------------------------
  // lookup check

  logic [PIPES-1:0] res_seen_x = '0;

  // weight rows that a lookup taken at tc may see: the new one, and the old one
  // while a write is open
  function automatic bit weight_old_possible(int p, int r, int tc);
    return !(w_t0[p][r] == NEVER || tc > w_t1[p][r] || w_seen[p][r]);
  endfunction

  function automatic bit weight_new_possible(int p, int r, int tc);
    return w_t0[p][r] == NEVER || tc >= w_t0[p][r];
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

  // Both add a state unless it is there; they return 1 when the set is full
  // and the value was left out.
  logic [POINTER_W-1:0] next_v [POINTER_STATES];
  bit                   next_f [POINTER_STATES];
  int                   next_n = 0;

  function automatic int pointer_add(int p, int d, logic [POINTER_W-1:0] value, bit flag);
    for (int k = 0; k < ps_n[p][d]; k++)
      if (ps_v[p][d][k] == value && ps_f[p][d][k] == flag)
        return 0;
    if (ps_n[p][d] >= POINTER_STATES)
      return 1;
    ps_v[p][d][ps_n[p][d]] = value;
    ps_f[p][d][ps_n[p][d]] = flag;
    ps_n[p][d]++;
    return 0;
  endfunction

  function automatic int next_add(logic [POINTER_W-1:0] value, bit flag);
    for (int k = 0; k < next_n; k++)
      if (next_v[k] == value && next_f[k] == flag)
        return 0;
    if (next_n >= POINTER_STATES)
      return 1;
    next_v[next_n] = value;
    next_f[next_n] = flag;
    next_n++;
    return 0;
  endfunction

  function automatic string describe(logic [HDR_W-1:0] h);
    return $sformatf("dest %0d hash %h mode %0d src %0d tag %0d", h[HDR_DEST_LSB +: DEST_W],
                     h[HDR_HASH_LSB +: HASH_W], h[HDR_MODE_LSB +: 2], h[HDR_SRC_LSB +: LINK_W],
                     h[HDR_TAG_LSB +: TAG_W]);
  endfunction

  // A message's changed rows are sent in destination order, and a pipe writes
  // the rows of one bank in the order they came. A pipe that has shown the
  // new bit of d therefore holds it in every earlier changed row of d's bank.
  function automatic void message_rows_before(int p, int d);
    if (!app_changed[d] || r_until[d] != app_deadline)
      return;
    for (int e = d - 4; e >= 0; e -= 4)
      if (app_changed[e] && r_until[e] == app_deadline && !r_multi[e][app_link])
        r_seen[p][e][app_link] = 1'b1;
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
    bit               old_seen [LINKS];
    bit               may_settle [LINKS];
    int               n_states;
    logic [RES_W-1:0] first_expected;
    logic [LINKS-1:0] drained;
    logic [LINKS-1:0] drain_open;

    checked++;
    status_count[got[RES_STATUS_LSB +: 2]]++;
    d = int'(h[HDR_DEST_LSB +: DEST_W]);
    r = d / WEIGHTS_PER_ROW;
    mode = h[HDR_MODE_LSB +: 2];

    if (mode > MODE_POINTER) begin
      first_expected = lookup(h, '0, '0, '0);
      if (got !== first_expected)
        fail($sformatf("pipe %0d result %h, expected %h for %s", p, got, first_expected, describe(h)));
      return;
    end

    // a drained link is never chosen
    drain_mask_at(tc, drained, drain_open);
    if (got[RES_STATUS_LSB +: 2] == STATUS_OK && drained[got[RES_LINK_LSB +: LINK_W]]
        && !drain_open[got[RES_LINK_LSB +: LINK_W]]) begin
      fail($sformatf("pipe %0d result %h chose drained link %0d for %s taken at %0d", p, got,
                     got[RES_LINK_LSB +: LINK_W], describe(h), tc));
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
      if (drained[i] && !drain_open[i])
        continue;
      link_open = l_until[i] >= tc;
      reach_open = (r_until[d] >= tc) && r_mask[d][i] && !r_seen[p][d][i] && !(link_open && l_rise[i]);
      link_may = link_open || lv[i];
      reach_may = reach_open || m_reach[d][i];
      if (!link_open && !reach_open && !drain_open[i])
        known[i] = lv[i] && m_reach[d][i];
      else if (link_may && reach_may) begin
        unknown[i] = 1'b1;
        unknown_index[n_unknown] = i;
        may_settle[n_unknown] = !link_open && lv[i] && !r_multi[d][i] && !drain_open[i];
        old_seen[n_unknown] = 0;
        n_unknown++;
      end
    end

    n_states = (mode == MODE_POINTER) ? ps_n[p][d] : 1;
    for (int k = 0; k < POINTER_STATES; k++)
      match_state[k] = 0;
    match_weight[0] = 0;
    match_weight[1] = 0;
    matched = 0;
    first_expected = '0;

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
        if (wc == 0 && !weight_new_possible(p, r, tc))
          continue;
        if (wc == 1 && !weight_old_possible(p, r, tc))
          continue;
        wrow = wc == 0 ? w_new[p][r] : w_old[p][r];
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
            if (first_expected == '0)
              first_expected = expected;
            if (got === expected) begin
              matched = 1;
              match_state[k] = 1;
              match_weight[wc] = 1;
              for (int u = 0; u < n_unknown; u++)
                if (combo[u] != m_reach[d][unknown_index[u]])
                  old_seen[u] = 1;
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

    if (match_weight[0] && !match_weight[1])
      w_seen[p][r] = 1;
    if (n_unknown <= 10)
      for (int u = 0; u < n_unknown; u++)
        if (may_settle[u] && !old_seen[u]) begin
          r_seen[p][d][unknown_index[u]] = 1'b1;
          if (app_waiting && unknown_index[u] == app_link)
            message_rows_before(p, d);
        end

    // advance the pointer states that explain the result
    if (mode == MODE_POINTER) begin
      next_n = 0;
      for (int k = 0; k < n_states; k++)
        if (match_state[k])
          pointer_overflow += next_add(ps_v[p][d][k] + 1'b1, ps_f[p][d][k]);
      if (sw_on && sw_write && sw_pipe == p && (d & ~7) == sw_base && tc <= sw_t1)
        pointer_overflow += next_add(sw_value[d & 7], 1);
      for (int k = 0; k < next_n; k++) begin
        ps_v[p][d][k] = next_v[k];
        ps_f[p][d][k] = next_f[k];
      end
      ps_n[p][d] = next_n;
      if (sw_on && !sw_write && sw_pipe == p && (d & ~7) == sw_base && tc >= sw_t0 && tc <= sw_t1)
        for (int k = 0; k < next_n; k++)
          sw_allowed[d & 7][next_v[k]] = 1'b1;
      if (sw_on && !sw_write && sw_pipe == p && (d & ~7) == sw_base && tc < sw_t0) begin
        sw_allowed[d & 7] = '0;
        for (int k = 0; k < next_n; k++)
          sw_allowed[d & 7][next_v[k]] = 1'b1;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // header drivers and result monitors

  // a header from the reference vectors carries the model's result as well
  typedef struct packed {
    logic [HDR_W-1:0] h;
    int               tc;
    logic             vector;
    logic [RES_W-1:0] vector_result;
  } taken_t;

  typedef struct packed {
    logic             valid;
    logic [HDR_W-1:0] h;
    logic             vector;
    logic [RES_W-1:0] vector_result;
  } slot_t;

  logic            slot_vector [PIPES];
  logic [RES_W-1:0] slot_vector_result [PIPES];
  int              vector_checked = 0;

  taken_t          expected_q [PIPES][$];

  // results of one destination, kept for the drain runs
  typedef struct packed {
    int               pipe;
    int               tc;
    int               wait_cycles;
    logic [RES_W-1:0] result;
  } watched_t;

  int              watch_dest = -1;
  watched_t        watched [$];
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
  int              pipe_latency_max [PIPES];
  int              pipe_latency_min [PIPES];
  bit              flush_pending = 0;
  int              flush_at = NEVER;
  bit              in_reset = 1;
  int              released_at = 0;
  bit              pipe_quiet [PIPES];
  bit              engine_quiet = 1;
  bit              ready_rule_on = 0;
  logic [31:0]     ready_history [PIPES];
  int              ready_low_total [PIPES];
  bit              mbist_watch = 0;
  bit              mbist_held = 0;
  bit              mbist_model_cleared = 0;
  int              ready_low_run [PIPES];

  initial begin
    for (int p = 0; p < PIPES; p++) begin
      hdr_data[p] = '0;
      slot_vector[p] = 1'b0;
      slot_vector_result[p] = '0;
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
      ready_history[p] = '0;
      ready_low_total[p] = 0;
      pipe_quiet[p] = 1;
      pipe_latency_max[p] = 0;
      pipe_latency_min[p] = NEVER;
    end
    for (int k = 0; k < 16; k++)
      hot_dest[k] = '0;
    for (int i = 0; i < LINKS; i++)
      app_end_of[i] = 0;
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

  // first header or beat taken after an MBIST run: the tables start again
  task automatic mbist_release();
    if (!(mbist_watch && mbist_held && !mbist_model_cleared))
      return;
    for (int q = 0; q < PIPES; q++)
      if (expected_q[q].size() != 0)
        fail($sformatf("pipe %0d still had %0d lookups when the ports opened after MBIST",
                       q, expected_q[q].size()));
    tables_init();
    mbist_model_cleared = 1;
  endtask

  // a port that opens after a core reset must not open before the initialization
  task automatic port_opens(string port);
    if (cyc <= PORT_RESET_CYCLES + 1)
      return;
    if (in_reset)
      fail($sformatf("%s high while rst_n is low", port));
    else if (cyc - released_at <= INIT_CYCLES)
      fail($sformatf("%s rose %0d cycles after rst_n, before the %0d-cycle initialization", port,
                     cyc - released_at, INIT_CYCLES));
  endtask

  always @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      bit taken;

      // header taken at this edge
      if (!pipe_quiet[p] && $isunknown(hdr_ready[p]))
        fail($sformatf("hdr%0d_ready unknown", p));
      if (pipe_quiet[p] && hdr_ready[p] === 1'b1 && cyc > PORT_RESET_CYCLES + 1) begin
        port_opens($sformatf("hdr%0d_ready", p));
        pipe_quiet[p] = 0;
        ready_history[p] = '0;
      end
      taken = hdr_valid[p] === 1'b1 && hdr_ready[p] === 1'b1;
      if (taken) begin
        mbist_release();
        expected_q[p].push_back('{h: hdr_data[p], tc: cyc, vector: slot_vector[p],
                                  vector_result: slot_vector_result[p]});
        taken_count[p]++;
      end
      ready_low_run[p] = (hdr_ready[p] === 1'b1) ? 0 : ready_low_run[p] + 1;

      // slots kept free by the 32-cycle rule: never two in a row, two in 32 cycles at most
      if (ready_rule_on && !pipe_quiet[p] && !in_reset && !flush_pending) begin
        ready_history[p] = {ready_history[p][30:0], hdr_ready[p] !== 1'b1};
        if (hdr_ready[p] !== 1'b1)
          ready_low_total[p]++;
        if (ready_history[p][1:0] == 2'b11 || $countones(ready_history[p]) > 2) begin
          fail($sformatf("hdr%0d_ready low in %0d of the last 32 cycles (%b)", p,
                         $countones(ready_history[p]), ready_history[p]));
          ready_history[p] = '0;
        end
      end else begin
        ready_history[p] = '0;
      end

      // next header
      if (!(hdr_valid[p] === 1'b1) || taken) begin
        if (directed_q[p].size() > 0) begin
          slot_t slot;
          slot = directed_q[p].pop_front();
          hdr_valid[p] <= slot.valid;
          hdr_data[p] <= slot.h;
          slot_vector[p] = slot.vector;
          slot_vector_result[p] = slot.vector_result;
        end else if (gen_on[p] && rnd_below(100) < gen_percent[p]) begin
          hdr_valid[p] <= 1'b1;
          hdr_data[p] <= random_header(p);
          slot_vector[p] = 1'b0;
        end else begin
          hdr_valid[p] <= 1'b0;
          slot_vector[p] = 1'b0;
        end
      end

      // result at this edge
      if (!pipe_quiet[p] && $isunknown(res_valid[p])) begin
        if (!res_seen_x[p])
          fail($sformatf("res%0d_valid unknown after reset", p));
        res_seen_x[p] = 1'b1;
      end
      if (res_valid[p] === 1'b1 && cyc > PORT_RESET_CYCLES + 1) begin
        if (pipe_quiet[p] && !flush_pending) begin
          fail($sformatf("pipe %0d gave a result during reset or initialization", p));
        end else if (expected_q[p].size() == 0) begin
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
          if (latency > pipe_latency_max[p])
            pipe_latency_max[p] = latency;
          if (latency < pipe_latency_min[p])
            pipe_latency_min[p] = latency;
          if (latency > LATENCY_LIMIT || latency < LATENCY_DIRECT || latency > LATENCY_DIRECT + STATION_WAIT)
            fail($sformatf("pipe %0d latency %0d cycles, expected %0d to %0d", p, latency, LATENCY_DIRECT,
                           LATENCY_DIRECT + STATION_WAIT));
          result_count[p]++;
          if ($isunknown(res_data[p]))
            fail($sformatf("pipe %0d result %h has unknown bits", p, res_data[p]));
          else
            check_result(p, entry.h, entry.tc, res_data[p]);
          if (int'(entry.h[HDR_DEST_LSB +: DEST_W]) == watch_dest)
            watched.push_back('{pipe: p, tc: entry.tc, wait_cycles: latency - LATENCY_DIRECT,
                                result: res_data[p]});
          if (entry.vector) begin
            vector_checked++;
            if (res_data[p] !== entry.vector_result)
              fail($sformatf("pipe %0d result %h, the reference vector gives %h for %s", p, res_data[p],
                             entry.vector_result, describe(entry.h)));
          end
        end
      end
    end

    // lookups in flight end with the core reset
    if (flush_pending && cyc >= flush_at) begin
      for (int p = 0; p < PIPES; p++) begin
        expected_q[p].delete();
        pipe_quiet[p] = 1;
      end
      engine_quiet = 1;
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
    directed_q[p].push_back('{valid: 1'b1, h: make_header(p, dest, hash, mode), vector: 1'b0,
                              vector_result: '0});
  endtask

  task automatic send_bubbles(int p, int n);
    for (int k = 0; k < n; k++)
      directed_q[p].push_back('{valid: 1'b0, h: '0, vector: 1'b0, vector_result: '0});
  endtask

  // ------------------------------------------------------------------
  // reachability messages

  typedef struct packed {
    logic [LINK_W-1:0] link;
    logic              last;
    logic [ROW_W-1:0]  data;
  } beat_t;

  beat_t            beat_q [$];
  bit               beat_gaps = 0;
  int               beats_taken = 0;
  int               last_beat_cycle = 0;
  logic [LINK_W-1:0] reasm_link = '0;
  logic [DESTS-1:0] reasm_column = '0;

  // message rules of the specification, beat by beat
  task automatic model_beat(beat_t b);
    if (reasm_discard) begin
      if (b.link == reasm_link) begin
        if (b.last)
          reasm_discard = 0;
        return;
      end
      reasm_discard = 0;
    end
    if (reasm_count > 0 && b.link != reasm_link) begin
      exp_msg_errors++;
      reasm_count = 0;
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
    end else if (reasm_count == 8) begin
      exp_msg_errors++;
      reasm_count = 0;
      reasm_discard = 1;
    end
  endtask

  always @(posedge clk) begin
    bit taken;
    if (engine_quiet && rm_ready === 1'b1 && cyc > PORT_RESET_CYCLES + 1) begin
      port_opens("rm_ready");
      engine_quiet = 0;
    end
    if (!engine_quiet && $isunknown(rm_ready))
      fail("rm_ready unknown");

    if (mbist_held && rm_ready === 1'b1)
      mbist_release();

    // the application of a message ends when rm_ready rises again
    if (app_waiting && rm_ready !== 1'b1)
      app_ready_fell = 1;
    if (app_waiting && app_ready_fell && rm_ready === 1'b1)
      application_ended();

    taken = rm_valid === 1'b1 && rm_ready === 1'b1;
    if (taken) begin
      mbist_release();
      if (app_waiting) begin
        app_beats++;
        if (app_beats > 3)
          fail($sformatf("beat %0d taken while the message of link %0d was being applied", app_beats, app_link));
      end
      model_beat('{link: rm_link, last: rm_last, data: rm_data});
      beats_taken++;
      last_beat_cycle = cyc;
    end
    if (!(rm_valid === 1'b1) || taken) begin
      if (beat_q.size() > 0 && !(beat_gaps && idle_rnd() % 4 == 0)) begin
        beat_t b;
        b = beat_q.pop_front();
        rm_valid <= 1'b1;
        rm_link <= b.link;
        rm_last <= b.last;
        rm_data <= b.data;
      end else begin
        rm_valid <= 1'b0;
        rm_link <= LINK_W'(idle_rnd());
        rm_last <= idle_rnd() % 2 == 0;
        rm_data <= {idle_rnd(), idle_rnd(), idle_rnd(), idle_rnd()};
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
    wait_beats_sent((beat_q.size() / 8 + 2) * (APPLY_WORST + 100));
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
    @(posedge aclk);
    axi_write_here(addr, data, strb, resp, done);
  endtask

  // starts at the aclk edge where it is called
  task automatic axi_write_here(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                output logic [1:0] resp, output bit done);
    bit address_sent;
    bit data_sent;
    int waited;
    done = 0;
    resp = NO_RESPONSE;
    if (axi_in_reset)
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
      if (axi_in_reset) begin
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
    @(posedge aclk);
    axi_read_here(addr, data, resp, done);
  endtask

  // starts at the aclk edge where it is called
  task automatic axi_read_here(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                               output bit done);
    bit address_sent;
    int waited;
    done = 0;
    resp = NO_RESPONSE;
    data = '0;
    if (axi_in_reset)
      return;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= addr;
    s_axi_rready <= 1'b1;
    address_sent = 0;
    waited = 0;
    forever begin
      @(posedge aclk);
      waited++;
      if (axi_in_reset) begin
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

  // edges of the last handshakes and of the last rise of each response
  int   aw_taken_at = 0;
  int   w_taken_at = 0;
  int   ar_taken_at = 0;
  int   b_rose_at = 0;
  int   r_rose_at = 0;
  logic b_before = 1'b0;
  logic r_before = 1'b0;

  // The AXI tasks drive from the initial block, which Verilator runs without
  // a defined order against the slave at an aclk edge. Both are therefore
  // sampled at the clk edge between two aclk edges, where the bench's drive
  // and the slave's outputs have settled: a handshake seen there is taken at
  // the next aclk edge, and a response seen there first rose at the last one.
  always @(posedge clk) begin
    if (aclk === 1'b0) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_taken_at = cyc + 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_taken_at = cyc + 1;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        ar_taken_at = cyc + 1;
      if (s_axi_bvalid === 1'b1 && b_before !== 1'b1)
        b_rose_at = cyc - 1;
      if (s_axi_rvalid === 1'b1 && r_before !== 1'b1)
        r_rose_at = cyc - 1;
      b_before = s_axi_bvalid;
      r_before = s_axi_rvalid;
    end
  end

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
  // table accesses finish within the interface's limits, plus the AXI handshakes
  int row_command_max = 0;

  task automatic timed_write(logic [11:0] addr, logic [31:0] data, int limit, output logic [1:0] resp,
                             output bit done);
    int start;
    start = cyc;
    axi_write(addr, data, 4'hF, resp, done);
    if (addr == REG_TAB_CMD && cyc - start > row_command_max)
      row_command_max = cyc - start;
    if (done && cyc - start > limit + 16)
      fail($sformatf("write of %h to %h took %0d cycles, limit %0d", data, addr, cyc - start, limit));
  endtask

  task automatic timed_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                            output bit done);
    int start;
    start = cyc;
    axi_read(addr, data, resp, done);
    if (done && cyc - start > DATA_ACCESS_LIMIT + 16)
      fail($sformatf("read of %h took %0d cycles, limit %0d", addr, cyc - start, DATA_ACCESS_LIMIT));
  endtask

  task automatic tab_read(int target, int table_code, int addr, output logic [ROW_W-1:0] row,
                          output logic [1:0] resp);
    logic [31:0] data;
    bit          done;
    row = '0;
    axi_write(REG_TAB_TARGET, 32'(target), 4'hF, resp, done);
    if (!done || resp !== RESP_OKAY)
      return;
    timed_write(REG_TAB_CMD, tab_command(table_code, addr, 0), ROW_COMMAND_LIMIT, resp, done);
    if (!done || resp !== RESP_OKAY)
      return;
    for (int w = 0; w < 4; w++) begin
      timed_read(REG_TAB_DATA + 12'(4*w), data, resp, done);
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
      timed_write(REG_TAB_DATA + 12'(4*w), row[32*w +: 32], DATA_ACCESS_LIMIT, resp, done);
      if (!done || resp !== RESP_OKAY)
        return;
    end
    timed_write(REG_TAB_CMD, tab_command(table_code, addr, 1), ROW_COMMAND_LIMIT, resp, done);
    if (!done)
      resp = NO_RESPONSE;
  endtask

  // table accesses with the reference state kept in step

  task automatic weight_write(int p, int d, logic [ROW_W-1:0] row);
    logic [1:0] resp;
    int         r;
    r = d / WEIGHTS_PER_ROW;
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
    else if (row !== w_new[p][d / WEIGHTS_PER_ROW])
      fail($sformatf("weight row pipe %0d dest %0d reads %h, expected %h", p, d, row,
                     w_new[p][d / WEIGHTS_PER_ROW]));
  endtask

  task automatic reach_check(int target, int d);
    logic [ROW_W-1:0] row;
    logic [1:0]       resp;
    logic [ROW_W-1:0] open;
    int               t0;
    t0 = cyc;
    if (app_waiting)
      app_disturbed = 1;
    tab_read(target, TABLE_REACH, d, row, resp);
    open = (r_until[d] >= t0) ? r_mask[d] : '0;
    if (resp !== RESP_OKAY)
      fail($sformatf("reach read target %0d dest %0d answered %0d", target, d, resp));
    else if (((row ^ m_reach[d]) & ~open) != '0 || $isunknown(row))
      fail($sformatf("reach row target %0d dest %0d reads %h, expected %h (open %h)", target, d, row,
                     m_reach[d], open));
  endtask

  // A master write during a message may land before or after that message's
  // update of the row, so the master row is read back to settle bit L.
  task automatic master_write(int d, logic [ROW_W-1:0] row);
    logic [1:0]       resp;
    logic [ROW_W-1:0] earlier;
    logic [ROW_W-1:0] open;
    logic [ROW_W-1:0] seen;
    bit               during;
    int               link;
    earlier = m_reach[d];
    during = app_waiting;
    if (app_waiting)
      app_disturbed = 1;
    link = app_link;
    open = row ^ earlier;
    if (during)
      open[link] = 1'b1;
    reach_change(d, open, NEVER - 1);
    if (during)
      r_multi[d][link] = 1'b1;
    m_reach[d] = row;
    tab_write(TARGET_ENGINE, TABLE_REACH, d, row, resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("master write dest %0d answered %0d", d, resp));
      return;
    end
    if (during || app_waiting) begin
      while (app_waiting)
        @(posedge clk);
      tab_read(TARGET_ENGINE, TABLE_REACH, d, seen, resp);
      if (resp !== RESP_OKAY || ((seen ^ row) & ~open) != '0)
        fail($sformatf("master row %0d reads %h after a write of %h during a message", d, seen, row));
      else
        m_reach[d] = seen;
    end
    if (r_until[d] == NEVER - 1)
      r_until[d] = cyc + MASTER_WRITE_DELAY;
  endtask

  // A master row rewritten with its own value, then another row read at once
  // with no table target write in between. The write must end with exactly
  // one answer, or a late second one ends the read before its row is loaded.
  task automatic master_rewrite_then_read(int d, int other);
    logic [ROW_W-1:0] row;
    logic [ROW_W-1:0] open;
    logic [31:0]      data;
    logic [1:0]       resp;
    bit               done;
    int               t0;
    if (app_waiting)
      app_disturbed = 1;
    tab_write(TARGET_ENGINE, TABLE_REACH, d, m_reach[d], resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("master rewrite dest %0d answered %0d", d, resp));
      return;
    end
    t0 = cyc;
    timed_write(REG_TAB_CMD, tab_command(TABLE_REACH, other, 0), ROW_COMMAND_LIMIT, resp, done);
    row = '0;
    for (int w = 0; w < 4 && done && resp === RESP_OKAY; w++) begin
      timed_read(REG_TAB_DATA + 12'(4*w), data, resp, done);
      row[32*w +: 32] = data;
    end
    open = (r_until[other] >= t0) ? r_mask[other] : '0;
    if (!done || resp !== RESP_OKAY)
      fail($sformatf("master read dest %0d after a rewrite answered %0d", other, resp));
    else if (((row ^ m_reach[other]) & ~open) != '0 || $isunknown(row))
      fail($sformatf("master row %0d reads %h right after a rewrite of row %0d, expected %h", other, row, d,
                     m_reach[other]));
  endtask

  function automatic int lowest_set(logic [255:0] bits);
    for (int i = 0; i < 256; i++)
      if (bits[i])
        return i;
    return -1;
  endfunction

  // pointer row access; the pointers of the row are checked when reading
  task automatic pointer_access(int p, int d, bit write, logic [ROW_W-1:0] wrow);
    logic [ROW_W-1:0] row;
    logic [1:0]       resp;
    logic [31:0]      data;
    bit               done;
    int               base;
    base = d & ~7;

    // the row buffer first; the pointers can only change at the row command
    axi_write(REG_TAB_TARGET, 32'(p), 4'hF, resp, done);
    if (write)
      for (int w = 0; w < 4; w++)
        timed_write(REG_TAB_DATA + 12'(4*w), wrow[32*w +: 32], DATA_ACCESS_LIMIT, resp, done);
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
      if (write)
        pointer_overflow += pointer_add(p, base + k, wrow[8*k +: 8], 1);
    end
    timed_write(REG_TAB_CMD, tab_command(TABLE_POINTER, d, write), ROW_COMMAND_LIMIT, resp, done);
    sw_t1 = cyc;
    if (resp !== RESP_OKAY)
      fail($sformatf("pointer %s pipe %0d dest %0d answered %0d", write ? "write" : "read", p, d, resp));
    if (write) begin
      // admit the written value for destinations with no lookup in the window
      for (int k = 0; k < 8; k++)
        pointer_overflow += pointer_add(p, base + k, wrow[8*k +: 8], 1);
    end else begin
      for (int w = 0; w < 4; w++) begin
        timed_read(REG_TAB_DATA + 12'(4*w), data, resp, done);
        row[32*w +: 32] = data;
      end
      if (row[127:64] !== '0)
        fail($sformatf("pointer row read pipe %0d dest %0d: TAB_DATA2 and 3 read %h", p, d, row[127:64]));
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
          fail($sformatf("pointer read pipe %0d dest %0d gave %0d, not a value that the pointer held (%0d of them, %0d to %0d)",
                         p, base + k, row[8*k +: 8], $countones(sw_allowed[k]), lowest_set(sw_allowed[k]),
                         255 - lowest_set({<<{sw_allowed[k]}})));
    end
    sw_on = 0;
  endtask

  // ------------------------------------------------------------------
  // resets and set-up

  // ports open again once the initialization after a core reset ends
  task automatic expect_init_end();
    int waited;
    waited = 0;
    while ((pipe_quiet[0] || pipe_quiet[1] || pipe_quiet[2] || pipe_quiet[3] || engine_quiet)
           && waited < INIT_CYCLES + 600) begin
      @(posedge clk);
      waited++;
    end
    if (pipe_quiet[0] || pipe_quiet[1] || pipe_quiet[2] || pipe_quiet[3] || engine_quiet)
      fail($sformatf("hdr_ready %b and rm_ready %b, %0d cycles after rst_n rose", hdr_ready, rm_ready,
                     cyc - released_at));
  endtask

  // rst_n low for a number of clk cycles; lookups in flight end
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    in_reset = 1;
    flush_pending = 1;
    flush_at = cyc + PORT_RESET_CYCLES;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    in_reset = 0;
    released_at = cyc;
  endtask

  task automatic axi_reset_pulse(int cycles);
    @(posedge aclk);
    aresetn <= 1'b0;
    axi_in_reset = 1;
    axi_fell_at = acyc;
    repeat (cycles) @(posedge aclk);
    aresetn <= 1'b1;
    axi_in_reset = 0;
    axi_rose_at = acyc;
  endtask

  // the AXI slave takes nothing and answers nothing in its reset
  always @(posedge aclk) begin
    acyc++;
    if (axi_in_reset && acyc > axi_fell_at + PORT_RESET_CYCLES + 1
        && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1
            || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      fail("AXI slave active during aresetn");
    if (!axi_in_reset && acyc > axi_rose_at + PORT_RESET_CYCLES && !axi_seen_x
        && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("AXI handshake outputs unknown after reset");
      axi_seen_x = 1;
    end
  end

  // STATUS[0] clears only once the tables are ready
  task automatic clear_reset_seen();
    logic [31:0] status;
    int          tries;
    tries = 0;
    status = 32'h1;
    while (status[0] && tries < 100) begin
      reg_write(REG_STATUS, 32'h1);
      reg_read(REG_STATUS, status);
      tries++;
    end
    if (status[0])
      fail("STATUS[0] did not clear");
  endtask

  task automatic configure_keepalive(int prescale, int timeout);
    reg_write(REG_KA_PRESCALE, 32'(prescale));
    reg_write(REG_KA_TIMEOUT, 32'(timeout));
  endtask

  task automatic start_bench(int core_cycles, int axi_cycles);
    model_init();
    rst_n = 1'b0;
    aresetn = 1'b0;
    in_reset = 1;
    axi_in_reset = 1;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        rst_n <= 1'b1;
        in_reset = 0;
        released_at = cyc;
      end
      begin
        repeat (axi_cycles) @(posedge aclk);
        aresetn <= 1'b1;
        axi_in_reset = 0;
        axi_rose_at = acyc;
      end
    join
    expect_init_end();
    if (pipe_quiet[0] || pipe_quiet[1] || pipe_quiet[2] || pipe_quiet[3] || engine_quiet) begin
      $display("BENCH FAIL the design did not come out of reset");
      $finish;
    end
    reg_expect(REG_STATUS, 32'h7, 32'h1, "status after reset");
    reg_expect(REG_KA_PRESCALE, '1, KA_PRESCALE_RESET, "prescaler reset value");
    reg_expect(REG_KA_TIMEOUT, '1, KA_TIMEOUT_RESET, "timeout reset value");
    reg_expect(REG_TAB_TARGET, '1, 32'h0, "table target reset value");
    clear_reset_seen();
    ready_rule_on = 1;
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

  // links whose change may still be on its way, or comes during the reads, are left out
  task automatic link_up_expect(string what);
    logic [LINKS-1:0] settled;
    logic [LINKS-1:0] expected;
    logic [LINKS-1:0] seen;
    int               start;
    start = cyc;
    expected = lv;
    for (int w = 0; w < 4; w++)
      reg_read(REG_LINK_UP + 12'(4*w), seen[32*w +: 32]);
    for (int i = 0; i < LINKS; i++)
      settled[i] = l_until[i] < start - 2 && lv[i] == expected[i];
    if (((seen ^ expected) & settled) != '0)
      fail($sformatf("%s: LINK_UP reads %h, expected %h where settled (%h)", what, seen, expected, settled));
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
    $display("checked %0d results (%0d routed, %0d no route, %0d reserved mode), %0d by the weak rule, latency %0d to %0d cycles",
             checked, status_count[0], status_count[1], status_count[2], weak_checks, latency_min, latency_max);
    if (checked == 0)
      fail("no result was checked");
    if (pointer_overflow > 0)
      fail($sformatf("the bench's pointer model ran out of room %0d times", pointer_overflow));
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
    int count_start;
    set_hot(0);
    bring_up(16, 40);
    traffic(100, 4'b0011);
    repeat (200) @(posedge clk);

    // results per cycle over a window with messages going on
    for (int k = 0; k < 4; k++) begin
      int link;
      link = up_links[rnd_below(up_links.size())];
      queue_message(link, column_of(link) ^ random_column(30));
    end
    window = 3000;
    count_start = taken_count[0] + taken_count[1] + taken_count[2] + taken_count[3];
    first = cyc;
    repeat (window) @(posedge clk);
    $display("FIGURE lookups_per_cycle %0.3f",
             real'(taken_count[0] + taken_count[1] + taken_count[2] + taken_count[3] - count_start)
             / real'(cyc - first));
    wait_applied();
    drain();
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE message_cycles %0d", app_cycles_max);
    $display("hdr_ready low for the 32-cycle rule: %0d %0d %0d %0d cycles", ready_low_total[0],
             ready_low_total[1], ready_low_total[2], ready_low_total[3]);
  endtask

  // Reference vectors of the model: links up by messages that change no row,
  // rows through the master table, then weights, pointers and the headers on
  // every pipe. A weight row holds a destination and its neighbour.
  logic [143:0] vectors [256];

  task automatic run_vectors();
    int               count;
    int               headers;
    logic [LINKS-1:0] mask;
    logic [ROW_W-1:0] weight_rows [WEIGHT_ROWS];
    logic [63:0]      pointer_rows [DESTS/8];
    bit               weight_set [WEIGHT_ROWS];
    bit               pointer_set [DESTS/8];
    for (int k = 0; k < 256; k++)
      vectors[k] = '0;
    $readmemh("tests/cases/lookup_vectors.hex", vectors);
    for (int r = 0; r < WEIGHT_ROWS; r++) begin
      weight_rows[r] = {(ROW_W/WEIGHT_W){4'h1}};
      weight_set[r] = 0;
    end
    for (int r = 0; r < DESTS/8; r++) begin
      pointer_rows[r] = '0;
      pointer_set[r] = 0;
    end
    count = 0;
    headers = 0;
    mask = '0;
    while (count < 256 && vectors[count][143:140] != 4'hF && vectors[count][143:140] != 4'h0) begin
      logic [9:0] dest;
      dest = vectors[count][137:128];
      case (vectors[count][143:140])
        4'h1: mask = vectors[count][127:0];
        4'h2: ;
        4'h3: begin
          weight_rows[dest / WEIGHTS_PER_ROW][WEIGHT_ROW_W * (dest % WEIGHTS_PER_ROW) +: WEIGHT_ROW_W]
            = vectors[count][WEIGHT_ROW_W-1:0];
          weight_set[dest / WEIGHTS_PER_ROW] = 1;
        end
        4'h4: begin
          pointer_rows[dest >> 3][8 * dest[2:0] +: 8] = vectors[count][7:0];
          pointer_set[dest >> 3] = 1;
        end
        4'h5: headers++;
        default: fail($sformatf("vector %0d has kind %h", count, vectors[count][143:140]));
      endcase
      count++;
    end
    if (count >= 256 || vectors[count][143:140] != 4'hF || vectors[count][31:0] != 32'(headers) || headers == 0) begin
      fail($sformatf("lookup vectors: %0d records, %0d headers, no proper end record", count, headers));
      return;
    end

    for (int i = 0; i < LINKS; i++)
      if (mask[i])
        queue_message(i, '0);
    wait_applied();
    link_up_expect("links of the vectors");
    for (int k = 0; k < count; k++)
      if (vectors[k][143:140] == 4'h2)
        master_write(int'(vectors[k][137:128]), vectors[k][127:0]);
    for (int p = 0; p < PIPES; p++) begin
      for (int r = 0; r < WEIGHT_ROWS; r++)
        if (weight_set[r])
          weight_write(p, WEIGHTS_PER_ROW * r, weight_rows[r]);
      for (int r = 0; r < DESTS/8; r++)
        if (pointer_set[r])
          pointer_access(p, 8 * r, 1, {64'h0, pointer_rows[r]});
    end
    repeat (MASTER_WRITE_DELAY) @(posedge clk);
    for (int k = 0; k < count; k++)
      if (vectors[k][143:140] == 4'h5)
        for (int p = 0; p < PIPES; p++)
          directed_q[p].push_back('{valid: 1'b1, h: vectors[k][79:32], vector: 1'b1,
                                    vector_result: vectors[k][31:0]});
    drain();
    if (vector_checked != PIPES * headers)
      fail($sformatf("%0d of %0d vector results checked", vector_checked, PIPES * headers));
    $display("checked %0d results against the reference vectors", vector_checked);
  endtask

  task automatic run_lookup();
    logic [ROW_W-1:0] row;
    run_vectors();
    set_hot(4);
    bring_up(24, 30);

    // weight-0 groups, and a destination whose weights are all 0
    for (int g = 0; g < 8; g++) begin
      for (int k = 0; k < ROW_W / WEIGHT_W; k++)
        row[4*k +: 4] = (k % 3 == g % 3) ? 4'h0 : 4'(rnd_below(16));
      weight_write(g % PIPES, hot_dest[g % 4], row);
    end
    for (int p = 0; p < PIPES; p++)
      weight_write(p, hot_dest[3], '0);
    for (int k = 0; k < 40; k++)
      for (int p = 0; p < PIPES; p++)
        send_header(p, hot_dest[k % 4], HASH_W'(rnd()), 2'(k % 2));
    drain();

    // T = 0 in mode 1 still advances the pointer
    for (int p = 0; p < PIPES; p++)
      weight_write(p, hot_dest[3], {32{4'h7}});
    for (int k = 0; k < 8; k++)
      for (int p = 0; p < PIPES; p++)
        send_header(p, hot_dest[3], '0, MODE_POINTER);
    drain();

    // T above 256 in mode 1, through the pointer wrap
    for (int p = 0; p < PIPES; p++)
      weight_write(p, hot_dest[0], {128{1'b1}});
    for (int k = 0; k < 300; k++)
      for (int p = 0; p < PIPES; p++)
        send_header(p, hot_dest[0], HASH_W'(rnd()), MODE_POINTER);
    drain();

    // reserved modes leave the pointer alone; hash 0 and 0xFFFF
    for (int k = 0; k < 64; k++)
      for (int p = 0; p < PIPES; p++) begin
        int pick;
        pick = rnd_below(4);
        send_header(p, hot_dest[k % 4], pick == 0 ? 16'h0000 : pick == 1 ? 16'hFFFF : HASH_W'(rnd()),
                    2'(rnd_below(4)));
      end
    drain();

    // a destination that no link up reaches
    for (int k = 0; k < 16; k++)
      for (int p = 0; p < PIPES; p++) begin
        int d;
        d = rnd_below(DESTS);
        for (int u = 0; u < up_links.size(); u++)
          if (m_reach[d][up_links[u]])
            d = -1;
        if (d >= 0)
          send_header(p, DEST_W'(d), HASH_W'(rnd()), 2'(rnd_below(2)));
      end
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

    // software pointer accesses with hdr_valid held high and mode-1 cells to the same rows
    for (int p = 0; p < PIPES; p++) begin
      gen_on[p] = 1;
      gen_percent[p] = 100;
      gen_modes[p] = 4'b0010;
      gen_hot[p] = 1;
    end
    for (int k = 0; k < 12; k++)
      pointer_access(k % PIPES, hot_dest[k % 4], k % 3 != 2, {rnd(), rnd(), rnd(), rnd()});
    pointer_read_beside();
    $display("longest row command %0d cycles", row_command_max);
    drain();
  endtask

  // Every header is a mode-1 cell of one destination with bit 7 clear, and
  // the row read is the one that differs in bit 7 alone. The read's forced
  // slot comes right behind such a cell, whose new pointer belongs to another
  // row and must not show in this one.
  task automatic pointer_read_beside();
    logic [DEST_W-1:0] beside;
    hot_count = 1;
    hot_dest[0][7] = 1'b0;
    beside = hot_dest[0] | DEST_W'(10'h080);
    for (int k = 0; k < 6; k++)
      pointer_access(k % PIPES, beside, 0, '0);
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

    // idle cycles between the beats from here on, with other links' numbers
    // on the bus while rm_valid is low
    beat_gaps = 1;

    // last too early, then a good message from the same link
    queue_beats(a, column_of(a) ^ random_column(50), 0, 5, 1);
    queue_message(a, column_of(a) ^ random_column(20));
    wait_applied();
    counters_expect("early last");

    // no last on the eighth beat: dropped up to the next last of that link
    queue_beats(b, random_column(50), 0, 11, 1);
    queue_beats(b, random_column(50), 0, 9, 1);
    queue_message(b, column_of(b) ^ random_column(20));
    wait_applied();
    counters_expect("eighth beat without last");

    // a discard ended by another link's message, which is kept
    queue_beats(b, random_column(50), 0, 8, 0);
    queue_message(a, column_of(a) ^ random_column(30));
    wait_applied();
    counters_expect("discard ended by another link");

    // cut by another link, whose message must be kept
    queue_beats(a, random_column(50), 0, 3, 0);
    queue_message(b, column_of(b) ^ random_column(30));
    queue_beats(b, random_column(50), 0, 6, 0);
    queue_message(a, column_of(a) ^ random_column(30));
    wait_applied();
    counters_expect("cut messages");

    // a cutting beat with last counts twice; a lone last beat once
    queue_beats(a, random_column(50), 0, 4, 0);
    queue_beats(b, random_column(50), 0, 1, 1);
    queue_beats(a, random_column(50), 0, 1, 1);
    queue_message(b, column_of(b) ^ random_column(30));
    wait_applied();
    counters_expect("cut by a last beat");

    for (int k = 0; k < 6; k++)
      reach_check(TARGET_ENGINE, rnd_below(DESTS));
    for (int k = 0; k < 8; k++)
      reach_check(k % PIPES, rnd_below(DESTS));
    drain();
  endtask

  bit refresh_on = 0;

  // messages that keep two links alive, with unchanged columns
  task automatic refresh_links(int first, int second);
    int turn;
    turn = 0;
    while (refresh_on) begin
      int link;
      link = turn % 2 == 0 ? first : second;
      if (!app_waiting && beat_q.size() == 0 && rm_valid !== 1'b1)
        queue_message(link, column_of(link));
      turn++;
      repeat (16) @(posedge clk);
    end
  endtask

  task automatic mbist_quiet();
    logic [31:0] status;
    mbist_watch = 1;
    ready_rule_on = 0;
    reg_write(REG_MBIST_CTRL, 32'h1);
    mbist_wait(status);
    if (!status[1] || status[2])
      fail($sformatf("MBIST ended with status %h", status));
    repeat (200) @(posedge clk);
    if (!mbist_model_cleared)
      fail("no header or beat was taken after MBIST");
    mbist_watch = 0;
    ready_rule_on = 1;
  endtask

  task automatic run_keepalive();
    int          lost;
    int          tick;
    int          timeout;
    int          fall_from;
    int          lowered;
    int          set_at;
    logic [31:0] data;
    logic [DESTS-1:0] column;
    set_hot(4);
    timeout = 80;
    tick = 64;
    configure_keepalive(tick - 1, timeout);
    bring_up(3, 50);
    lost = up_links[2];
    traffic(100, 4'b0011);
    for (int p = 0; p < 2; p++)
      gen_hot[p] = 1;

    // two links are kept alive, the third falls silent and times out
    refresh_on = 1;
    fork
      refresh_links(up_links[0], up_links[1]);
    join_none
    fall_from = app_end_of[lost] + (timeout - 1) * tick - 8;
    while (cyc < fall_from)
      @(posedge clk);
    alive[lost] = 1'b0;
    link_change(lost, 1'b0, app_end_of[lost] + timeout * tick + ALIVE_DELAY + 8, 0);
    while (cyc <= l_until[lost])
      @(posedge clk);
    link_up_expect("after the timeout");

    // a timed-out link stays down when the timeout is raised
    reg_write(REG_KA_TIMEOUT, 32'hFFF);
    repeat (100) @(posedge clk);
    link_up_expect("timeout raised");

    // the link returns without the destinations that it no longer reaches
    column = column_of(lost);
    for (int k = 0; k < hot_count; k++)
      column[hot_dest[k]] = 1'b0;
    while (app_waiting || beat_q.size() != 0 || rm_valid === 1'b1)
      @(posedge clk);
    refresh_on = 0;
    queue_message(lost, column);
    wait_applied();
    link_up_expect("after the return");
    repeat (300) @(posedge clk);

    // link_status low takes a link down, between clock edges
    begin
      int link;
      link = up_links[0];
      #(period_ns * 0.3);
      link_status[link] = 1'b0;
      link_change(link, 1'b0, cyc + LINK_DELAY + 1, 0);
      repeat (200) @(posedge clk);
      link_up_expect("link status low");
      reg_read(REG_LINK_STATUS + 12'(4 * (link / 32)), data);
      if (data[link % 32] !== 1'b0)
        fail("LINK_STATUS does not show the low link");
      #(period_ns * 0.6);
      link_status[link] = 1'b1;
      link_change(link, 1'b1, cyc + LINK_DELAY + 1, 0);
      repeat (200) @(posedge clk);
      link_up_expect("link status high again");
    end

    // all 128 links in turn at the lowest safe timeout, and none falls
    configure_keepalive(tick - 1, SAFE_TIMEOUT);
    for (int k = 0; k < LINKS + 24; k++) begin
      int link;
      link = k % LINKS;
      queue_message(link, lv[link] ? column_of(link) : random_column(3));
    end
    while (beat_q.size() > 0) begin
      repeat (5000) @(posedge clk);
      link_up_expect("links sending in turn");
    end
    wait_applied();
    if (lv != '1)
      fail("not every link came up");
    link_up_expect("after the round of 128 links");

    // MBIST takes every link down until its next message
    mbist_quiet();
    link_up_expect("every link after MBIST");
    if (lv != '0)
      fail("the model still holds a link up after MBIST");

    // The round after MBIST takes about one tick, so every link must still
    // be up at a timeout of 16 ticks.
    configure_keepalive(16'hFFFF, 16);
    for (int link = 0; link < LINKS; link++)
      queue_message(link, random_column(3));
    wait_applied();
    if (lv != '1)
      fail("not every link came back after MBIST");
    link_up_expect("every link back after MBIST");

    // every link falls once the timeout is lowered under its age, and none
    // while its age must still be below the timeout
    lowered = cyc;
    configure_keepalive(tick - 1, 8);
    set_at = cyc;
    while (cyc < lowered + 3 * tick)
      @(posedge clk);
    links_still_young(lowered, 16'hFFFF + 1, tick, 8);
    alive = '0;
    for (int i = 0; i < LINKS; i++)
      link_change(i, 1'b0, set_at + 9 * tick + ALIVE_DELAY + 8, 0);
    while (cyc < set_at + 9 * tick + ALIVE_DELAY + 16)
      @(posedge clk);
    link_up_expect("every link timed out");
    if (lv != '0)
      fail("the model still holds a link up");

    // one message at a short timeout: only its link rises, and falls on time
    short_timeout(55, 63, 12);
    short_timeout(93, 63, 12);
    drain();
  endtask

  // Just after the tick is shortened at cycle lowered, every link whose age
  // cannot have reached the timeout yet must still be up. A tick ends at
  // most one old period after a restart, the shorter one ends at once, and
  // the LINK_UP reads come last, so the ages are bounded at their end. The
  // lookups take every link as up until here, so each one must be that young.
  task automatic links_still_young(int lowered, int old_tick, int new_tick, int timeout);
    logic [LINKS-1:0] seen;
    int               young;
    for (int w = 0; w < 4; w++)
      reg_read(REG_LINK_UP + 12'(4*w), seen[32*w +: 32]);
    young = 0;
    for (int i = 0; i < LINKS; i++) begin
      int age;
      age = 1 + (cyc - app_end_of[i] + 8) / old_tick + 1 + (cyc - lowered) / new_tick;
      if (lv[i] && l_until[i] < lowered && age < timeout) begin
        young++;
        if (seen[i] !== 1'b1)
          fail($sformatf("link %0d down at most %0d ticks after its message, timeout %0d", i, age, timeout));
      end
    end
    $display("%0d links checked up just after the tick was shortened", young);
    if (young != $countones(lv))
      fail($sformatf("only %0d of %0d links up were young enough to check after the tick was shortened", young,
                     $countones(lv)));
  endtask

  // The other links stay down while one link's message is applied, and its
  // age is read back halfway through the timeout and just after it.
  task automatic short_timeout(int link, int prescale, int timeout);
    int tick;
    int fall_from;
    tick = prescale + 1;
    configure_keepalive(prescale, timeout);
    queue_message(link, column_of(link));
    wait_applied();
    repeat (ALIVE_DELAY + 8) @(posedge clk);
    link_up_expect("one link after its message");
    if (lv[link] !== 1'b1)
      fail($sformatf("the model does not hold link %0d up after its message", link));

    while (cyc < app_end_of[link] + (timeout / 2) * tick)
      @(posedge clk);
    link_up_expect("halfway through a short timeout");

    fall_from = app_end_of[link] + (timeout - 1) * tick - 8;
    while (cyc < fall_from)
      @(posedge clk);
    alive[link] = 1'b0;
    link_change(link, 1'b0, app_end_of[link] + timeout * tick + ALIVE_DELAY + 8, 0);
    while (cyc <= l_until[link])
      @(posedge clk);
    repeat (4) @(posedge clk);
    link_up_expect("after a short timeout");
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
    wait_beats_sent(4000);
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

    // every pipe's copy against the master, by table reads and by a lookup of every destination
    for (int k = 0; k < 8; k++) begin
      d = rnd_below(DESTS);
      for (int target = 0; target <= TARGET_ENGINE; target++)
        reach_check(target, d);
    end
    traffic_stop();
    for (int dest = 0; dest < DESTS; dest++)
      for (int p = 0; p < PIPES; p++)
        send_header(p, DEST_W'(dest), HASH_W'(rnd()), MODE_HASH);
    drain();

    // a master write that clears bit L, then a message from L that agrees
    traffic(100, 4'b0011);
    for (int p = 0; p < PIPES; p++)
      gen_hot[p] = 1;
    d = hot_dest[0];
    link = up_links[5];
    row = m_reach[d];
    row[link] = 1'b0;
    master_write(d, row);
    repeat (MASTER_WRITE_DELAY) @(posedge clk);
    for (int target = 0; target <= TARGET_ENGINE; target++)
      reach_check(target, d);
    queue_message(link, column_of(link));
    wait_applied();
    for (int target = 0; target <= TARGET_ENGINE; target++)
      reach_check(target, d);

    // a master write while a message rewrites the same row
    link = up_links[6];
    queue_message(link, ~column_of(link));
    wait_beats_sent(4000);
    repeat (100) @(posedge clk);
    d = hot_dest[1];
    master_write(d, {rnd(), rnd(), rnd(), rnd()});
    wait_applied();
    repeat (MASTER_WRITE_DELAY) @(posedge clk);
    for (int target = 0; target <= TARGET_ENGINE; target++)
      reach_check(target, d);
    repeat (200) @(posedge clk);
    drain();
  endtask

  task automatic mbist_wait(output logic [31:0] status);
    int waited;
    waited = 0;
    status = '0;
    while (!status[1] && waited < 1500) begin
      repeat (16) @(posedge aclk);
      reg_read(REG_MBIST_STATUS, status);
      waited++;
    end
  endtask

  task automatic run_mbist(bit expect_fault);
    logic [31:0]      status;
    logic [31:0]      cycles;
    logic [ROW_W-1:0] row;
    logic [1:0]       resp;
    int               started;
    int               partial;
    if (!expect_fault) begin
      set_hot(2);
      bring_up(4, 50);
      traffic(100, 4'b0011);
      weight_write(1, hot_dest[0], {32{4'h3}});

      // a message being applied and the first beats of the next one
      queue_message(up_links[0], ~column_of(up_links[0]));
      wait_beats_sent(4000);
      partial = up_links[1];
      queue_message(partial, ~column_of(partial));
      repeat (100) @(posedge clk);
      mbist_watch = 1;
    end
    ready_rule_on = 0;
    started = cyc;
    reg_write(REG_MBIST_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS[1] during MBIST");
    reg_expect(REG_MBIST_STATUS, 32'h7, 32'h1, "MBIST running");
    reg_write(REG_MBIST_CTRL, 32'h1);
    tab_read(0, TABLE_WEIGHT, 5, row, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("table access during MBIST answered %0d", resp));
    mbist_wait(status);
    if (!status[1]) begin
      fail("MBIST did not finish");
      return;
    end
    reg_read(REG_MBIST_CYCLES, cycles);
    $display("FIGURE mbist_cycles %0d", cycles[15:0]);
    $display("MBIST done seen %0d cycles after the start", cyc - started);
    if (cycles[15:0] == 0 || cycles[15:0] > MBIST_LIMIT)
      fail($sformatf("MBIST_CYCLES %0d, limit %0d", cycles[15:0], MBIST_LIMIT));
    if (cycles[15:0] > cyc - started)
      fail($sformatf("MBIST_CYCLES %0d is longer than the run seen at the bench", cycles[15:0]));
    if (expect_fault) begin
      $display("MBIST failing macro %0d address %0d", status[12:8], status[23:16]);
      if (!status[2])
        fail("MBIST passed with a stuck bit in the second weight macro of pipe 2");
      else if (status[12:8] != 5'(FAULT_MACRO) || status[23:16] != 8'd0)
        fail($sformatf("MBIST reports macro %0d address %0d, expected macro %0d address 0",
                       status[12:8], status[23:16], FAULT_MACRO));
      return;
    end
    if (status[2])
      fail($sformatf("MBIST failed: macro %0d address %0d", status[12:8], status[23:16]));
    reg_expect(REG_STATUS, 32'h2, 32'h0, "STATUS[1] after MBIST");

    // tables initialized, links down until their next message
    repeat (200) @(posedge clk);
    if (!mbist_model_cleared)
      fail("no header or beat was taken after MBIST");
    mbist_watch = 0;
    ready_rule_on = 1;
    wait_applied();
    weight_check(1, hot_dest[0]);
    reach_check(TARGET_ENGINE, hot_dest[1]);
    reach_check(2, hot_dest[1]);
    pointer_access(3, hot_dest[0], 0, '0);
    link_up_expect("after MBIST");
    counters_expect("after MBIST");
    for (int k = 2; k < 4; k++)
      queue_message(up_links[k], random_column(50));
    wait_applied();
    link_up_expect("messages after MBIST");
    repeat (300) @(posedge clk);
    drain();
  endtask

  // MBIST with a fault in one more macro, or in all of them at once
  // The models fail the bit at every row, so the first failing read is at
  // address 0 whichever value the bit is stuck at.
  task automatic mbist_fault_again(string macro, int number, int bit_index, bit value);
    logic [31:0] status;
    int          waited;
    waited = 0;
    status = '1;
    while (status[1] && waited < 400) begin
      repeat (16) @(posedge aclk);
      reg_read(REG_STATUS, status);
      waited++;
    end
    flu_fault_pkg::stuck_suffix = macro == "" ? "" : macro == "every macro" ? "u_mem.u_macro" : {macro, ".u_mem.u_macro"};
    flu_fault_pkg::stuck_bit = bit_index;
    flu_fault_pkg::stuck_value = value;
    repeat (4) @(posedge clk);
    reg_write(REG_MBIST_CTRL, 32'h1);
    mbist_wait(status);
    flu_fault_pkg::stuck_suffix = "";
    $display("MBIST with %s bit %0d stuck at %0d: status %h", macro, bit_index, value, status);
    if (!status[1])
      fail($sformatf("MBIST with a fault in %s did not finish", macro));
    else if (macro == "" && status[2])
      fail($sformatf("MBIST without a fault reports macro %0d address %0d", status[12:8], status[23:16]));
    else if (macro == "")
      return;
    else if (!status[2])
      fail($sformatf("MBIST passed with bit %0d of %s stuck at %0d", bit_index, macro, value));
    else if (status[12:8] != 5'(number) || status[23:16] != 8'd0)
      fail($sformatf("MBIST with a fault in %s reports macro %0d address %0d, expected macro %0d address 0",
                     macro, status[12:8], status[23:16], number));
  endtask

  task automatic run_mbist_faults();
    run_mbist(1);
    flu_fault_pkg::stuck_suffix = "";

    // pointer file of pipe 0
    mbist_fault_again("u_pipe0.u_pointer", PIPE_MACROS - 1, 21, 1'b0);

    // an engine bank
    mbist_fault_again("u_engine.u_master2", PIPES * PIPE_MACROS + 2, 100, 1'b1);

    // Every macro with a bit stuck at 0 first fails on the first r1 read of
    // address 0, one command for all 28, so the lowest number is kept.
    mbist_fault_again("every macro", 0, 5, 1'b0);

    // no fault left behind
    mbist_fault_again("", 0, 0, 1'b0);
  endtask

  // The loaded pipe has room for QUEUE_DEPTH rows of its busy bank, so the
  // engine sends the first QUEUE_DEPTH changed rows of that bank as the
  // rewrite reaches them, two cycles a master row, with no credit back from
  // the loaded pipe. An idle pipe must hold the last of them APPLY_MARGIN
  // cycles later. An engine that stopped short of the full depth would wait
  // for credits that the loaded pipe returns one every 32 cycles.
  task automatic queue_depth_check(int loaded);
    int               d;
    int               count;
    int               due;
    int               idle;
    logic [ROW_W-1:0] row;
    logic [31:0]      data;
    logic [1:0]       resp;
    bit               done;
    idle = (loaded + 1) % PIPES;
    reg_write(REG_TAB_TARGET, 32'(idle));
    wait_beats_sent(4000);
    while (!app_waiting)
      @(posedge clk);

    d = -1;
    count = 0;
    for (int e = 0; e < DESTS && d < 0; e++)
      if (app_changed[e]) begin
        count++;
        if (count == QUEUE_DEPTH)
          d = e;
      end
    if (d < 0) begin
      fail($sformatf("the message changes only %0d rows, fewer than the queue depth", count));
      return;
    end

    // The read goes to a pipe without lookups and takes no credit, so the
    // message's application bound is still checked.
    due = app_start + 2 * (d / 4 + 1) + APPLY_MARGIN;
    while (cyc < due)
      @(posedge clk);
    timed_write(REG_TAB_CMD, tab_command(TABLE_REACH, d, 0), ROW_COMMAND_LIMIT, resp, done);
    row = '0;
    for (int w = 0; w < 4 && done && resp === RESP_OKAY; w++) begin
      timed_read(REG_TAB_DATA + 12'(4*w), data, resp, done);
      row[32*w +: 32] = data;
    end
    if (!done || resp !== RESP_OKAY)
      fail($sformatf("reach read pipe %0d dest %0d answered %0d", idle, d, resp));
    else if (row !== m_reach[d])
      fail($sformatf("pipe %0d loaded: changed row %0d of its busy bank (dest %0d) not in pipe %0d %0d cycles after the last beat",
                     loaded, QUEUE_DEPTH, d, idle, due - app_start));
    else
      $display("pipe %0d loaded: changed row %0d of its busy bank (dest %0d) in pipe %0d %0d cycles after the last beat",
               loaded, QUEUE_DEPTH, d, idle, due - app_start);
  endtask

  task automatic run_one_bank();
    int               link;
    logic [DESTS-1:0] column;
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

    // a new link whose message changes every row, a quarter of them in the busy bank
    link = 100;
    busy_bank = 0;
    app_cycles_max = 0;
    queue_message(link, '1);
    wait_applied();
    $display("FIGURE message_cycles_one_bank %0d", app_cycles_max);
    $display("hdr_ready low for the 32-cycle rule: %0d %0d %0d %0d cycles", ready_low_total[0],
             ready_low_total[1], ready_low_total[2], ready_low_total[3]);
    link_up_expect("after the message on one bank");

    // every lookup on bank 1 and a message whose 64 changed rows are all in bank 1
    for (int p = 0; p < PIPES; p++)
      gen_or[p] = 10'h001;
    busy_bank = 1;
    repeat (100) @(posedge clk);
    column = column_of(link);
    for (int r = 0; r < 64; r++)
      column[4 * r + 1] = ~column[4 * r + 1];
    queue_message(link, column);
    wait_beats_sent(4000);
    while (!app_waiting)
      @(posedge clk);

    // A master row read must not wait for the whole application, which
    // here lasts about 2,000 cycles.
    repeat (300) @(posedge clk);
    reach_check(TARGET_ENGINE, 2);

    // Rows of the busy bank that the message leaves as they are, so the
    // rewrite holds a credit for a long time.
    for (int k = 0; k < 4; k++) begin
      master_rewrite_then_read(401 + 4 * k, 2);
      repeat (11 * k) @(posedge clk);
    end
    wait_applied();
    if (app_waiting)
      fail("message with every lookup on bank 1 was not applied");
    link_up_expect("after the message on bank 1");

    // One pipe is loaded at a time, so it alone runs short of credits while
    // the others hold all of theirs, and a queue overrun shows in its
    // lookups and reach rows.
    for (int loaded = 0; loaded < PIPES; loaded++) begin
      for (int p = 0; p < PIPES; p++)
        gen_on[p] = p == loaded;
      repeat (100) @(posedge clk);
      column = column_of(link);
      for (int r = 0; r < 64; r++)
        column[4 * r + 1] = ~column[4 * r + 1];
      queue_message(link, column);
      queue_depth_check(loaded);
      wait_applied();
      repeat (300) @(posedge clk);
      for (int p = 0; p < PIPES; p++)
        reach_check(p, 4 * (16 * p + 5 * loaded) + 1);
      link_up_expect("after a message with one pipe loaded");
    end
    one_bank_pipe0(2);
    one_bank_pipe0(3);
    repeat (300) @(posedge clk);
    drain();
  endtask

  // Pipe 0 alone is loaded, every lookup on one bank, and the message changes
  // 48 rows of that bank. Each of them waits its full 32 cycles for a forced
  // slot, so the application takes at least 32 x 48 cycles.
  task automatic one_bank_pipe0(int bank);
    logic [DESTS-1:0] column;
    for (int p = 0; p < PIPES; p++)
      gen_on[p] = p == 0;
    gen_or[0] = DEST_W'(bank);
    busy_bank = bank;
    repeat (100) @(posedge clk);
    column = column_of(100);
    for (int r = 0; r < 48; r++)
      column[4 * r + bank] = ~column[4 * r + bank];
    queue_message(100, column);
    wait_applied();
    repeat (300) @(posedge clk);
    reach_check(0, 4 * 47 + bank);
  endtask

  // after a core reset: tables, links, counters and core registers at reset
  task automatic after_core_reset(string what);
    expect_init_end();
    reg_expect(REG_STATUS, 32'h5, 32'h1, {what, ": status"});
    clear_reset_seen();
    reg_expect(REG_KA_PRESCALE, '1, KA_PRESCALE_RESET, {what, ": prescaler"});
    reg_expect(REG_KA_TIMEOUT, '1, KA_TIMEOUT_RESET, {what, ": timeout"});
    reg_expect(REG_MBIST_STATUS, '1, 32'h0, {what, ": MBIST status"});
    link_up_expect({what, ": links"});
    counters_expect({what, ": counters"});
  endtask

  task automatic run_reset_core();
    logic [31:0]      data;
    logic [1:0]       resp;
    bit               done;
    logic [ROW_W-1:0] row;
    set_hot(2);
    bring_up(4, 50);
    traffic(100, 4'b0011);
    reg_write(REG_TAB_TARGET, 32'h2);
    queue_message(up_links[0], ~column_of(up_links[0]));
    wait_beats_sent(4000);
    repeat (50) @(posedge clk);

    // core reset alone at its minimum length, in mid-traffic and mid-message
    @(posedge aclk);
    core_reset_pulse(CORE_RESET_CYCLES);
    after_core_reset("core reset in mid-traffic");
    reg_expect(REG_TAB_TARGET, 32'h7, 32'h2, "table target kept through core reset");

    // a longer one, read from the AXI side while it lasts
    fork
      core_reset_pulse(64);
      begin
        repeat (8) @(posedge aclk);
        reg_expect(REG_ID, '1, 32'h464C5501, "identification during core reset");
        reg_expect(REG_STATUS, 32'h5, 32'h5, "status during core reset");
        reg_expect(REG_LINK_UP, '1, 32'h0, "link-up during core reset");
        axi_write(REG_KA_TIMEOUT, 32'h123, 4'hF, resp, done);
        if (resp !== RESP_SLVERR)
          fail($sformatf("KA_TIMEOUT write during core reset answered %0d", resp));
      end
    join

    // the first aclk cycle after the reset still sees it; from the eighth it is over
    axi_write_here(REG_KA_TIMEOUT, 32'h321, 4'hF, resp, done);
    if (resp !== RESP_SLVERR)
      fail($sformatf("KA_TIMEOUT write in the first cycle after core reset answered %0d", resp));
    while (cyc - released_at < 16)
      @(posedge clk);
    reg_write(REG_KA_TIMEOUT, 32'h456);
    reg_expect(REG_KA_TIMEOUT, 32'hFFF, 32'h456, "timeout written in the fourth cycle after reset");
    axi_write(REG_TAB_CMD, tab_command(TABLE_WEIGHT, 7, 0), 4'hF, resp, done);
    if (resp !== RESP_SLVERR)
      fail("row command right after a core reset was not refused");
    expect_init_end();
    clear_reset_seen();

    // a core reset at each word of a row write
    for (int step = 0; step <= 4; step++) begin
      row = {rnd(), rnd(), rnd(), rnd()};
      reg_write(REG_TAB_TARGET, 32'h1);
      for (int w = 0; w < 4; w++) begin
        if (w == step) begin
          @(posedge aclk);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
        axi_write(REG_TAB_DATA + 12'(4*w), row[32*w +: 32], 4'hF, resp, done);
      end
      if (step == 4) begin
        @(posedge aclk);
        core_reset_pulse(CORE_RESET_CYCLES);
      end
      axi_write(REG_TAB_CMD, tab_command(TABLE_WEIGHT, 40, 1), 4'hF, resp, done);
      if (resp !== RESP_SLVERR)
        fail($sformatf("row write across a core reset at word %0d answered %0d", step, resp));
      expect_init_end();
      clear_reset_seen();
      weight_check(1, 40);
    end

    // and at each word of a row read
    for (int step = 0; step <= 3; step++) begin
      axi_write(REG_TAB_CMD, tab_command(TABLE_WEIGHT, 40, 0), 4'hF, resp, done);
      for (int w = 0; w < 4; w++) begin
        if (w == step) begin
          @(posedge aclk);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
        axi_read(REG_TAB_DATA + 12'(4*w), data, resp, done);
        if (w >= step && resp !== RESP_SLVERR)
          fail($sformatf("row buffer read %0d across a core reset at word %0d answered %0d", w, step, resp));
      end
      expect_init_end();
      clear_reset_seen();
    end

    // a core reset at each cycle of a register write to the core
    for (int step = 0; step < 8; step++) begin
      logic [31:0] later;
      fork
        axi_write(REG_KA_TIMEOUT, 32'(12'h700 + step), 4'hF, resp, done);
        begin
          repeat (step) @(posedge aclk);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      if (!done)
        fail($sformatf("KA_TIMEOUT write cut by a core reset at cycle %0d got no answer", step));
      expect_init_end();
      reg_read(REG_KA_TIMEOUT, later);
      if (later[11:0] != 12'(KA_TIMEOUT_RESET) && !(resp === RESP_OKAY && later[11:0] == 12'h700 + 12'(step)))
        fail($sformatf("timeout %h after a core reset at cycle %0d of its write (answer %0d)", later[11:0],
                       step, resp));
    end
    clear_reset_seen();

    // a row command in progress when the core reset comes gets an answer
    fork
      axi_write(REG_TAB_CMD, tab_command(TABLE_POINTER, 9, 0), 4'hF, resp, done);
      begin
        repeat (3) @(posedge aclk);
        core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    if (!done)
      fail("row command cut by a core reset got no answer");
    expect_init_end();

    // a weight write as soon as STATUS[0] clears is kept
    clear_reset_seen();
    weight_write(3, 77, {32{4'h5}});
    weight_check(3, 77);

    // core reset right after a weight row write
    // The pipe's request register keeps that command through the reset, and
    // the row must still come out of the initialization at weight 1.
    weight_write(3, 81, {32{4'h9}});
    @(posedge aclk);
    core_reset_pulse(CORE_RESET_CYCLES);
    expect_init_end();
    clear_reset_seen();
    repeat (40) @(posedge clk);
    weight_check(3, 81);

    configure_keepalive(16'hFFFF, 12'hFFF);
    for (int k = 0; k < 4; k++)
      queue_message(up_links[k], random_column(50));
    wait_applied();
    link_up_expect("links after the core resets");
    repeat (500) @(posedge clk);
    drain();
  endtask

  task automatic run_reset_axi();
    logic [31:0]      data;
    logic [1:0]       resp;
    bit               done;
    logic [ROW_W-1:0] row;
    set_hot(2);
    bring_up(4, 50);
    traffic(100, 4'b0011);
    configure_keepalive(16'h4321, 12'hF00);
    reg_write(REG_TAB_TARGET, 32'h3);
    queue_message(up_links[1], column_of(up_links[1]) ^ random_column(30));
    repeat (100) @(posedge clk);

    // AXI reset alone in mid-traffic; the first access right after it
    axi_reset_pulse(AXI_RESET_CYCLES);
    axi_read(REG_ID, data, resp, done);
    if (!done || resp !== RESP_OKAY || data !== 32'h464C5501)
      fail($sformatf("first read after AXI reset: %h, answer %0d", data, resp));
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS[0] set by the AXI reset");
    reg_expect(REG_TAB_TARGET, '1, 32'h0, "table target after AXI reset");
    reg_expect(REG_KA_PRESCALE, 32'hFFFF, 32'h4321, "prescaler through AXI reset");
    reg_expect(REG_KA_TIMEOUT, 32'hFFF, 32'hF00, "timeout through AXI reset");
    link_up_expect("links through AXI reset");
    wait_applied();
    counters_expect("counters through AXI reset");
    clear_reset_seen();

    // register rules: byte strobes, read-only and unlisted addresses
    axi_write(REG_KA_TIMEOUT, 32'h0AB, 4'h3, resp, done);
    if (resp !== RESP_SLVERR)
      fail($sformatf("write with strobes 3 answered %0d", resp));
    reg_expect(REG_KA_TIMEOUT, 32'hFFF, 32'hF00, "timeout after a refused write");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, '1, 32'h464C5501, "identification after a write");
    reg_expect(12'h100, '1, 32'h0, "unlisted address");
    reg_expect(REG_MBIST_CTRL, '1, 32'h0, "write-only register");
    reg_write(REG_STATUS, 32'h6);
    reg_expect(REG_STATUS, 32'h7, 32'h0, "STATUS[2:1] ignore writes");

    // table accesses refused by target and table
    reg_write(REG_TAB_TARGET, 32'h5);
    axi_write(REG_TAB_DATA, 32'h1, 4'hF, resp, done);
    if (resp !== RESP_SLVERR)
      fail($sformatf("TAB_DATA write with target 5 answered %0d", resp));
    axi_write(REG_TAB_CMD, tab_command(TABLE_REACH, 3, 0), 4'hF, resp, done);
    if (resp !== RESP_SLVERR)
      fail($sformatf("TAB_CMD with target 5 answered %0d", resp));
    tab_write(2, TABLE_REACH, 3, '1, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("write of a pipe's reach copy answered %0d", resp));
    tab_read(TARGET_ENGINE, TABLE_WEIGHT, 3, row, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("read of the engine's table 1 answered %0d", resp));
    tab_read(1, 3, 3, row, resp);
    if (resp !== RESP_SLVERR)
      fail($sformatf("read of a pipe's table 3 answered %0d", resp));
    reach_check(2, 3);

    // an AXI reset at each cycle of a register write to the core
    for (int step = 0; step < 10; step++) begin
      logic [31:0] earlier;
      logic [31:0] later;
      reg_read(REG_KA_TIMEOUT, earlier);
      fork
        axi_write(REG_KA_TIMEOUT, 32'(12'hE00 + step), 4'hF, resp, done);
        begin
          repeat (step) @(posedge aclk);
          axi_reset_pulse(AXI_RESET_CYCLES);
        end
      join
      axi_read(REG_KA_TIMEOUT, later, resp, done);
      if (!done || resp !== RESP_OKAY)
        fail($sformatf("first read after an AXI reset at cycle %0d answered %0d", step, resp));
      else if (later[11:0] != earlier[11:0] && later[11:0] != 12'hE00 + 12'(step))
        fail($sformatf("timeout %h after an AXI reset at cycle %0d of its write", later[11:0], step));
    end

    // and of a row write, which is done whole or not at all
    for (int step = 0; step < 12; step++) begin
      int p;
      int d;
      int r;
      p = step % PIPES;
      d = 200 + WEIGHTS_PER_ROW * step;
      r = d / WEIGHTS_PER_ROW;
      clear_reset_seen();
      row = {rnd(), rnd(), rnd(), rnd()};
      w_old[p][r] = w_new[p][r];
      w_new[p][r] = row;
      w_seen[p][r] = 0;
      w_t0[p][r] = cyc;
      w_t1[p][r] = NEVER;
      fork
        tab_write(p, TABLE_WEIGHT, d, row, resp);
        begin
          repeat (step * 3) @(posedge aclk);
          axi_reset_pulse(AXI_RESET_CYCLES);
        end
      join
      repeat (40) @(posedge clk);
      clear_reset_seen();
      tab_read(p, TABLE_WEIGHT, d, row, resp);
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
    link_up_expect("links after the AXI resets");
    repeat (300) @(posedge clk);
    drain();
  endtask

  task automatic run_reset_both();
    set_hot(2);
    bring_up(4, 50);
    traffic(100, 4'b0011);
    queue_message(up_links[2], ~column_of(up_links[2]));
    repeat (300) @(posedge clk);

    // both resets at their minimum lengths, in mid-traffic
    @(posedge aclk);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      axi_reset_pulse(AXI_RESET_CYCLES);
    join
    after_core_reset("both resets");
    reg_expect(REG_TAB_TARGET, '1, 32'h0, "table target after both resets");
    configure_keepalive(16'hFFFF, 12'hFFF);
    for (int k = 0; k < 4; k++)
      queue_message(up_links[k], random_column(50));
    wait_applied();
    link_up_expect("links after both resets");
    repeat (500) @(posedge clk);
    drain();
  endtask

  // ------------------------------------------------------------------
  // link drain

  function automatic logic [LINKS-1:0] one_link(int link);
    logic [LINKS-1:0] mask;
    mask = '0;
    mask[link] = 1'b1;
    return mask;
  endfunction

  // a write whose response rose at b_rose_at, in the model
  task automatic drain_written(int word, logic [31:0] value, int start);
    logic [LINKS-1:0] mask;
    if (b_rose_at < start) begin
      fail($sformatf("LINK_DRAIN%0d write answered with no rise of s_axi_bvalid", word));
      return;
    end
    mask = drain_now;
    mask[32*word +: 32] = value;
    drain_record(b_rose_at, b_rose_at + DRAIN_EFFECT - 1, mask);
  endtask

  task automatic drain_write(int word, logic [31:0] value);
    logic [1:0] resp;
    bit         done;
    int         start;
    start = cyc;
    axi_write(REG_LINK_DRAIN + 12'(4*word), value, 4'hF, resp, done);
    if (done && resp === RESP_OKAY)
      drain_written(word, value, start);
    else if (done)
      fail($sformatf("LINK_DRAIN%0d write of %h answered %0d", word, value, resp));
  endtask

  // A LINK_DRAIN write whose response is taken hold aclk cycles late. Its
  // channels are driven and sampled at the clk edge between two aclk edges,
  // as by the edge monitor above, because a drive at an aclk edge can reach
  // the slave at that same edge in the netlist. The change goes into the
  // model at once, since headers taken from the response edge on may meet
  // the new mask while s_axi_bready is still low.
  task automatic drain_write_late(int word, logic [31:0] value, int hold, output int response);
    logic [11:0]      addr;
    logic [1:0]       resp;
    logic [LINKS-1:0] mask;
    bit               address_sent;
    bit               data_sent;
    bit               address_now;
    bit               data_now;
    int               waited;
    addr = REG_LINK_DRAIN + 12'(4*word);
    response = -1;
    @(posedge aclk);
    @(posedge clk);
    if (axi_in_reset)
      return;

    // A response of an earlier access can still stand where that access
    // dropped s_axi_bready at an aclk edge. It is taken first, so that the
    // next rise of s_axi_bvalid is that of this write.
    waited = 0;
    while (s_axi_bvalid === 1'b1) begin
      s_axi_bready <= 1'b1;
      @(posedge aclk);
      @(posedge clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("response standing before LINK_DRAIN%0d write not taken", word));
        axi_idle();
        return;
      end
    end
    s_axi_bready <= 1'b0;

    // address and data, each taken at the aclk edge after a sample with ready high
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= addr;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= value;
    s_axi_wstrb <= 4'hF;
    address_sent = 0;
    data_sent = 0;
    waited = 0;
    while (!(address_sent && data_sent)) begin
      if (s_axi_bvalid === 1'b1) begin
        fail($sformatf("LINK_DRAIN%0d write answered before it was taken", word));
        axi_idle();
        return;
      end
      address_now = !address_sent && s_axi_awready === 1'b1;
      data_now = !data_sent && s_axi_wready === 1'b1;
      @(posedge aclk);
      @(posedge clk);
      waited++;
      if (address_now) begin
        address_sent = 1;
        s_axi_awvalid <= 1'b0;
      end
      if (data_now) begin
        data_sent = 1;
        s_axi_wvalid <= 1'b0;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("LINK_DRAIN%0d write of %h not taken", word, value));
        axi_idle();
        return;
      end
    end

    // response edge of this write
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      @(posedge aclk);
      @(posedge clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("LINK_DRAIN%0d write of %h got no response", word, value));
        axi_idle();
        return;
      end
    end
    response = cyc - 1;
    resp = s_axi_bresp;
    if (resp !== RESP_OKAY)
      fail($sformatf("LINK_DRAIN%0d write of %h answered %0d", word, value, resp));

    // The model accepts either mask for the link until one cycle past the
    // handshake. The caller checks every header there against the exact
    // rule, so a design that loads the mask from the handshake is reported
    // there with its hold.
    mask = drain_now;
    mask[32*word +: 32] = value;
    if (resp === RESP_OKAY)
      drain_record(response, response + 2 * hold + 2 + DRAIN_EFFECT - 1, mask);

    // s_axi_bready low for hold aclk edges, the response standing meanwhile
    for (int c = 1; c <= hold; c++) begin
      @(posedge aclk);
      @(posedge clk);
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== resp)
        fail($sformatf("LINK_DRAIN%0d write response %0s in aclk cycle %0d of %0d with s_axi_bready low",
                       word, s_axi_bvalid !== 1'b1 ? "dropped" : "changed", c, hold));
    end

    // handshake at the next aclk edge, and the response gone after it
    s_axi_bready <= 1'b1;
    @(posedge aclk);
    @(posedge clk);
    s_axi_bready <= 1'b0;
    if (s_axi_bvalid !== 1'b0)
      fail($sformatf("LINK_DRAIN%0d write response still valid after its handshake", word));
    if (b_rose_at != response)
      fail($sformatf("LINK_DRAIN%0d write response found at %0d, its rise seen at %0d", word, response, b_rose_at));
  endtask

  task automatic drain_expect(int word, string what);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    axi_read(REG_LINK_DRAIN + 12'(4*word), data, resp, done);
    if (!done || resp !== RESP_OKAY)
      fail($sformatf("%s: LINK_DRAIN%0d read answered %0d", what, word, resp));
    else if (data !== drain_now[32*word +: 32])
      fail($sformatf("%s: LINK_DRAIN%0d reads %h, expected %h", what, word, data, drain_now[32*word +: 32]));
  endtask

  task automatic drain_expect_all(string what);
    for (int w = 0; w < 4; w++)
      drain_expect(w, what);
  endtask

  // random drain bits in every word, with one link drained and another not
  task automatic drain_random(int drained_link, int kept_link);
    logic [LINKS-1:0] mask;
    mask = {rnd() & rnd(), rnd() & rnd(), rnd() & rnd(), rnd() & rnd()};
    mask[drained_link] = 1'b1;
    mask[kept_link] = 1'b0;
    for (int w = 0; w < 4; w++)
      drain_write(w, mask[32*w +: 32]);
  endtask

  // a column of the link with the destination reached and other rows random
  function automatic logic [DESTS-1:0] column_with(int dest, int density);
    logic [DESTS-1:0] column;
    for (int d = 0; d < DESTS; d++)
      column[d] = rnd_below(100) < density;
    column[dest] = 1'b1;
    return column;
  endfunction

  // Links chosen for the watched destination from cycle from on, by status 0
  // results; the second count is of no-route results.
  task automatic watched_links(int from, output int chosen [LINKS], output int no_route);
    for (int i = 0; i < LINKS; i++)
      chosen[i] = 0;
    no_route = 0;
    foreach (watched[k]) begin
      if (watched[k].tc < from)
        continue;
      if (watched[k].result[RES_STATUS_LSB +: 2] == STATUS_OK)
        chosen[watched[k].result[RES_LINK_LSB +: LINK_W]]++;
      else if (watched[k].result[RES_STATUS_LSB +: 2] == STATUS_NO_ROUTE)
        no_route++;
    end
  endtask

  // lookups of the destination from two pipes among random traffic
  task automatic watch_traffic(int dest);
    hot_count = 1;
    hot_dest[0] = DEST_W'(dest);
    traffic(100, 4'b0011);
    gen_hot[0] = 1;
    gen_hot[1] = 1;
    watch_dest = dest;
    watched.delete();
  endtask

  // The used link must be chosen, the drained one never, and the
  // destination always has a route.
  task automatic expect_choice(int from, int used, int drained, string what);
    int chosen [LINKS];
    int no_route;
    watched_links(from, chosen, no_route);
    if (drained >= 0)
      $display("%s: link %0d chosen %0d times, drained link %0d %0d times, %0d no route", what, used,
               chosen[used], drained, chosen[drained], no_route);
    else
      $display("%s: link %0d chosen %0d times, %0d no route", what, used, chosen[used], no_route);
    if (chosen[used] == 0)
      fail($sformatf("%s: link %0d never chosen for destination %0d", what, used, watch_dest));
    if (drained >= 0 && chosen[drained] != 0)
      fail($sformatf("%s: drained link %0d chosen %0d times for destination %0d", what, drained,
                     chosen[drained], watch_dest));
    if (no_route != 0)
      fail($sformatf("%s: %0d results of destination %0d without a route", what, no_route, watch_dest));
  endtask

  // A write and a read presented shift aclk cycles apart (the read later for
  // a positive shift). Both are checked by the caller against the taken edges.
  task automatic write_and_read(logic [11:0] write_addr, logic [31:0] write_data, logic [11:0] read_addr,
                                int shift, output logic [1:0] write_resp, output logic [31:0] read_data,
                                output logic [1:0] read_resp, output int write_taken, output int read_taken);
    bit write_done;
    bit read_done;
    int start;
    start = cyc;
    fork
      begin
        repeat (shift < 0 ? -shift : 0) @(posedge aclk);
        axi_write(write_addr, write_data, 4'hF, write_resp, write_done);
      end
      begin
        repeat (shift > 0 ? shift : 0) @(posedge aclk);
        axi_read(read_addr, read_data, read_resp, read_done);
      end
    join
    write_taken = aw_taken_at > w_taken_at ? aw_taken_at : w_taken_at;
    read_taken = ar_taken_at;
    if (!write_done || !read_done || write_taken < start || read_taken < start || b_rose_at < start
        || r_rose_at < start)
      fail($sformatf("write of %h and read of %h at once: not both answered", write_addr, read_addr));
  endtask

  // Register access, the interface's example, every reachable link drained,
  // and accesses at once.
  task automatic run_drain_basic();
    logic [31:0]      data;
    logic [1:0]       resp;
    bit               done;
    int               chosen [LINKS];
    int               no_route;
    int               from;
    int               status_seen [4];
    int               example [3];
    example = '{3, 20, 40};

    // reset value, each word written and read back, refused strobes, address bits [1:0]
    drain_expect_all("LINK_DRAIN at reset");
    for (int w = 0; w < 4; w++)
      drain_write(w, rnd());
    drain_expect_all("LINK_DRAIN written");
    drain_write(2, ~drain_now[95:64]);
    drain_expect_all("LINK_DRAIN2 written alone");
    axi_write(REG_LINK_DRAIN + 12'h4, 32'h1234_5678, 4'h7, resp, done);
    if (resp !== RESP_SLVERR)
      fail($sformatf("LINK_DRAIN1 write with strobes 7 answered %0d", resp));
    from = cyc;
    axi_write(REG_LINK_DRAIN + 12'hF, 32'h8421_0F0F, 4'hF, resp, done);
    if (resp !== RESP_OKAY)
      fail($sformatf("LINK_DRAIN3 write at 0x05F answered %0d", resp));
    else
      drain_written(3, 32'h8421_0F0F, from);
    drain_expect_all("LINK_DRAIN after a refused write and one at 0x05F");
    reg_expect(REG_LINK_DRAIN + 12'hE, '1, drain_now[127:96], "LINK_DRAIN3 read at 0x05E");

    // random masks under traffic of every mode; the model applies each one
    traffic(100, 4'b1111);
    for (int k = 0; k < 24; k++) begin
      drain_write(rnd_below(4), rnd() & rnd());
      repeat (20 + rnd_below(40)) @(posedge clk);
    end
    link_up_expect("LINK_UP with links drained");
    drain_expect_all("LINK_DRAIN under traffic");
    drain();
    for (int w = 0; w < 4; w++)
      drain_write(w, '0);

    // the interface's example: links 3, 20 and 40 reach destination 5
    for (int k = 0; k < 3; k++)
      if (!lv[example[k]])
        queue_message(example[k], column_of(example[k]));
    wait_applied();
    master_write(5, one_link(3) | one_link(20) | one_link(40));
    for (int p = 0; p < PIPES; p++)
      weight_write(p, 5, {32{4'hF}});
    repeat (MASTER_WRITE_DELAY) @(posedge clk);
    watch_dest = 5;
    watched.delete();
    drain_write(0, 32'h0010_0008);
    for (int k = 0; k < 32; k++)
      for (int p = 0; p < PIPES; p++)
        send_header(p, 10'd5, HASH_W'(rnd()), 2'(k % 2));
    drain();
    expect_choice(0, 40, 3, "interface example, links 3 and 20 drained");
    watched_links(0, chosen, no_route);
    if (chosen[20] != 0)
      fail($sformatf("interface example: drained link 20 chosen %0d times", chosen[20]));
    begin
      logic [31:0] up0;
      logic [31:0] up1;
      reg_read(REG_LINK_UP, up0);
      reg_read(REG_LINK_UP + 12'h4, up1);
      if (up0[3] !== 1'b1 || up0[20] !== 1'b1 || up1[8] !== 1'b1)
        fail($sformatf("LINK_UP0 %h and LINK_UP1 %h do not show drained links 3, 20 and 40 up", up0, up1));
    end

    // Every link of destination 5 drained: no route in modes 0 and 1. The 128
    // mode-1 headers a pipe still advance the pointer, which moves the
    // selector by half of T = 45, so a pointer left behind would give another
    // link in every mode-1 lookup once the links are back.
    drain_write(1, 32'h0000_0100);
    from = cyc;
    for (int k = 0; k < 128; k++)
      for (int p = 0; p < PIPES; p++)
        send_header(p, 10'd5, HASH_W'(rnd()), MODE_POINTER);
    for (int k = 0; k < 32; k++)
      for (int p = 0; p < PIPES; p++)
        send_header(p, 10'd5, HASH_W'(rnd()), 2'(k % 4 == 1 ? 0 : k % 4));
    drain();
    for (int s = 0; s < 4; s++)
      status_seen[s] = 0;
    foreach (watched[k])
      if (watched[k].tc >= from) begin
        logic [1:0] mode;
        logic [1:0] status;
        mode = watched[k].result[RES_MODE_LSB +: 2];
        status = watched[k].result[RES_STATUS_LSB +: 2];
        status_seen[status]++;
        if (status != (mode > MODE_POINTER ? STATUS_BAD_MODE : STATUS_NO_ROUTE)
            || watched[k].result[RES_LINK_LSB +: LINK_W] != '0)
          fail($sformatf("pipe %0d result %h for destination 5 in mode %0d with every link drained",
                         watched[k].pipe, watched[k].result, mode));
      end
    $display("every link of destination 5 drained: %0d no route, %0d reserved mode, %0d routed",
             status_seen[STATUS_NO_ROUTE], status_seen[STATUS_BAD_MODE], status_seen[STATUS_OK]);
    if (status_seen[STATUS_NO_ROUTE] != PIPES * (128 + 16) || status_seen[STATUS_BAD_MODE] != PIPES * 16)
      fail("not every header of destination 5 came back while its links were drained");

    // links back: the pointers moved by the no-route lookups show here
    for (int w = 0; w < 2; w++)
      drain_write(w, '0);
    from = cyc;
    for (int k = 0; k < 48; k++)
      for (int p = 0; p < PIPES; p++)
        send_header(p, 10'd5, HASH_W'(rnd()), k % 3 == 0 ? MODE_HASH : MODE_POINTER);
    drain();
    watched_links(from, chosen, no_route);
    $display("destination 5 with its links back: links 3, 20 and 40 chosen %0d, %0d and %0d times",
             chosen[3], chosen[20], chosen[40]);
    if (chosen[3] == 0 || chosen[20] == 0 || chosen[40] == 0 || no_route != 0)
      fail("links 3, 20 and 40 did not all come back for destination 5");
    watch_dest = -1;

    // a LINK_DRAIN write and read at once: a write taken in the same cycle as the read goes first
    for (int shift = -1; shift <= 1; shift++) begin
      logic [31:0] old_value;
      logic [31:0] value;
      logic [1:0]  read_resp;
      int          write_taken;
      int          read_taken;
      int          start;
      old_value = drain_now[31:0];
      value = rnd();
      start = cyc;
      write_and_read(REG_LINK_DRAIN, value, REG_LINK_DRAIN, shift, resp, data, read_resp, write_taken,
                     read_taken);
      if (resp !== RESP_OKAY || read_resp !== RESP_OKAY)
        fail($sformatf("LINK_DRAIN0 write and read at once answered %0d and %0d", resp, read_resp));
      else
        drain_written(0, value, start);
      $display("LINK_DRAIN0 write taken at %0d and read taken at %0d: read %h, old %h, new %h", write_taken,
               read_taken, data, old_value, value);
      if (data !== (write_taken <= read_taken ? value : old_value))
        fail($sformatf("LINK_DRAIN0 read taken at %0d beside a write taken at %0d returned %h, old %h, new %h",
                       read_taken, write_taken, data, old_value, value));
      drain_expect(0, "LINK_DRAIN0 after a write and read at once");
    end

    // a LINK_DRAIN read and a weight row read at once, in the order taken
    weight_write(1, 5, {rnd(), rnd(), rnd(), rnd()});
    reg_write(REG_TAB_TARGET, 32'h1);
    for (int shift = -1; shift <= 1; shift++) begin
      logic [1:0] read_resp;
      int         write_taken;
      int         read_taken;
      write_and_read(REG_TAB_CMD, tab_command(TABLE_WEIGHT, 5, 0), REG_LINK_DRAIN + 12'h8, shift, resp, data,
                     read_resp, write_taken, read_taken);
      $display("row read taken at %0d, answered at %0d; LINK_DRAIN2 read taken at %0d, answered at %0d",
               write_taken, b_rose_at, read_taken, r_rose_at);
      if (resp !== RESP_OKAY || read_resp !== RESP_OKAY || data !== drain_now[95:64])
        fail($sformatf("row read and LINK_DRAIN2 read at once answered %0d and %0d with %h", resp, read_resp,
                       data));
      else if (write_taken <= read_taken ? r_rose_at <= b_rose_at : b_rose_at <= r_rose_at)
        fail($sformatf("row read taken at %0d and LINK_DRAIN2 read taken at %0d answered at %0d and %0d",
                       write_taken, read_taken, b_rose_at, r_rose_at));
      for (int w = 0; w < 4; w++)
        reg_expect(REG_TAB_DATA + 12'(4*w), '1, w_new[1][5 / WEIGHTS_PER_ROW][32*w +: 32],
                   "weight row read beside a LINK_DRAIN read");
    end

    // a LINK_DRAIN write and a row buffer read at once
    for (int shift = -1; shift <= 1; shift++) begin
      logic [1:0]  read_resp;
      logic [31:0] value;
      int          write_taken;
      int          read_taken;
      int          start;
      value = rnd();
      start = cyc;
      write_and_read(REG_LINK_DRAIN + 12'h8, value, REG_TAB_DATA + 12'h4, shift, resp, data, read_resp,
                     write_taken, read_taken);
      $display("LINK_DRAIN2 write taken at %0d, answered at %0d; row buffer read taken at %0d, answered at %0d",
               write_taken, b_rose_at, read_taken, r_rose_at);
      if (resp === RESP_OKAY)
        drain_written(2, value, start);
      if (resp !== RESP_OKAY || read_resp !== RESP_OKAY || data !== w_new[1][5 / WEIGHTS_PER_ROW][63:32])
        fail($sformatf("LINK_DRAIN2 write and row buffer read at once answered %0d and %0d with %h", resp,
                       read_resp, data));
      else if (write_taken <= read_taken ? r_rose_at <= b_rose_at : b_rose_at <= r_rose_at)
        fail($sformatf("LINK_DRAIN2 write taken at %0d and row buffer read taken at %0d answered at %0d and %0d",
                       write_taken, read_taken, b_rose_at, r_rose_at));
      drain_expect(2, "LINK_DRAIN2 after a write beside a row buffer read");
    end

    traffic(100, 4'b1111);
    repeat (300) @(posedge clk);
    for (int w = 0; w < 4; w++)
      drain_write(w, '0);
    repeat (100) @(posedge clk);
    drain();
  endtask

  // Drain writes while every header goes to a destination that only the
  // toggled link reaches, so each result shows the mask that it met. A
  // message rewriting rows of the busy bank makes the pipes keep slots free,
  // and the headers taken around those slots wait in the station. Three
  // writes in four take their response late, with s_axi_bready low for 1, 3
  // or 7 aclk cycles after s_axi_bvalid rose.
  localparam int OFFSET_LOW  = -3;
  localparam int OFFSET_HIGH = 4;
  localparam int HOLDS       = 4;
  localparam int BREADY_HOLD [HOLDS] = '{0, 1, 3, 7};

  task automatic run_drain_latency();
    int               link;
    int               other;
    int               dest;
    int               word;
    int               writes;
    int               response;
    logic [31:0]      value;
    int               response_at [$];
    int               hold_of [$];
    bit               drained_after [$];
    int               seen_old [OFFSET_HIGH-OFFSET_LOW+1][STATION_WAIT+1];
    int               seen_new [OFFSET_HIGH-OFFSET_LOW+1][STATION_WAIT+1];
    int               hold_writes [HOLDS];
    int               hold_headers [HOLDS];
    int               hold_wrong [HOLDS];
    int               last_old;
    int               wrong;
    int               changed;
    logic [DESTS-1:0] column;

    link = up_links[0];
    other = up_links[1];
    word = link / 32;
    dest = 4 * (16 + rnd_below(200));
    for (int p = 0; p < PIPES; p++)
      weight_write(p, dest, {rnd(), rnd(), rnd(), rnd()} | {32{4'h1}});
    master_write(dest, one_link(link));
    repeat (MASTER_WRITE_DELAY) @(posedge clk);

    // every header of every pipe to the destination, in modes 0 and 1
    hot_count = 1;
    hot_dest[0] = DEST_W'(dest);
    for (int p = 0; p < PIPES; p++) begin
      gen_on[p] = 1;
      gen_percent[p] = 100;
      gen_modes[p] = 4'b0011;
      gen_hot[p] = 1;
    end
    watch_dest = dest;
    watched.delete();
    repeat (50) @(posedge clk);

    // 96 rows of the busy bank change, the destination's row not among them
    busy_bank = 0;
    column = column_of(other);
    changed = 0;
    for (int d = 0; d < DESTS && changed < 96; d += 8)
      if (d != dest) begin
        column[d] = ~column[d];
        changed++;
      end
    queue_message(other, column);
    wait_beats_sent(4000);

    for (int h = 0; h < HOLDS; h++) begin
      hold_writes[h] = 0;
      hold_headers[h] = 0;
      hold_wrong[h] = 0;
    end
    writes = 0;
    while ((app_waiting || writes < 24) && writes < 200) begin
      value = drain_now[32*word +: 32] ^ (32'h1 << (link % 32));
      if (BREADY_HOLD[writes % HOLDS] == 0) begin
        drain_write(word, value);
        response = b_rose_at;
      end else begin
        drain_write_late(word, value, BREADY_HOLD[writes % HOLDS], response);
      end
      response_at.push_back(response);
      hold_of.push_back(writes % HOLDS);
      drained_after.push_back(drain_now[link]);
      hold_writes[writes % HOLDS]++;
      writes++;
      repeat (12 + rnd_below(24)) @(posedge clk);
    end
    drain();
    wait_applied();
    busy_bank = -1;

    // Each result against the write whose response is nearest before it. A
    // header taken at t that waits k cycles enters the pipe at t + 1 + k and
    // meets the mask held from that edge on, so it must meet the new mask
    // exactly when it enters at or after the response plus DRAIN_LOAD_EDGES,
    // however late the response was taken. Every result up to the next write
    // is checked, and those taken from DRAIN_EFFECT cycles after the response
    // to one cycle past its handshake are counted for each hold.
    for (int o = 0; o <= OFFSET_HIGH - OFFSET_LOW; o++)
      for (int k = 0; k <= STATION_WAIT; k++) begin
        seen_old[o][k] = 0;
        seen_new[o][k] = 0;
      end
    last_old = OFFSET_LOW - 1;
    wrong = 0;
    foreach (watched[n]) begin
      int write;
      int offset;
      int wait_cycles;
      int hold;
      bit saw_new;
      bit bad;
      write = -1;
      for (int w = 0; w < response_at.size(); w++)
        if (response_at[w] <= watched[n].tc - OFFSET_LOW)
          write = w;
      if (write < 0)
        continue;
      offset = watched[n].tc - response_at[write];
      wait_cycles = watched[n].wait_cycles;
      if (wait_cycles < 0 || wait_cycles > STATION_WAIT)
        continue;
      hold = BREADY_HOLD[hold_of[write]];
      saw_new = (watched[n].result[RES_STATUS_LSB +: 2] == STATUS_NO_ROUTE) == drained_after[write];
      bad = saw_new != (offset + 1 + wait_cycles >= DRAIN_LOAD_EDGES);
      if (offset <= OFFSET_HIGH) begin
        if (saw_new)
          seen_new[offset - OFFSET_LOW][wait_cycles]++;
        else
          seen_old[offset - OFFSET_LOW][wait_cycles]++;
      end
      if (!saw_new && offset > last_old)
        last_old = offset;
      if (offset >= DRAIN_EFFECT && offset <= 2 * hold + DRAIN_EFFECT + 1)
        hold_headers[hold_of[write]]++;
      if (!bad)
        continue;
      wrong++;
      hold_wrong[hold_of[write]]++;
      if (hold_wrong[hold_of[write]] > 2)
        continue;
      if (saw_new && offset < 0)
        fail($sformatf("pipe %0d header taken %0d cycles before the response of drain write %0d met the new mask (waited %0d, s_axi_bready low %0d cycles)",
                       watched[n].pipe, -offset, write, wait_cycles, hold));
      else if (!saw_new && offset >= DRAIN_EFFECT)
        fail($sformatf("pipe %0d header taken %0d cycles after the response of drain write %0d met the old mask (waited %0d, s_axi_bready low %0d cycles)",
                       watched[n].pipe, offset, write, wait_cycles, hold));
      else
        fail($sformatf("pipe %0d header taken %0d cycles from the response of drain write %0d entered the pipe %0d edges after it and met the %s mask (s_axi_bready low %0d cycles)",
                       watched[n].pipe, offset, write, offset + 1 + wait_cycles, saw_new ? "new" : "old", hold));
    end
    for (int o = OFFSET_LOW; o <= OFFSET_HIGH; o++)
      $display("taken %0d cycles from a drain write response, waiting 0, 1, 2 cycles: old mask %0d %0d %0d, new mask %0d %0d %0d",
               o, seen_old[o - OFFSET_LOW][0], seen_old[o - OFFSET_LOW][1], seen_old[o - OFFSET_LOW][2],
               seen_new[o - OFFSET_LOW][0], seen_new[o - OFFSET_LOW][1], seen_new[o - OFFSET_LOW][2]);
    for (int h = 0; h < HOLDS; h++)
      $display("s_axi_bready low %0d aclk cycles: %0d drain writes, %0d headers taken %0d to %0d cycles after the response, %0d headers met the wrong mask",
               BREADY_HOLD[h], hold_writes[h], hold_headers[h], DRAIN_EFFECT, 2 * BREADY_HOLD[h] + DRAIN_EFFECT + 1,
               hold_wrong[h]);
    $display("%0d drain writes, %0d results of destination %0d", writes, watched.size(), dest);
    $display("FIGURE drain_latency_cycles %0d", last_old + 1);
    if (wrong > 0)
      fail($sformatf("%0d headers met the wrong mask around a drain write", wrong));

    // the headers around each response, with and without a wait, must have occurred
    for (int o = -1; o <= DRAIN_EFFECT; o++)
      for (int k = 0; k <= 1; k++)
        if (seen_old[o - OFFSET_LOW][k] + seen_new[o - OFFSET_LOW][k] == 0)
          fail($sformatf("no header taken %0d cycles from a drain write response waited %0d cycles", o, k));
    for (int h = 0; h < HOLDS; h++)
      if (hold_headers[h] == 0)
        fail($sformatf("no header taken while a drain write response waited %0d aclk cycles for s_axi_bready",
                       BREADY_HOLD[h]));
    watch_dest = -1;
  endtask

  // A destination reached by two up links, one of them drained, looked up
  // through a core reset. The reset clears the mask, and a write that keeps
  // the link drained is accepted once the core registers answer again.
  task automatic run_drain_reset_core();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          link;
    int          other;
    int          dest;
    int          from;

    link = up_links[0];
    other = up_links[1];
    dest = 1 + 4 * rnd_below(DESTS / 4 - 1);
    master_write(dest, one_link(link) | one_link(other));
    repeat (MASTER_WRITE_DELAY) @(posedge clk);
    drain_random(link, other);
    watch_traffic(dest);
    repeat (300) @(posedge clk);
    expect_choice(0, other, link, "before the core reset");

    // core reset alone at its minimum length, released at an aclk edge
    @(posedge aclk);
    @(posedge clk);
    core_reset_pulse(CORE_RESET_CYCLES);
    if (aclk !== 1'b1)
      fail("the core reset was not released at an aclk edge");

    // first aclk cycle after it: refused and not performed
    axi_write_here(REG_LINK_DRAIN + 12'(4 * (other / 32)), 32'hFFFF_FFFF, 4'hF, resp, done);
    if (resp !== RESP_SLVERR)
      fail($sformatf("LINK_DRAIN write in the first aclk cycle after a core reset answered %0d", resp));
    while (cyc - released_at < 2 * CORE_REGS_OKAY)
      @(posedge clk);
    drain_expect_all("LINK_DRAIN after a core reset");
    expect_init_end();
    clear_reset_seen();
    traffic_stop();
    queue_message(link, column_with(dest, 30));
    queue_message(other, column_with(dest, 30));
    wait_applied();
    watch_traffic(dest);
    from = cyc;
    repeat (400) @(posedge clk);
    expect_choice(from, link, -1, "after the core reset");

    // a longer core reset, with LINK_DRAIN accesses while it lasts
    drain_random(link, other);
    repeat (100) @(posedge clk);
    @(posedge aclk);
    fork
      core_reset_pulse(64);
      begin
        repeat (8) @(posedge aclk);
        axi_read(REG_LINK_DRAIN + 12'(4 * (link / 32)), data, resp, done);
        if (resp !== RESP_SLVERR)
          fail($sformatf("LINK_DRAIN read during a core reset answered %0d", resp));
        axi_write(REG_LINK_DRAIN, 32'h1, 4'hF, resp, done);
        if (resp !== RESP_SLVERR)
          fail($sformatf("LINK_DRAIN write during a core reset answered %0d", resp));
      end
    join

    // released between aclk edges; a read in the first aclk cycle is refused,
    // and 8 aclk cycles on the link is drained again
    if (cyc != released_at || aclk === 1'b1)
      fail("the longer core reset was not released between aclk edges");
    axi_read_here(REG_LINK_DRAIN, data, resp, done);
    if (resp !== RESP_SLVERR)
      fail($sformatf("LINK_DRAIN read in the first aclk cycle after a core reset answered %0d", resp));
    while (cyc - released_at < 2 * CORE_REGS_OKAY)
      @(posedge clk);
    drain_write(link / 32, 32'(1) << (link % 32));
    drain_expect_all("LINK_DRAIN written again after a core reset");
    expect_init_end();
    clear_reset_seen();
    traffic_stop();
    queue_message(link, column_with(dest, 30));
    queue_message(other, column_with(dest, 30));
    wait_applied();
    watch_traffic(dest);
    from = cyc;
    repeat (400) @(posedge clk);
    expect_choice(from, other, link, "drained again after the core reset");
    link_up_expect("links drained after the core reset");
    drain();
    for (int w = 0; w < 4; w++)
      drain_write(w, '0);
    watch_dest = -1;
  endtask

  // The same destination through AXI resets: the lookups keep the mask, the
  // first access after each reset is answered, and a write cut by the reset
  // is performed whole or not at all.
  task automatic run_drain_reset_axi();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          link;
    int          other;
    int          word;
    int          dest;
    int          from;

    link = up_links[0];
    other = up_links[1];
    word = link / 32;
    dest = 2 + 4 * rnd_below(DESTS / 4 - 1);
    clear_reset_seen();
    master_write(dest, one_link(link) | one_link(other));
    repeat (MASTER_WRITE_DELAY) @(posedge clk);
    drain_random(link, other);
    watch_traffic(dest);
    repeat (200) @(posedge clk);

    // AXI reset alone in mid-traffic, then a read in the first aclk cycle
    from = cyc;
    axi_reset_pulse(AXI_RESET_CYCLES);
    axi_read_here(REG_LINK_DRAIN + 12'(4 * word), data, resp, done);
    if (!done || resp !== RESP_OKAY || data !== drain_now[32*word +: 32])
      fail($sformatf("LINK_DRAIN%0d read in the first aclk cycle after an AXI reset: %h, answer %0d, expected %h",
                     word, data, resp, drain_now[32*word +: 32]));
    repeat (100) @(posedge clk);
    expect_choice(from, other, link, "through an AXI reset");
    drain_expect_all("LINK_DRAIN through an AXI reset");

    // a write in the first aclk cycle after an AXI reset brings the link back
    axi_reset_pulse(AXI_RESET_CYCLES);
    from = cyc;
    axi_write_here(REG_LINK_DRAIN + 12'(4 * word), drain_now[32*word +: 32] & ~(32'h1 << (link % 32)), 4'hF,
                   resp, done);
    if (!done || resp !== RESP_OKAY)
      fail($sformatf("LINK_DRAIN%0d write in the first aclk cycle after an AXI reset answered %0d", word, resp));
    else
      drain_written(word, drain_now[32*word +: 32] & ~(32'h1 << (link % 32)), from);
    from = cyc;
    repeat (200) @(posedge clk);
    expect_choice(from, link, -1, "after a write in the first cycle after an AXI reset");

    // An AXI reset at each cycle of a LINK_DRAIN write. The lookups may meet
    // either mask from the start of the write until the first read after the
    // reset shows which one holds.
    for (int step = 0; step < 10; step++) begin
      logic [31:0]      old_value;
      logic [31:0]      value;
      logic [LINKS-1:0] mask;
      int               start;
      old_value = drain_now[32*word +: 32];
      value = ~old_value ^ (rnd() & 32'h0F0F_0000);
      mask = drain_now;
      mask[32*word +: 32] = value;
      start = cyc;
      drain_unsettled(start, mask);
      fork
        axi_write(REG_LINK_DRAIN + 12'(4 * word), value, 4'hF, resp, done);
        begin
          repeat (step) @(posedge aclk);
          axi_reset_pulse(AXI_RESET_CYCLES);
        end
      join
      if (done && resp !== RESP_OKAY)
        fail($sformatf("LINK_DRAIN%0d write before an AXI reset answered %0d", word, resp));
      axi_read_here(REG_LINK_DRAIN + 12'(4 * word), data, resp, done);
      if (!done || resp !== RESP_OKAY || (data !== old_value && data !== value)) begin
        fail($sformatf("first LINK_DRAIN%0d read after an AXI reset at cycle %0d of a write of %h over %h: %h, answer %0d",
                       word, step, value, old_value, data, resp));
        data = value;
      end
      mask[32*word +: 32] = data;
      drain_settled(r_rose_at + DRAIN_EFFECT - 1, mask);
      if (data === old_value)
        $display("AXI reset at cycle %0d of a LINK_DRAIN write: not performed", step);
      else
        $display("AXI reset at cycle %0d of a LINK_DRAIN write: performed", step);
      repeat (30) @(posedge clk);
    end
    drain_expect_all("LINK_DRAIN after AXI resets during its writes");
    repeat (100) @(posedge clk);
    drain();
    for (int w = 0; w < 4; w++)
      drain_write(w, '0);
    watch_dest = -1;
  endtask

  // A LINK_DRAIN write and read while MBIST runs; the mask holds through the
  // run and applies once the links are back.
  task automatic run_drain_mbist();
    logic [31:0] status;
    int          link;
    int          other;
    int          dest;
    int          from;

    link = 17;
    other = 90;
    dest = 3 + 4 * rnd_below(DESTS / 4 - 1);
    drain_random(other, link);
    traffic(100, 4'b0011);
    repeat (100) @(posedge clk);

    mbist_watch = 1;
    mbist_held = 0;
    mbist_model_cleared = 0;
    ready_rule_on = 0;
    reg_write(REG_MBIST_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS[1] during MBIST");
    drain_expect_all("LINK_DRAIN during MBIST");
    drain_write(link / 32, (drain_now[32*(link/32) +: 32] | (32'h1 << (link % 32))));
    drain_write(other / 32, (drain_now[32*(other/32) +: 32] & ~(32'h1 << (other % 32))));
    drain_expect_all("LINK_DRAIN written during MBIST");
    reg_expect(REG_MBIST_STATUS, 32'h7, 32'h1, "MBIST running after LINK_DRAIN writes");
    reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS[1] after LINK_DRAIN writes during MBIST");
    mbist_wait(status);
    if (!status[1] || status[2])
      fail($sformatf("MBIST with LINK_DRAIN writes ended with status %h", status));
    drain_expect_all("LINK_DRAIN after MBIST");
    repeat (200) @(posedge clk);
    if (!mbist_model_cleared)
      fail("no header or beat was taken after MBIST");
    mbist_watch = 0;
    ready_rule_on = 1;

    // links back with their messages, the one drained during the run unused
    queue_message(link, column_with(dest, 30));
    queue_message(other, column_with(dest, 30));
    wait_applied();
    watch_traffic(dest);
    from = cyc;
    repeat (400) @(posedge clk);
    expect_choice(from, other, link, "drained during MBIST");
    drain_write(link / 32, '0);
    from = cyc;
    repeat (300) @(posedge clk);
    expect_choice(from, link, -1, "undrained after MBIST");
    drain();
    watch_dest = -1;
  endtask

  // the plan's worked example, against the reference function; it is given
  // for 16 weight groups
  task automatic reference_example();
    logic [LINKS-1:0]        eligible;
    logic [WEIGHT_ROW_W-1:0] weights;
    logic [HDR_W-1:0]        h;
    logic [RES_W-1:0]        result;
    eligible = '0;
    eligible[3] = 1'b1;
    eligible[9] = 1'b1;
    eligible[17] = 1'b1;
    weights = '0;
    weights[3:0] = 4'd2;
    weights[7:4] = 4'd1;
    weights[11:8] = 4'd3;
    h = '0;
    h[HDR_DEST_LSB +: DEST_W] = 10'd5;
    h[HDR_HASH_LSB +: HASH_W] = 16'h9000;
    if (WEIGHT_GROUPS != 16)
      return;
    result = lookup(h, eligible, weights, '0);
    if (result[RES_LINK_LSB +: LINK_W] != 7'd17 || result[RES_STATUS_LSB +: 2] != STATUS_OK)
      fail($sformatf("reference model gives %h for the mode-0 example", result));
    h[HDR_MODE_LSB +: 2] = MODE_POINTER;
    result = lookup(h, eligible, weights, 8'd100);
    if (result[RES_LINK_LSB +: LINK_W] != 7'd9 || result[RES_STATUS_LSB +: 2] != STATUS_OK)
      fail($sformatf("reference model gives %h for the mode-1 example", result));
  endtask

  // ------------------------------------------------------------------
  // test selection

  initial begin
    int    seed;
    string drain_run;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      rng = rng ^ {32'(seed), 32'(seed * 7 + 1)};
    if (test_name == "mbist_fault") begin
      flu_fault_pkg::stuck_suffix = $sformatf("u_pipe2.u_weight%0d.u_mem.u_macro", FAULT_WEIGHT);
      flu_fault_pkg::stuck_bit = 37;
      flu_fault_pkg::stuck_value = 1'b1;
    end
    model_init();
    reference_example();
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
      "mbist_fault": run_mbist_faults();
      "reset_core":  run_reset_core();
      "reset_axi":   run_reset_axi();
      "reset_both":  run_reset_both();
      "one_bank":    run_one_bank();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // release 1.1: a link drain run after the run it extends
    if ($value$plusargs("drain=%s", drain_run))
      case (drain_run)
        "basic":      run_drain_basic();
        "latency":    run_drain_latency();
        "reset_core": run_drain_reset_core();
        "reset_axi":  run_drain_reset_axi();
        "mbist":      run_drain_mbist();
        default:      fail($sformatf("unknown drain run %s", drain_run));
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

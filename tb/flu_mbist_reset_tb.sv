`timescale 1ns/1ps
// MBIST runs of flu_top cut by a core reset or an AXI reset
module flu_mbist_reset_tb;
  import flu_pkg::*;
  import flu_ref_pkg::*;

  // figures of the specification
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES  = 8;
  localparam int CORE_REGS_OKAY    = 8;
  localparam int AXI_READY_CYCLES  = 3;
  localparam int INIT_CYCLES       = 256;
  localparam int TABLE_INIT_CYCLES = 288;
  localparam int MARCH_COMMANDS    = 2560;
  localparam int MBIST_LIMIT       = 20000;
  localparam int LATENCY_LIMIT     = 14;

  // the run on an idle block, about 2,920 cycles in the plan's table
  localparam int IDLE_RUN_MIN      = MARCH_COMMANDS + TABLE_INIT_CYCLES;
  localparam int IDLE_RUN_MAX      = 3200;

  // bench limits
  localparam int OPEN_LIMIT        = 320;
  localparam int START_SLACK       = 8;
  localparam int AXI_TIMEOUT       = 2000;
  localparam int POLL_CYCLES       = 64;

  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_TAB_CMD      = 12'h080;
  localparam logic [11:0] REG_TAB_TARGET   = 12'h084;
  localparam logic [11:0] REG_TAB_DATA     = 12'h090;
  localparam logic [11:0] REG_MBIST_CTRL   = 12'h0C0;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h0C4;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h0C8;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] NO_RESPONSE = 2'd3;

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
  logic                   rm_ready;
  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr = '0;
  logic                   s_axi_wvalid = 1'b0;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata = '0;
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
    .rm_valid      (1'b0),
    .rm_ready      (rm_ready),
    .rm_link       ('0),
    .rm_last       (1'b0),
    .rm_data       ('0),
    .link_status   ('1),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // clocks, random numbers, failures

  real         period_ns = 0.8889;
  int          cyc = 0;
  int          failures = 0;
  logic [63:0] rng = 64'hA54F_F53A_5F1D_36F1;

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

  task automatic fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL cycle %0d: %s", cyc, message);
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cyc > 40000) begin
      $display("BENCH FAIL watchdog at cycle %0d", cyc);
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master. It drives and samples at the falling clk edge after
  // each aclk rise, where the slave's outputs have settled, so a value
  // driven there meets the next aclk edge and a ready sampled there is the
  // one that edge sees.

  bit axi_in_reset = 1;

  task automatic step();
    @(negedge clk);
    while (aclk !== 1'b1)
      @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, output logic [1:0] resp);
    bit address_sent;
    bit data_sent;
    int waited;
    resp = NO_RESPONSE;
    step();
    if (axi_in_reset)
      return;
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= addr;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_bready <= 1'b1;
    address_sent = s_axi_awready === 1'b1;
    data_sent = s_axi_wready === 1'b1;
    waited = 0;
    forever begin
      step();
      waited++;
      if (address_sent)
        s_axi_awvalid <= 1'b0;
      if (data_sent)
        s_axi_wvalid <= 1'b0;
      if (address_sent && data_sent && s_axi_bvalid === 1'b1) begin
        resp = s_axi_bresp;
        step();
        s_axi_bready <= 1'b0;
        return;
      end
      address_sent |= s_axi_awready === 1'b1;
      data_sent |= s_axi_wready === 1'b1;
      if (waited > AXI_TIMEOUT || axi_in_reset) begin
        if (!axi_in_reset)
          fail($sformatf("AXI write to %h got no response", addr));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit address_sent;
    int waited;
    resp = NO_RESPONSE;
    data = 'x;
    step();
    if (axi_in_reset)
      return;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= addr;
    s_axi_rready <= 1'b1;
    address_sent = s_axi_arready === 1'b1;
    waited = 0;
    forever begin
      step();
      waited++;
      if (address_sent)
        s_axi_arvalid <= 1'b0;
      if (address_sent && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        step();
        s_axi_rready <= 1'b0;
        return;
      end
      address_sent |= s_axi_arready === 1'b1;
      if (waited > AXI_TIMEOUT || axi_in_reset) begin
        if (!axi_in_reset)
          fail($sformatf("AXI read of %h got no response", addr));
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b0;
        return;
      end
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, string what);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("%s: write of %h to %h answered %0d", what, data, addr, resp));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input string what);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY || $isunknown(data))
      fail($sformatf("%s: read of %h gave %h, answered %0d", what, addr, data, resp));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data, what);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %h reads %h, expected %h under %h", what, addr, data, value, mask));
  endtask

  // ------------------------------------------------------------------
  // Port monitor. hdr_ready and rm_ready are sampled at each falling clk
  // edge. A window opened by the bench records the first cycle in which
  // any of them is 1 again.

  bit               judge = 0;
  bit               ready_window = 0;
  int               ready_back_at = -1;
  int               results_checked = 0;
  logic [RES_W-1:0] expected_result [PIPES][$];
  int               taken_at [PIPES][$];

  always @(negedge clk) begin
    if (ready_window && ready_back_at < 0 && (hdr_ready != '0 || rm_ready === 1'b1))
      ready_back_at = cyc;
    for (int p = 0; p < PIPES; p++) begin
      if (judge && res_valid[p] !== 1'b0) begin
        if (expected_result[p].size() == 0) begin
          fail($sformatf("result on port %0d with no header taken", p));
        end else begin
          logic [RES_W-1:0] expected;
          int               taken;
          expected = expected_result[p].pop_front();
          taken = taken_at[p].pop_front();
          results_checked++;
          if (res_data[p] !== expected)
            fail($sformatf("port %0d result %h, expected %h", p, res_data[p], expected));
          if (cyc - taken > LATENCY_LIMIT + 1)
            fail($sformatf("port %0d result %0d cycles after its header", p, cyc - taken));
        end
      end
    end
  end

  // One header on each port. After a reset or a run every link is down, so
  // modes 0 and 1 give no route and modes 2 and 3 reserved mode.
  task automatic headers_after(string what);
    logic [HDR_W-1:0] header [PIPES];
    logic [PIPES-1:0] waiting;
    int               waited;
    @(negedge clk);
    for (int p = 0; p < PIPES; p++) begin
      logic [1:0] mode;
      header[p] = {rnd(), rnd()};
      mode = header[p][HDR_MODE_LSB +: 2];
      hdr_data[p] = header[p];
      expected_result[p].push_back(make_result(header[p][HDR_TAG_LSB +: TAG_W], header[p][HDR_SRC_LSB +: LINK_W],
                                               '0, mode, mode > MODE_POINTER ? STATUS_BAD_MODE : STATUS_NO_ROUTE));
    end
    hdr_valid = '1;
    waiting = '1;
    waited = 0;
    while (waiting != '0 && waited < OPEN_LIMIT) begin
      for (int p = 0; p < PIPES; p++)
        if (waiting[p] && hdr_ready[p] === 1'b1) begin
          waiting[p] = 1'b0;
          taken_at[p].push_back(cyc + 1);
        end
      @(negedge clk);
      hdr_valid = waiting;
      waited++;
    end
    hdr_valid = '0;
    if (waiting != '0)
      fail($sformatf("%s: headers of ports %b not taken", what, waiting));
    repeat (LATENCY_LIMIT + 4) @(negedge clk);
    for (int p = 0; p < PIPES; p++)
      if (expected_result[p].size() != 0)
        fail($sformatf("%s: port %0d gave no result", what, p));
  endtask

  // ------------------------------------------------------------------
  // resets

  int core_released_at = 0;

  task automatic core_reset(int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    core_released_at = cyc;
  endtask

  task automatic axi_reset(int cycles);
    @(posedge aclk);
    aresetn <= 1'b0;
    axi_in_reset = 1;
    repeat (cycles) @(posedge aclk);
    aresetn <= 1'b1;
    axi_in_reset = 0;
  endtask

  // STATUS[0] clears only once the table initialization is over
  task automatic clear_reset_seen(string what);
    logic [31:0] status;
    int          tries;
    tries = 0;
    status = 32'h1;
    while (status[0] && tries < 40) begin
      reg_write(REG_STATUS, 32'h1, what);
      reg_read(REG_STATUS, status, what);
      tries++;
    end
    if (status[0] !== 1'b0)
      fail($sformatf("%s: STATUS[0] did not clear", what));
  endtask

  // After a core reset: the run is over and the MBIST registers read as
  // reset once the core registers answer again, STATUS[0] stays set through
  // the table initialization, and the ports open again when it ends.
  task automatic after_core_reset(string what);
    logic [31:0] data;
    int          opened;

    // the first aclk cycles after the release may still see the reset
    ready_back_at = -1;
    ready_window = 1;
    while (cyc - core_released_at < 2 * CORE_REGS_OKAY + 2)
      @(posedge clk);
    reg_expect(REG_MBIST_STATUS, '1, 32'h0, {what, ": MBIST_STATUS after the reset"});
    reg_expect(REG_MBIST_CYCLES, '1, 32'h0, {what, ": MBIST_CYCLES after the reset"});
    reg_expect(REG_STATUS, 32'h7, 32'h1, {what, ": STATUS after the reset"});

    // a clear in the table initialization leaves STATUS[0] set
    reg_write(REG_STATUS, 32'h1, {what, ": STATUS[0] clear in the initialization"});
    if (cyc - core_released_at >= TABLE_INIT_CYCLES)
      fail($sformatf("%s: STATUS[0] clear came %0d cycles after the reset, too late to test", what,
                     cyc - core_released_at));
    reg_expect(REG_STATUS, 32'h1, 32'h1, {what, ": STATUS[0] cleared in the initialization"});

    while (ready_back_at < 0 && cyc - core_released_at < OPEN_LIMIT)
      @(posedge clk);
    ready_window = 0;
    opened = ready_back_at - core_released_at;
    if (ready_back_at < 0)
      fail($sformatf("%s: hdr_ready and rm_ready still 0 %0d cycles after the reset", what, OPEN_LIMIT));
    else if (opened < INIT_CYCLES)
      fail($sformatf("%s: a ready rose %0d cycles after the reset, inside the initialization", what, opened));
    repeat (8) @(posedge clk);
    if (hdr_ready !== '1 || rm_ready !== 1'b1)
      fail($sformatf("%s: hdr_ready %b and rm_ready %b after the initialization", what, hdr_ready, rm_ready));
    reset_opened_max = opened > reset_opened_max ? opened : reset_opened_max;
    headers_after(what);
    clear_reset_seen(what);
    weight_row(what);
  endtask

  // A weight row written and read back through the row buffer, which shows
  // the macros in functional use again. The buffer is overwritten between
  // the two commands, so only the table can return the row.
  task automatic weight_row(string what);
    logic [ROW_W-1:0]  row;
    logic [DEST_W-1:0] dest;
    logic [31:0]       command;
    int                pipe;
    pipe = int'(rnd() % PIPES);
    dest = DEST_W'(rnd());
    row = {rnd(), rnd(), rnd(), rnd()};
    command = '0;
    command[9:0] = dest;
    command[13:12] = TABLE_WEIGHT;
    command[16] = 1'b1;
    reg_write(REG_TAB_TARGET, 32'(pipe), what);
    for (int w = 0; w < 4; w++)
      reg_write(REG_TAB_DATA + 12'(4 * w), row[32*w +: 32], what);
    reg_write(REG_TAB_CMD, command, {what, ": weight row write"});
    for (int w = 0; w < 4; w++)
      reg_write(REG_TAB_DATA + 12'(4 * w), ~row[32*w +: 32], what);
    command[16] = 1'b0;
    reg_write(REG_TAB_CMD, command, {what, ": weight row read"});
    for (int w = 0; w < 4; w++)
      reg_expect(REG_TAB_DATA + 12'(4 * w), '1, row[32*w +: 32],
                 $sformatf("%s: word %0d of the weight row of dest %0d in pipe %0d", what, w, dest, pipe));
  endtask

  int reset_opened_max = 0;

  // ------------------------------------------------------------------
  // MBIST runs

  int run_started_at = 0;

  // Start a run and check that it shows running. The start lies between the
  // write's issue and its response.
  task automatic mbist_start(string what);
    logic [1:0] resp;
    run_started_at = cyc;
    axi_write(REG_MBIST_CTRL, 32'h1, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("%s: MBIST_CTRL write answered %0d", what, resp));
    ready_back_at = -1;
    ready_window = 1;
    reg_expect(REG_STATUS, 32'h2, 32'h2, {what, ": STATUS[1] after the start"});
    reg_expect(REG_MBIST_STATUS, 32'h7, 32'h1, {what, ": MBIST_STATUS after the start"});
  endtask

  // Wait for done, then check a passing run and its length. The ports stay
  // closed from the start to the end of the initialization after the run.
  task automatic mbist_finish(string what, output int cycles);
    logic [31:0] status;
    logic [31:0] count;
    int          waited;
    status = '0;
    waited = 0;
    while (!status[1] && waited < MBIST_LIMIT / POLL_CYCLES + 8) begin
      repeat (POLL_CYCLES) @(posedge clk);
      reg_read(REG_MBIST_STATUS, status, {what, ": MBIST_STATUS"});
      waited++;
    end
    ready_window = 0;
    cycles = -1;
    if (!status[1]) begin
      fail($sformatf("%s: MBIST not done after %0d cycles", what, cyc - run_started_at));
      return;
    end
    if (status !== 32'h2)
      fail($sformatf("%s: MBIST_STATUS %h at the end, expected done and passed (00000002)", what, status));
    reg_read(REG_MBIST_CYCLES, count, {what, ": MBIST_CYCLES"});
    cycles = int'(count[15:0]);
    if (count[31:16] != '0 || cycles < IDLE_RUN_MIN || cycles > IDLE_RUN_MAX)
      fail($sformatf("%s: MBIST_CYCLES %0d, expected %0d to %0d on an idle block", what, count, IDLE_RUN_MIN,
                     IDLE_RUN_MAX));
    if (cycles > cyc - run_started_at)
      fail($sformatf("%s: MBIST_CYCLES %0d is longer than the %0d cycles seen at the bench", what, cycles,
                     cyc - run_started_at));
    if (ready_back_at >= 0 && ready_back_at < run_started_at + cycles - START_SLACK)
      fail($sformatf("%s: a ready rose %0d cycles after the start, before the run ended", what,
                     ready_back_at - run_started_at));
    reg_expect(REG_STATUS, 32'h2, 32'h0, {what, ": STATUS[1] after the run"});
    headers_after(what);
  endtask

  // ------------------------------------------------------------------
  // bring-up

  task automatic bring_up();
    int waited;
    repeat (CORE_RESET_CYCLES + 2) @(posedge clk);
    rst_n <= 1'b1;
    core_released_at = cyc;
    judge = 1;
    repeat (2 * AXI_RESET_CYCLES) @(posedge clk);
    @(posedge aclk);
    aresetn <= 1'b1;
    axi_in_reset = 0;
    waited = 0;
    while (hdr_ready !== '1 && waited < OPEN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (hdr_ready !== '1) begin
      $display("BENCH FAIL the design did not come out of reset");
      $finish;
    end
    clear_reset_seen("bring-up");
    reg_expect(REG_MBIST_STATUS, '1, 32'h0, "MBIST_STATUS after bring-up");
    reg_expect(REG_MBIST_CYCLES, '1, 32'h0, "MBIST_CYCLES after bring-up");
  endtask

  // ------------------------------------------------------------------
  // runs

  // A whole run, then a core reset of minimum length with the controller
  // idle and the run's result standing, then runs cut by core resets in
  // the drain, the March and the initialization after it, one of them read
  // from the AXI side while it lasts. A last run must pass as the first.
  task automatic run_core();
    int cycles_first;
    int cycles_last;
    int cut;
    int lengths [3] = '{CORE_RESET_CYCLES, 40, CORE_RESET_CYCLES + 3};
    int shares [3] = '{1, 45, 96};
    logic [31:0] data;
    logic [1:0]  resp;

    bring_up();
    mbist_start("first run");
    mbist_finish("first run", cycles_first);

    // the run's result stands until a core reset
    reg_expect(REG_MBIST_STATUS, '1, 32'h2, "MBIST_STATUS before the idle reset");
    core_reset(CORE_RESET_CYCLES);
    after_core_reset("core reset after a run");

    for (int k = 0; k < 3; k++) begin
      string what;
      what = $sformatf("core reset at %0d%% of a run", shares[k]);
      mbist_start(what);
      cut = run_started_at + cycles_first * shares[k] / 100;
      while (cyc < cut)
        @(posedge clk);
      if (lengths[k] > 16) begin
        fork
          core_reset(lengths[k]);
          begin
            repeat (4) @(posedge aclk);
            axi_read(REG_MBIST_STATUS, data, resp);
            if (resp !== RESP_SLVERR)
              fail($sformatf("%s: MBIST_STATUS read in the reset answered %0d", what, resp));
            reg_expect(REG_STATUS, 32'h7, 32'h5, {what, ": STATUS in the reset"});
            axi_write(REG_MBIST_CTRL, 32'h1, resp);
            if (resp !== RESP_SLVERR)
              fail($sformatf("%s: MBIST_CTRL write in the reset answered %0d", what, resp));
          end
        join
      end else begin
        core_reset(lengths[k]);
      end
      after_core_reset(what);
    end

    mbist_start("run after the resets");
    mbist_finish("run after the resets", cycles_last);
    if (cycles_last != cycles_first)
      fail($sformatf("run after the resets took %0d cycles, the first %0d", cycles_last, cycles_first));
    $display("MBIST runs of %0d and %0d cycles; ports open %0d cycles after a core reset at most; %0d results checked; %0d cycles",
             cycles_first, cycles_last, reset_opened_max, results_checked, cyc);
  endtask

  // An AXI reset of minimum length in the March. The run goes on and ends
  // as an undisturbed one, while the AXI-domain registers return to their
  // reset values. A second AXI reset after the run keeps its result.
  task automatic run_axi();
    int          cycles_first;
    int          cycles_cut;
    int          cut;
    logic [31:0] status;

    bring_up();
    mbist_start("first run");
    mbist_finish("first run", cycles_first);

    reg_write(REG_TAB_TARGET, 32'h3, "table target before the AXI reset");
    mbist_start("AXI reset in a run");
    cut = run_started_at + cycles_first * 45 / 100;
    while (cyc < cut)
      @(posedge clk);
    axi_reset(AXI_RESET_CYCLES);
    repeat (AXI_READY_CYCLES) @(posedge aclk);
    reg_expect(REG_STATUS, 32'h7, 32'h3, "STATUS after an AXI reset in a run");
    reg_expect(REG_MBIST_STATUS, '1, 32'h1, "MBIST_STATUS after an AXI reset in a run");
    reg_expect(REG_TAB_TARGET, 32'h7, 32'h0, "TAB_TARGET after an AXI reset");
    if (hdr_ready !== '0 || rm_ready !== 1'b0)
      fail($sformatf("hdr_ready %b and rm_ready %b after an AXI reset in a run", hdr_ready, rm_ready));

    // a start in a run is ignored
    reg_write(REG_MBIST_CTRL, 32'h1, "start in a run");
    mbist_finish("AXI reset in a run", cycles_cut);
    if (cycles_cut != cycles_first)
      fail($sformatf("run with an AXI reset took %0d cycles, an undisturbed one %0d", cycles_cut, cycles_first));
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS[0] after the run with an AXI reset");
    clear_reset_seen("after the run with an AXI reset");

    axi_reset(AXI_RESET_CYCLES);
    repeat (AXI_READY_CYCLES) @(posedge aclk);
    reg_expect(REG_MBIST_STATUS, '1, 32'h2, "MBIST_STATUS kept through an AXI reset");
    reg_expect(REG_MBIST_CYCLES, '1, 32'(cycles_cut), "MBIST_CYCLES kept through an AXI reset");
    clear_reset_seen("after the AXI reset");
    $display("MBIST runs of %0d and %0d cycles, the second cut by an AXI reset; %0d results checked; %0d cycles",
             cycles_first, cycles_cut, results_checked, cyc);
  endtask

  initial begin
    string test_name;
    for (int p = 0; p < PIPES; p++)
      hdr_data[p] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "core";
    case (test_name)
      "core":  run_core();
      "axi":   run_axi();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule

`timescale 1ns/1ps
// Broadcast write queue of one pipe filled to its last entries, at its pins
module flu_pipe_queue_tb;
  import flu_pkg::*;
  import flu_ref_pkg::*;

  localparam int RESET_CYCLES  = 8;
  localparam int LATENCY       = 10;
  localparam int INIT_LIMIT    = 300;
  localparam int CREDIT_LIMIT  = QUEUE_DEPTH * STARVE_CYCLES + 64;
  localparam int REQUEST_LIMIT = 64;

  // the array entry that holds a row whose bit 113 is 0
  localparam int WATCHED_ENTRY = 10;
  localparam int WATCHED_BIT   = 113;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   hdr_valid = 1'b0;
  logic                   hdr_ready;
  logic [HDR_W-1:0]       hdr_data = '0;
  logic                   res_valid;
  logic [RES_W-1:0]       res_data;
  logic                   bc_valid = 1'b0;
  logic [DEST_W-1:0]      bc_dest = '0;
  logic [ROW_W-1:0]       bc_row = '0;
  logic                   bc_credit;
  logic [LINKS-1:0]       link_up = '0;
  logic                   tab_valid = 1'b0;
  logic [1:0]             tab_cmd = '0;
  logic [1:0]             tab_table = '0;
  logic [DEST_W-1:0]      tab_addr = '0;
  logic [1:0]             tab_word = '0;
  logic [31:0]            tab_wdata = '0;
  logic                   tab_done;
  logic                   tab_err;
  logic [31:0]            tab_rdata;
  logic                   bist_idle;
  logic                   bist_fail;
  logic [2:0]             bist_fail_macro;
  logic [7:0]             bist_fail_addr;
  logic [PIPE_CHAINS-1:0] scan_out;

  flu_pipe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .bc_valid        (bc_valid),
    .bc_dest         (bc_dest),
    .bc_row          (bc_row),
    .bc_credit       (bc_credit),
    .link_up         (link_up),
    .tab_valid       (tab_valid),
    .tab_cmd         (tab_cmd),
    .tab_table       (tab_table),
    .tab_addr        (tab_addr),
    .tab_word        (tab_word),
    .tab_wdata       (tab_wdata),
    .tab_done        (tab_done),
    .tab_err         (tab_err),
    .tab_rdata       (tab_rdata),
    .bist_hold       (1'b0),
    .bist_idle       (bist_idle),
    .bist_en         (1'b0),
    .bist_op         (BIST_NOP),
    .bist_addr       ('0),
    .bist_data       (1'b0),
    .bist_init       (1'b0),
    .bist_fail       (bist_fail),
    .bist_fail_macro (bist_fail_macro),
    .bist_fail_addr  (bist_fail_addr),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  real         period_ns = 0.8889;
  int          cyc = 0;
  int          failures = 0;
  logic [63:0] rng = 64'hBB67_AE85_84CA_A73B;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cyc = cyc + 1;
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
    if (cyc > 12000) begin
      $display("BENCH FAIL watchdog at cycle %0d", cyc);
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // reference: reach rows as written, weights 1 in every group after the
  // initialization, link-up constant through the run

  logic [ROW_W-1:0]        reach [DESTS];
  logic [WEIGHT_ROW_W-1:0] unit_weights = {WEIGHT_GROUPS{4'h1}};
  bit                      judge = 0;
  int                      credits = QUEUE_DEPTH;
  int                      rows_sent = 0;
  int                      credits_back = 0;
  int                      checked = 0;
  int                      watched_checked = 0;
  logic [DEST_W-1:0]       watched_dests [$];

  // Headers taken and their results. Each result leaves exactly LATENCY
  // cycles after its header was taken and must match the reference.
  logic [HDR_W-1:0]        in_flight [$];
  logic [LATENCY:0]        take_shift = '0;
  int                      forced_slots = 0;
  int                      ready_low_run = 0;
  logic [31:0]             ready_window = '0;
  bit                      load_on = 0;

  always @(posedge clk) begin
    bit take;
    take = hdr_valid === 1'b1 && hdr_ready === 1'b1;
    if (take)
      in_flight.push_back(hdr_data);

    if (judge) begin
      if (res_valid !== take_shift[LATENCY - 1])
        fail($sformatf("res_valid %b, but a header was %s %0d cycles before", res_valid,
                       take_shift[LATENCY - 1] ? "taken" : "not taken", LATENCY));
      if (res_valid === 1'b1 && in_flight.size() > 0) begin
        logic [HDR_W-1:0] header;
        logic [RES_W-1:0] expected;
        logic [DEST_W-1:0] dest;
        header = in_flight.pop_front();
        dest = header[HDR_DEST_LSB +: DEST_W];
        expected = lookup(header, reach[dest] & link_up, unit_weights, '0);
        checked++;
        foreach (watched_dests[k])
          if (watched_dests[k] == dest)
            watched_checked++;
        if (res_data !== expected)
          fail($sformatf("dest %0d hash %h: result %h, expected %h (reach bit %0d is %b)", dest,
                         header[HDR_HASH_LSB +: HASH_W], res_data, expected, WATCHED_BIT,
                         reach[dest][WATCHED_BIT]));
      end

      // the 32-cycle rule as seen at hdr_ready under a steady header load
      if (load_on) begin
        ready_low_run = hdr_ready === 1'b0 ? ready_low_run + 1 : 0;
        ready_window = {ready_window[30:0], hdr_ready === 1'b0};
        if (ready_low_run > 1)
          fail("hdr_ready low for two cycles in a row under the 32-cycle rule");
        if ($countones(ready_window) > 2)
          fail("more than two slots kept free in 32 cycles");
        forced_slots += int'(hdr_ready === 1'b0);
      end else begin
        ready_low_run = 0;
        ready_window = '0;
      end

      if (bc_credit === 1'b1) begin
        credits++;
        credits_back++;
      end
      if (credits > QUEUE_DEPTH)
        fail("more credits returned than rows sent");
    end
    take_shift <= {take_shift[LATENCY-1:0], take};
  end

  // ------------------------------------------------------------------
  // drive: every input changes on the falling edge

  task automatic send_row(logic [DEST_W-1:0] dest, logic [ROW_W-1:0] row);
    while (credits == 0)
      @(negedge clk);
    bc_valid <= 1'b1;
    bc_dest <= dest;
    bc_row <= row;
    credits--;
    rows_sent++;
    reach[dest] = row;
    @(negedge clk);
    bc_valid <= 1'b0;
    bc_dest <= DEST_W'(rnd());
    bc_row <= {rnd(), rnd(), rnd(), rnd()};
  endtask

  task automatic wait_credits(string what);
    int waited;
    waited = 0;
    while (credits < QUEUE_DEPTH && waited < CREDIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (credits < QUEUE_DEPTH)
      fail($sformatf("%s: %0d credits missing after %0d cycles", what, QUEUE_DEPTH - credits, waited));
  endtask

  // One header, held until taken. hdr_ready changes only on the rising
  // edge, so its value at a falling edge says whether the next edge takes
  // the header. Back-to-back calls keep hdr_valid high.
  task automatic send_header(logic [DEST_W-1:0] dest, logic [HASH_W-1:0] hash);
    logic [HDR_W-1:0] header;
    header = {rnd(), rnd()};
    header[HDR_DEST_LSB +: DEST_W] = dest;
    header[HDR_HASH_LSB +: HASH_W] = hash;
    header[HDR_MODE_LSB +: 2] = MODE_HASH;
    hdr_valid <= 1'b1;
    hdr_data <= header;
    while (hdr_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    hdr_valid <= 1'b0;
  endtask

  task automatic results_settle();
    repeat (LATENCY + 4) @(negedge clk);
    if (in_flight.size() != 0)
      fail($sformatf("%0d headers without a result", in_flight.size()));
  endtask

  // One table request with a one-cycle tab_valid, the next one at least two
  // cycles after tab_done.
  task automatic request(logic [1:0] command, logic [1:0] table_code, logic [DEST_W-1:0] addr, int word,
                         output bit err, output logic [31:0] rdata);
    int waited;
    @(negedge clk);
    tab_valid <= 1'b1;
    tab_cmd <= command;
    tab_table <= table_code;
    tab_addr <= addr;
    tab_word <= 2'(word);
    tab_wdata <= rnd();
    waited = 0;
    err = 1'b1;
    rdata = '0;
    forever begin
      @(negedge clk);
      tab_valid <= 1'b0;
      waited++;
      if (tab_done === 1'b1) begin
        err = tab_err;
        rdata = tab_rdata;
        break;
      end
      if (waited > REQUEST_LIMIT) begin
        fail($sformatf("table request %0d got no tab_done", command));
        return;
      end
    end
    repeat (2) @(negedge clk);
  endtask

  // reach row of the pipe's copy, through the row buffer
  task automatic reach_expect(logic [DEST_W-1:0] dest);
    logic [ROW_W-1:0] row;
    logic [31:0]      rdata;
    bit               err;
    request(TAB_ROW_READ, TABLE_REACH, dest, 0, err, rdata);
    if (err !== 1'b0)
      fail($sformatf("reach row read of dest %0d refused", dest));
    for (int w = 0; w < ROW_W / 32; w++) begin
      request(TAB_BUF_READ, TABLE_REACH, dest, w, err, rdata);
      if (err !== 1'b0)
        fail($sformatf("buffer read of word %0d refused", w));
      row[32*w +: 32] = rdata;
    end
    if (row !== reach[dest])
      fail($sformatf("reach row of dest %0d reads %h, expected %h", dest, row, reach[dest]));
  endtask

  // Every written row looked up twice: with hash FFFF, which picks the
  // highest eligible link, and with a random hash. A row whose bits above
  // 112 are 0 except bit 113 then shows that bit at the chosen link.
  task automatic rows_expect(logic [DEST_W-1:0] dests [$]);
    foreach (dests[k]) begin
      send_header(dests[k], 16'hFFFF);
      send_header(dests[k], HASH_W'(rnd()));
    end
    results_settle();
    foreach (dests[k])
      reach_expect(dests[k]);
  endtask

  // a row with bits 127 to 113 at 0 and a random part below
  function automatic logic [ROW_W-1:0] watched_row();
    logic [ROW_W-1:0] row;
    row = {rnd(), rnd(), rnd(), rnd()};
    row[ROW_W-1:WATCHED_BIT] = '0;
    row[int'(rnd() % WATCHED_BIT)] = 1'b1;
    return row;
  endfunction

  // random destinations, each used once in the run
  bit used [DESTS];

  function automatic logic [DEST_W-1:0] fresh_dest(int bank);
    logic [DEST_W-1:0] dest;
    do begin
      dest = DEST_W'(rnd());
      if (bank >= 0)
        dest[1:0] = 2'(bank);
    end while (used[dest]);
    used[dest] = 1;
    return dest;
  endfunction

  // ------------------------------------------------------------------
  // runs

  // Rows sent during the initialization are held until it ends, so the
  // first row of each bank fills its head register and every later row
  // takes the lowest free array entry, in arrival order.
  task automatic fill_in_initialization(output logic [DEST_W-1:0] dests [$]);
    bit               head_taken [4];
    int               entry;
    logic [DEST_W-1:0] dest;
    logic [ROW_W-1:0] row;
    entry = 0;
    for (int b = 0; b < 4; b++)
      head_taken[b] = 0;
    dests.delete();
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      dest = fresh_dest(-1);
      row = {rnd(), rnd(), rnd(), rnd()};
      row[WATCHED_BIT] = 1'b1;
      if (!head_taken[dest[1:0]]) begin
        head_taken[dest[1:0]] = 1;
      end else begin
        if (entry == WATCHED_ENTRY) begin
          row = watched_row();
          watched_dests.push_back(dest);
        end
        entry++;
      end
      send_row(dest, row);
      dests.push_back(dest);
      repeat (int'(rnd() % 3)) @(negedge clk);
      if (hdr_ready !== 1'b0)
        fail("initialization over before every row was sent");
    end
    if (entry <= WATCHED_ENTRY)
      fail($sformatf("only %0d rows reached the array", entry));
  endtask

  // Headers of one bank in every cycle keep its head register from being
  // written, so the rows of that bank pile up in the array until the
  // forced slots of the 32-cycle rule or the end of the load drain them.
  logic [DEST_W-1:0] load_dests [$];
  int                load_bank = 0;

  task automatic header_load();
    int k;
    k = 0;
    while (load_on) begin
      send_header(load_dests[k % load_dests.size()], HASH_W'(rnd()));
      k++;
    end
  endtask

  task automatic fill_under_load(output logic [DEST_W-1:0] dests [$]);
    logic [DEST_W-1:0] dest;
    logic [ROW_W-1:0]  row;
    load_bank = int'(rnd() % 4);
    load_dests.delete();
    for (int k = 0; k < 8; k++)
      load_dests.push_back(fresh_dest(load_bank));
    dests.delete();
    load_on = 1;
    fork
      header_load();
    join_none
    repeat (12) @(negedge clk);

    // Row 0 goes to the head and rows 1 to 15 to entries 0 to 14, unless a
    // forced slot moves one up first. Rows 10 to 12 cover entry 10 with a
    // margin of one either way.
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      dest = fresh_dest(load_bank);
      if (k >= WATCHED_ENTRY && k <= WATCHED_ENTRY + 2) begin
        row = watched_row();
        watched_dests.push_back(dest);
      end else begin
        row = {rnd(), rnd(), rnd(), rnd()};
      end
      send_row(dest, row);
      dests.push_back(dest);
    end
    if (forced_slots != 0)
      fail("a slot was kept free before every row of the load was sent");

    // a few forced slots under the load, then the rest drains at once
    repeat (3 * STARVE_CYCLES) @(negedge clk);
    load_on = 0;
    repeat (2) @(negedge clk);
    if (forced_slots == 0)
      fail("no slot was kept free for the queued rows under full header load");
  endtask

  task automatic run_queue();
    logic [DEST_W-1:0] dests [$];
    int                waited;

    for (int d = 0; d < DESTS; d++) begin
      reach[d] = '0;
      used[d] = 0;
    end
    link_up = {rnd(), rnd(), rnd(), rnd()};
    link_up[WATCHED_BIT] = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    judge = 1;

    // round 1: the whole queue loaded during the initialization
    repeat (10) @(negedge clk);
    fill_in_initialization(dests);
    waited = 0;
    while (hdr_ready !== 1'b1 && waited < INIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (hdr_ready !== 1'b1)
      fail("hdr_ready still 0 after the initialization");
    wait_credits("rows of the initialization");
    rows_expect(dests);

    // round 2: the rows of one busy bank under full header load
    fill_under_load(dests);
    wait_credits("rows under load");
    results_settle();
    rows_expect(dests);

    $display("%0d rows sent, %0d credited, %0d results checked (%0d of rows with bit %0d at 0), %0d slots kept free under load, %0d cycles",
             rows_sent, credits_back, checked, watched_checked, WATCHED_BIT, forced_slots, cyc);
    if (watched_checked < 2 * (1 + 3))
      fail("the rows with bit 113 at 0 were not all looked up");
  endtask

  initial begin
    run_queue();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule

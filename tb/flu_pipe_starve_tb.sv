`timescale 1ns/1ps
// Software reach reads and queued rows of one busy reach bank, at the pins of one pipe
module flu_pipe_starve_tb;
  import flu_pkg::*;

  localparam int RESET_CYCLES   = 8;
  localparam int LATENCY        = 10;
  localparam int INIT_LIMIT     = 300;
  localparam int RUN_CYCLES     = 6000;
  localparam int DRAIN_LIMIT    = 4 * STARVE_CYCLES;
  localparam int CREDIT_LIMIT   = 16;
  localparam int POOL_SIZE      = 24;
  localparam int FORCED_LIMIT   = 2;
  localparam int ROW_GAP_MIN    = 24;
  localparam int ROW_GAP_SPAN   = 96;
  localparam int READ_GAP_SPAN  = 4;
  localparam int READBACK_SHARE = 4;

  // A row read passes two registers, waits for its slot and is answered two
  // cycles after it, so a slot in its 32nd cycle of waiting gives tab_done 36
  // cycles after tab_valid. The last 4 cycles allow for a slot that it yields
  // to a starving row.
  localparam int REQUEST_LIMIT  = STARVE_CYCLES + 8;

  // each run must have seen at least this much
  localparam int MIN_ROWS       = 20;
  localparam int MIN_READS      = 40;
  localparam int MIN_READBACKS  = 5;
  localparam int MIN_FORCED     = 20;
  localparam int MIN_CONTESTED  = 5;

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
  int          seed = 1;
  logic [63:0] rng = 64'h3C6E_F372_FE94_F82B;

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

  // the first 20 failures are printed, and the rest are counted
  task automatic fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL cycle %0d: %s", cyc, message);
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cyc > RUN_CYCLES + 2000) begin
      $display("BENCH FAIL watchdog at cycle %0d", cyc);
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // reference: the reach rows of the busy bank and its queued rows

  typedef struct {
    logic [DEST_W-1:0] dest;
    logic [ROW_W-1:0]  row;
  } queued_row_t;

  logic [ROW_W-1:0]  reach [DESTS];
  int                pending [DESTS];
  logic [DEST_W-1:0] pool [POOL_SIZE];
  queued_row_t       queued [$];
  int                head_start = 0;
  bit                judge = 0;
  bit                load_on = 0;
  bit                stop = 0;
  int                credits = QUEUE_DEPTH;

  // software read in flight, whose row no broadcast may touch
  bit                read_busy = 0;
  logic [DEST_W-1:0] read_dest = '0;

  int                forced_total = 0;
  int                forced_cycles [$];
  int                last_forced = -2;
  int                taken = 0;
  int                results = 0;
  int                rows_sent = 0;
  int                rows_written = 0;
  int                rows_forced = 0;
  int                rows_behind = 0;
  int                contested = 0;
  int                longest_wait = 0;
  int                requests = 0;
  int                answers = 0;
  int                reads = 0;
  int                readbacks = 0;
  int                longest_read = 0;

  // ------------------------------------------------------------------
  // checks on the rising edge

  // Row writes into bank 3 are seen at the functional port of the u_reach3
  // collar, because no pin shows them in the cycle they happen and
  // bc_credit lags by a varying distance. The port is sampled on the falling
  // edge, where it has settled for the next rising edge.
  bit                bank_write = 0;
  logic [7:0]        bank_addr = '0;
  logic [ROW_W-1:0]  bank_data = '0;

  always @(negedge clk) begin
    bank_write = dut.u_reach3.ce === 1'b1 && dut.u_reach3.we === 1'b1;
    bank_addr = dut.u_reach3.addr;
    bank_data = dut.u_reach3.wdata;
  end

  always @(posedge clk) begin
    if (judge) begin

      // forced slots
      if ($isunknown(hdr_ready))
        fail("hdr_ready unknown");
      while (forced_cycles.size() > 0 && forced_cycles[0] <= cyc - STARVE_CYCLES)
        void'(forced_cycles.pop_front());
      if (hdr_ready === 1'b0) begin
        forced_total++;
        forced_cycles.push_back(cyc);
        if (last_forced == cyc - 1)
          fail("hdr_ready low in two consecutive cycles");
        last_forced = cyc;
        if (forced_cycles.size() > FORCED_LIMIT) begin
          string listed;
          listed = "";
          foreach (forced_cycles[k])
            listed = {listed, $sformatf(" %0d", forced_cycles[k])};
          fail($sformatf("%0d forced slots in %0d cycles, hdr_ready low in cycles%s", forced_cycles.size(),
                         STARVE_CYCLES, listed));
        end
      end

      // lookups
      if (hdr_valid === 1'b1 && hdr_ready === 1'b1)
        taken++;
      if (res_valid === 1'b1)
        results++;

      // rows written to the busy bank
      if (bank_write) begin
        if (queued.size() == 0) begin
          fail($sformatf("bank 3 row %0d written with no row queued", bank_addr));
        end else begin
          queued_row_t oldest;
          int          waited;
          oldest = queued.pop_front();
          waited = cyc - head_start;
          rows_written++;
          pending[oldest.dest]--;
          if (waited >= STARVE_CYCLES - FORCE_LEAD)
            rows_forced++;
          if (waited > longest_wait)
            longest_wait = waited;
          if (bank_addr !== oldest.dest[9:2] || bank_data !== oldest.row)
            fail($sformatf("bank 3 written at row %0d, expected the row of dest %0d", bank_addr,
                           oldest.dest));
          if (waited > STARVE_CYCLES)
            fail($sformatf("row of dest %0d written in its cycle %0d of waiting, oldest since cycle %0d",
                           oldest.dest, waited, head_start));

          // The next row was queued behind this one and is counted from one
          // edge after this write, because it first moves up into the bank's
          // head register, which can take a cycle.
          if (queued.size() > 0)
            head_start = cyc + 1;
        end
      end

      // rows sent, oldest of their bank one edge after bc_valid if none waits
      if (bc_valid === 1'b1) begin
        queued_row_t arrived;
        arrived.dest = bc_dest;
        arrived.row = bc_row;
        if (queued.size() == 0)
          head_start = cyc + 1;
        else
          rows_behind++;
        queued.push_back(arrived);
      end

      // a row at its limit while a reach read waits
      if (queued.size() > 0 && cyc - head_start == STARVE_CYCLES - FORCE_LEAD && read_busy)
        contested++;
      if (queued.size() > 0 && cyc - head_start == DRAIN_LIMIT)
        fail($sformatf("row of dest %0d not written after %0d cycles", queued[0].dest, DRAIN_LIMIT));

      // answers on the table bus
      if (tab_done === 1'b1)
        answers++;

      // credits
      if (bc_credit === 1'b1)
        credits++;
      if (credits > QUEUE_DEPTH)
        fail("more credits returned than rows sent");
    end
  end

  // ------------------------------------------------------------------
  // drive: every input changes on the falling edge

  // every lookup reads bank 3
  always @(negedge clk) begin
    logic [HDR_W-1:0] header;
    header = {rnd(), rnd()};
    header[HDR_DEST_LSB +: 2] = 2'd3;
    header[HDR_MODE_LSB +: 2] = 2'(rnd() % 2);
    hdr_valid <= load_on;
    hdr_data <= header;
  end

  // rows of the busy bank, apart from the row being read
  task automatic drive_rows();
    logic [DEST_W-1:0] dest;
    logic [ROW_W-1:0]  row;
    while (!stop) begin
      repeat (ROW_GAP_MIN + int'(rnd() % ROW_GAP_SPAN)) begin
        @(negedge clk);
        if (stop)
          return;
      end
      while (credits == 0)
        @(negedge clk);
      do
        dest = pool[rnd() % POOL_SIZE];
      while (read_busy && dest == read_dest);
      row = {rnd(), rnd(), rnd(), rnd()};
      reach[dest] = row;
      pending[dest]++;
      credits--;
      rows_sent++;
      bc_valid <= 1'b1;
      bc_dest <= dest;
      bc_row <= row;
      @(negedge clk);
      bc_valid <= 1'b0;
      bc_dest <= DEST_W'(rnd());
      bc_row <= {rnd(), rnd(), rnd(), rnd()};
    end
  endtask

  // One request with a one-cycle tab_valid, driven at the current falling
  // edge. It returns at the falling edge that sees tab_done.
  task automatic request(logic [1:0] command, logic [DEST_W-1:0] addr, int word, output bit err,
                         output logic [31:0] rdata, output int cycles);
    tab_valid <= 1'b1;
    tab_cmd <= command;
    tab_table <= TABLE_REACH;
    tab_addr <= addr;
    tab_word <= 2'(word);
    tab_wdata <= rnd();
    requests++;
    cycles = 0;
    err = 1'b1;
    rdata = '0;
    forever begin
      @(negedge clk);
      tab_valid <= 1'b0;
      {tab_cmd, tab_table, tab_addr, tab_word} <= 16'(rnd());
      cycles++;
      if (tab_done === 1'b1) begin
        err = tab_err;
        rdata = tab_rdata;
        return;
      end
      if (cycles > REQUEST_LIMIT) begin
        fail($sformatf("request %0d of dest %0d got no tab_done in %0d cycles", command, addr, REQUEST_LIMIT));
        return;
      end
    end
  endtask

  // Row reads of the busy bank, each one 2 to 5 cycles after the tab_done
  // of the one before. Every row read is checked at the row buffer, and one
  // in READBACK_SHARE is also read back word by word, which spaces the row
  // reads further apart.
  task automatic drive_reads();
    bit          err;
    logic [31:0] rdata;
    int          cycles;
    logic [DEST_W-1:0] dest;
    logic [ROW_W-1:0]  row;

    while (!stop) begin
      dest = pool[rnd() % POOL_SIZE];
      while (pending[dest] != 0) begin
        @(negedge clk);
        dest = pool[rnd() % POOL_SIZE];
      end
      read_dest = dest;
      read_busy = 1;
      request(TAB_ROW_READ, dest, 0, err, rdata, cycles);
      read_busy = 0;
      reads++;
      if (cycles > longest_read)
        longest_read = cycles;
      if (err !== 1'b0 || rdata !== '0)
        fail($sformatf("row read of dest %0d answered with error %b and data %h", dest, err, rdata));

      // The buffer is compared inside the table access in the cycle of
      // tab_done, because reading it back through the bus after every row
      // read would leave too few back-to-back row reads.
      row = reach[dest];
      if (dut.u_table.row_buffer !== row)
        fail($sformatf("row read of dest %0d loads %h, expected %h", dest, dut.u_table.row_buffer, row));

      // read back through the bus
      if (rnd() % READBACK_SHARE == 0) begin
        readbacks++;
        for (int w = 0; w < ROW_W / 32; w++) begin
          repeat (2) @(negedge clk);
          request(TAB_BUF_READ, dest, w, err, rdata, cycles);
          if (err !== 1'b0 || rdata !== row[32*w +: 32])
            fail($sformatf("dest %0d buffer word %0d reads %h (error %b), expected %h", dest, w, rdata, err,
                           row[32*w +: 32]));
        end
      end

      repeat (2 + int'(rnd() % READ_GAP_SPAN)) @(negedge clk);
    end
  endtask

  // ------------------------------------------------------------------
  // run

  task automatic run_starve();
    int waited;

    void'($value$plusargs("seed=%d", seed));
    rng = rng ^ {32'(seed), 32'(seed) * 32'h9E37_79B9};
    if (rng == '0)
      rng = 64'h1;
    repeat (8) void'(rnd());

    for (int d = 0; d < DESTS; d++) begin
      reach[d] = '0;
      pending[d] = 0;
    end
    for (int k = 0; k < POOL_SIZE; k++)
      pool[k] = DEST_W'(rnd()) | DEST_W'(3);
    link_up = {rnd(), rnd(), rnd(), rnd()};

    // reset and initialization
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    load_on = 1;
    waited = 0;
    while (hdr_ready !== 1'b1 && waited < INIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (hdr_ready !== 1'b1) begin
      fail("hdr_ready still 0 after the initialization");
      return;
    end
    judge = 1;

    // full header load on bank 3, with rows and row reads of it
    fork
      drive_rows();
      drive_reads();
      begin
        repeat (RUN_CYCLES) @(negedge clk);
        stop = 1;
      end
    join

    // the last rows drain under the same load
    waited = 0;
    while ((queued.size() != 0 || credits != QUEUE_DEPTH) && waited < DRAIN_LIMIT + CREDIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (queued.size() != 0)
      fail($sformatf("%0d rows still queued at the end", queued.size()));
    if (credits != QUEUE_DEPTH)
      fail($sformatf("%0d credits missing at the end", QUEUE_DEPTH - credits));
    load_on = 0;
    repeat (LATENCY + 4) @(negedge clk);
    if (results != taken)
      fail($sformatf("%0d headers taken, %0d results", taken, results));
    if (answers != requests)
      fail($sformatf("%0d table requests, %0d answers", requests, answers));

    $display("seed %0d, %0d cycles: %0d headers taken, %0d forced slots", seed, cyc, taken, forced_total);
    $display("%0d rows sent, %0d written: %0d queued behind another, %0d in a forced slot, %0d at their limit during a row read, longest wait %0d cycles",
             rows_sent, rows_written, rows_behind, rows_forced, contested, longest_wait);
    $display("%0d row reads, %0d read back, longest %0d cycles from tab_valid to tab_done", reads, readbacks,
             longest_read);

    // a run that saw too little proves nothing
    if (rows_written < MIN_ROWS)
      fail($sformatf("only %0d rows written", rows_written));
    if (reads < MIN_READS)
      fail($sformatf("only %0d row reads", reads));
    if (readbacks < MIN_READBACKS)
      fail($sformatf("only %0d row reads read back", readbacks));
    if (forced_total < MIN_FORCED)
      fail($sformatf("only %0d forced slots", forced_total));
    if (contested < MIN_CONTESTED)
      fail($sformatf("only %0d rows reached their limit while a row read waited", contested));
    if (taken < RUN_CYCLES / 2)
      fail($sformatf("only %0d headers taken", taken));
  endtask

  // test selection
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "starve";
    case (test_name)
      "starve": run_starve();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule

`timescale 1ns/1ps
// Table bus and MBIST idle of one pipe at its own pins
module flu_pipe_tb;
  import flu_pkg::*;

  localparam int RESET_CYCLES  = 8;
  localparam int INIT_LIMIT    = 300;
  localparam int REQUEST_LIMIT = 64;
  localparam int BOUNCE_LIMIT  = 4;
  localparam int LATENCY       = 10;
  localparam int INIT_ROWS     = 256;
  localparam int IDLE_LIMIT    = 64;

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
  logic                   bist_hold = 1'b0;
  logic                   bist_idle;
  logic                   bist_en = 1'b0;
  logic [1:0]             bist_op = BIST_NOP;
  logic                   bist_init = 1'b0;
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
    .bist_hold       (bist_hold),
    .bist_idle       (bist_idle),
    .bist_en         (bist_en),
    .bist_op         (bist_op),
    .bist_addr       ('0),
    .bist_data       (1'b0),
    .bist_init       (bist_init),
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
  int          done_count = 0;
  bit          judge = 0;
  logic [63:0] rng = 64'h6A09_E667_F3BC_C908;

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
    if (cyc > 20000) begin
      $display("BENCH FAIL watchdog at cycle %0d", cyc);
      $finish;
    end
  end

  always @(negedge clk) begin
    if (judge && $isunknown(tab_done))
      fail("tab_done unknown");
    if (judge && tab_done === 1'b1)
      done_count++;
  end

  // One request with a one-cycle tab_valid. The other fields carry new random
  // values in every later cycle, because the pipe must take them with
  // tab_valid alone. Inputs change and outputs are sampled on the falling edge.
  task automatic request(logic [1:0] command, logic [1:0] table_code, int addr, int word,
                         logic [31:0] data, int limit, output bit err, output logic [31:0] rdata,
                         output int cycles);
    int earlier;
    earlier = done_count;
    @(negedge clk);
    tab_valid <= 1'b1;
    tab_cmd <= command;
    tab_table <= table_code;
    tab_addr <= DEST_W'(addr);
    tab_word <= 2'(word);
    tab_wdata <= data;
    cycles = 0;
    err = 1'b0;
    rdata = '0;
    forever begin
      @(negedge clk);
      tab_valid <= 1'b0;
      {tab_cmd, tab_table, tab_addr, tab_word} <= 16'(rnd());
      tab_wdata <= rnd();
      cycles++;
      if (tab_done === 1'b1) begin
        err = tab_err;
        rdata = tab_rdata;
        break;
      end
      if (cycles > limit) begin
        fail($sformatf("request %0d to table %0d got no tab_done in %0d cycles", command, table_code, limit));
        return;
      end
    end

    // exactly one answer, and the next request no earlier than two cycles on
    repeat (3) @(negedge clk);
    if (done_count != earlier + 1)
      fail($sformatf("request %0d to table %0d got %0d answers", command, table_code, done_count - earlier));
    if (command != TAB_BUF_READ && rdata !== '0)
      fail($sformatf("request %0d to table %0d returned %h on tab_rdata", command, table_code, rdata));
  endtask

  task automatic buffer_write(int word, logic [31:0] data);
    bit          err;
    logic [31:0] rdata;
    int          cycles;
    request(TAB_BUF_WRITE, TABLE_REACH, 0, word, data, REQUEST_LIMIT, err, rdata, cycles);
    if (err !== 1'b0)
      fail($sformatf("buffer write of word %0d refused", word));
  endtask

  task automatic buffer_expect(logic [ROW_W-1:0] row, string what);
    bit          err;
    logic [31:0] rdata;
    int          cycles;
    for (int w = 0; w < ROW_W / 32; w++) begin
      request(TAB_BUF_READ, TABLE_REACH, 0, w, '0, REQUEST_LIMIT, err, rdata, cycles);
      if (err !== 1'b0 || rdata !== row[32*w +: 32])
        fail($sformatf("%s: buffer word %0d reads %h (error %b), expected %h", what, w, rdata, err,
                       row[32*w +: 32]));
    end
  endtask

  task automatic row_command(logic [1:0] command, logic [1:0] table_code, int addr, bit refused,
                             string what);
    bit          err;
    logic [31:0] rdata;
    int          cycles;
    request(command, table_code, addr, 0, '0, REQUEST_LIMIT, err, rdata, cycles);
    if (err !== refused)
      fail($sformatf("%s: tab_err %b, expected %b", what, err, refused));
  endtask

  task automatic run_table_bus();
    logic [ROW_W-1:0] row;
    logic [ROW_W-1:0] other;
    logic [31:0]      rdata;
    bit               err;
    int               cycles;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    judge = 1;

    // a buffer write that arrives during the initialization is held and
    // performed after it with the data of its own tab_valid cycle
    row = {rnd(), rnd(), rnd(), rnd()};
    repeat (10) @(negedge clk);
    if (hdr_ready !== 1'b0)
      fail("hdr_ready is not 0 during the initialization");
    request(TAB_BUF_WRITE, TABLE_REACH, 0, 2, row[95:64], INIT_LIMIT, err, rdata, cycles);
    if (err !== 1'b0)
      fail("buffer write during the initialization refused");
    if (hdr_ready !== 1'b1)
      fail("buffer write during the initialization finished before the initialization");
    $display("buffer write during the initialization answered after %0d cycles", cycles);
    for (int w = 0; w < ROW_W / 32; w++)
      if (w != 2)
        buffer_write(w, row[32*w +: 32]);
    buffer_expect(row, "after a buffer write held in the initialization");

    // refused row commands change neither the table nor the row buffer
    row_command(TAB_ROW_WRITE, TABLE_REACH, 37, 1, "row write of the reach copy");
    buffer_expect(row, "after a refused reach write");
    row_command(TAB_ROW_READ, 2'd3, 37, 1, "row read of table 3");
    buffer_expect(row, "after a refused read of table 3");
    row_command(TAB_ROW_WRITE, 2'd3, 37, 1, "row write of table 3");
    buffer_expect(row, "after a refused write of table 3");
    row_command(TAB_ROW_READ, TABLE_REACH, 37, 0, "reach row read");
    buffer_expect('0, "reach row after a refused write");

    // weight and pointer rows written and read back
    for (int w = 0; w < ROW_W / 32; w++)
      buffer_write(w, row[32*w +: 32]);
    row_command(TAB_ROW_WRITE, TABLE_WEIGHT, 613, 0, "weight row write");
    other = {rnd(), rnd(), rnd(), rnd()};
    for (int w = 0; w < ROW_W / 32; w++)
      buffer_write(w, other[32*w +: 32]);
    row_command(TAB_ROW_WRITE, TABLE_POINTER, 613, 0, "pointer row write");
    row_command(TAB_ROW_READ, TABLE_WEIGHT, 612, 0, "weight row read");
    buffer_expect(row, "weight row");
    row_command(TAB_ROW_READ, TABLE_POINTER, 608, 0, "pointer row read");
    buffer_expect({64'h0, other[63:0]}, "pointer row");

    // a request that meets the registered hold is answered at once with an
    // error, and a buffer write is not performed
    bist_hold <= 1'b1;
    repeat (4) @(negedge clk);
    request(TAB_BUF_WRITE, TABLE_REACH, 0, 1, ~other[63:32], REQUEST_LIMIT, err, rdata, cycles);
    if (err !== 1'b1 || cycles > BOUNCE_LIMIT)
      fail($sformatf("buffer write under the hold answered after %0d cycles with tab_err %b", cycles, err));
    row_command(TAB_ROW_READ, TABLE_WEIGHT, 613, 1, "weight row read under the hold");
    bist_hold <= 1'b0;
    repeat (4) @(negedge clk);
    buffer_expect({64'h0, other[63:0]}, "after requests under the hold");
  endtask

  // MBIST idle rule. Inputs are registered on entry and bist_idle leaves a
  // flop, so work that arrives in cycle k counts from cycle k + 2, up to and
  // including its own result, bc_credit or tab_done. The credit is the only
  // sign of a row's write at the pins, so a row counts until its credit.
  bit          idle_run = 0;
  bit          idle_judge = 0;
  bit          header_waiting = 0;
  bit          single_header = 0;
  bit          single_request = 0;
  bit          drive_headers = 0;
  bit          drive_rows = 0;
  bit          drive_requests = 0;
  int          header_rate = 0;
  int          row_rate = 0;
  int          request_rate = 0;
  int          row_bank = -1;
  int          credits = QUEUE_DEPTH;
  bit          request_open = 0;
  int          request_gap = 0;
  int          edges = 0;
  int          takes_in = 0;
  int          results_out = 0;
  int          rows_in = 0;
  int          credits_out = 0;
  int          requests_in = 0;
  int          requests_out = 0;
  int          init_until = 0;
  int          idle_cycles = 0;
  int          take_total = 0;
  logic [15:0] take_shift = '0;
  logic [1:0]  row_shift = '0;
  logic [1:0]  request_shift = '0;
  logic [1:0]  init_shift = '0;
  logic [1:0]  hold_shift = '0;

  always @(posedge clk) begin
    bit take;

    edges++;
    take = hdr_valid === 1'b1 && hdr_ready === 1'b1;
    takes_in += int'(take_shift[1]);
    rows_in += int'(row_shift[1]);
    requests_in += int'(request_shift[1]);
    if (init_shift[1])
      init_until = edges + INIT_ROWS - 1;

    if (idle_judge) begin
      if (res_valid !== take_shift[LATENCY-1])
        fail($sformatf("res_valid %b, but a header was %s %0d cycles before", res_valid,
                       take_shift[LATENCY-1] ? "taken" : "not taken", LATENCY));
      if (hdr_ready === 1'b1 && hold_shift[1])
        fail("hdr_ready 1 two cycles into bist_hold");
      if (bist_idle === 1'b1) begin
        if (hold_shift[1] !== 1'b1)
          fail("bist_idle 1 without bist_hold two cycles before");
        if (takes_in != results_out)
          fail($sformatf("bist_idle 1 with %0d lookups in flight", takes_in - results_out));
        if (rows_in != credits_out)
          fail($sformatf("bist_idle 1 with %0d broadcast rows not credited", rows_in - credits_out));
        if (requests_in != requests_out)
          fail("bist_idle 1 with a table request outstanding");
        if (edges <= init_until)
          fail($sformatf("bist_idle 1 in the initialization, %0d cycles before its end", init_until - edges + 1));
      end
    end

    // outputs count once reset has acted
    if (idle_judge) begin
      results_out += int'(res_valid === 1'b1);
      credits_out += int'(bc_credit === 1'b1);
      requests_out += int'(tab_done === 1'b1);
      if (bc_credit === 1'b1)
        credits++;
      if (tab_done === 1'b1) begin
        request_open = 0;
        request_gap = 0;
      end else begin
        request_gap++;
      end
    end
    take_total += int'(take);
    header_waiting = hdr_valid === 1'b1 && !take;
    idle_cycles = bist_idle === 1'b1 ? idle_cycles + 1 : 0;

    take_shift <= {take_shift[14:0], take};
    row_shift <= {row_shift[0], bc_valid === 1'b1};
    request_shift <= {request_shift[0], tab_valid === 1'b1};
    init_shift <= {init_shift[0], bist_init === 1'b1};
    hold_shift <= {hold_shift[0], bist_hold === 1'b1};
  end

  // headers, held until taken as on a valid/ready port
  always @(negedge clk) begin
    if (idle_run) begin
      if (header_waiting) begin
        hdr_valid <= 1'b1;
      end else if (single_header || (drive_headers && int'(rnd() % 100) < header_rate)) begin
        hdr_valid <= 1'b1;
        hdr_data <= {rnd(), rnd()};
        single_header = 0;
      end else begin
        hdr_valid <= 1'b0;
        hdr_data <= {rnd(), rnd()};
      end
    end
  end

  // broadcast rows on the engine's credits
  always @(negedge clk) begin
    logic [DEST_W-1:0] dest;
    if (idle_run) begin
      dest = DEST_W'(rnd());
      if (row_bank >= 0)
        dest[1:0] = 2'(row_bank);
      if (drive_rows && credits > 0 && int'(rnd() % 100) < row_rate) begin
        bc_valid <= 1'b1;
        credits--;
      end else begin
        bc_valid <= 1'b0;
      end
      bc_dest <= dest;
      bc_row <= {rnd(), rnd(), rnd(), rnd()};
    end
  end

  // Random table requests, one at a time and two cycles after tab_done.
  // They stop before the hold rises, as the top's table access does, because
  // a request refused under the hold reaches bist_idle a cycle later than a
  // header or a row.
  task automatic drive_table();
    forever begin
      @(negedge clk);
      tab_valid <= 1'b0;
      {tab_cmd, tab_table, tab_addr, tab_word} <= 16'(rnd());
      tab_wdata <= rnd();
      if (!request_open && request_gap >= 2
          && (single_request || (drive_requests && int'(rnd() % 100) < request_rate))) begin
        tab_valid <= 1'b1;
        request_open = 1;
        single_request = 0;
      end
    end
  endtask

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (idle_cycles < 4) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("bist_idle not 1 for 4 cycles within %0d cycles %s", limit, what));
        return;
      end
    end
  endtask

  task automatic run_bist_idle();
    int ending;
    int delay;
    int rounds;

    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 40;
    idle_run = 1;
    fork
      drive_table();
    join_none

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    idle_judge = 1;

    // The hold comes early in the initialization after reset, and rows sent
    // meanwhile are written after it.
    init_until = edges + INIT_ROWS - 1;
    repeat (20) @(negedge clk);
    bist_hold <= 1'b1;
    row_rate = 30;
    drive_rows = 1;
    repeat (40) @(negedge clk);
    drive_rows = 0;
    wait_idle(INIT_ROWS + IDLE_LIMIT, "of the initialization after reset");
    bist_hold <= 1'b0;
    repeat (4) @(negedge clk);

    for (int round = 0; round < rounds; round++) begin
      header_rate = int'(rnd() % 4) == 0 ? 100 : int'(rnd() % 80) + 5;
      row_rate = int'(rnd() % 3) * 20;
      request_rate = int'(rnd() % 2) * 10;
      row_bank = int'(rnd() % 3) == 0 ? int'(rnd() % 4) : -1;
      link_up <= {rnd(), rnd(), rnd(), rnd()};
      drive_headers = 1;
      drive_rows = 1;
      drive_requests = 1;
      repeat (30 + int'(rnd() % 60)) @(negedge clk);

      ending = round % 5;
      delay = int'(rnd() % 6);
      case (ending)
        // stations drained, then the hold
        0: begin
          drive_headers = 0;
          drive_requests = 0;
          repeat (delay) @(negedge clk);
          bist_hold <= 1'b1;
          repeat (int'(rnd() % 12)) @(negedge clk);
          drive_rows = 0;
        end

        // one lookup alone in the pipe when the hold arrives
        1: begin
          drive_headers = 0;
          drive_requests = 0;
          drive_rows = 0;
          repeat (16) @(negedge clk);
          single_header = 1;
          @(negedge clk);
          repeat (delay % 5) @(negedge clk);
          bist_hold <= 1'b1;
        end

        // one table request alone when the hold arrives
        2: begin
          drive_headers = 0;
          drive_requests = 0;
          drive_rows = 0;
          repeat (16) @(negedge clk);
          single_request = 1;
          while (single_request)
            @(negedge clk);
          repeat (delay % 4) @(negedge clk);
          bist_hold <= 1'b1;
        end

        // headers still offered under the hold, which are not taken
        3: begin
          drive_requests = 0;
          repeat (delay) @(negedge clk);
          bist_hold <= 1'b1;
          drive_rows = 0;
        end

        // rows of one bank still arriving in the drain
        default: begin
          drive_headers = 0;
          drive_requests = 0;
          row_rate = 60;
          row_bank = int'(rnd() % 4);
          repeat (delay) @(negedge clk);
          bist_hold <= 1'b1;
          repeat (10 + int'(rnd() % 20)) @(negedge clk);
          drive_rows = 0;
        end
      endcase

      wait_idle(IDLE_LIMIT + QUEUE_DEPTH * STARVE_CYCLES, $sformatf("of the hold in round %0d", round));

      // collars in test, then the initialization under the hold
      if (round % 10 == 9) begin
        bist_en <= 1'b1;
        repeat (16) @(negedge clk);
        bist_en <= 1'b0;
        repeat (2) @(negedge clk);
        bist_init <= 1'b1;
        @(negedge clk);
        bist_init <= 1'b0;
        wait_idle(INIT_ROWS + IDLE_LIMIT, $sformatf("of the initialization in round %0d", round));
      end

      drive_headers = 0;
      bist_hold <= 1'b0;
      repeat (4) @(negedge clk);
    end

    drive_headers = 0;
    drive_rows = 0;
    drive_requests = 0;
    repeat (2 * LATENCY) @(negedge clk);
    $display("%0d headers taken, %0d rows sent, %0d table requests in %0d cycles", take_total, rows_in,
             requests_out, edges);
  endtask

  // test selection
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "table_bus";
    case (test_name)
      "table_bus": run_table_bus();
      "bist_idle": run_bist_idle();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule

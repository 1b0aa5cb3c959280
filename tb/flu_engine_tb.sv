`timescale 1ns/1ps
// MBIST idle rule and table bus of the engine at its own pins
module flu_engine_tb;
  import flu_pkg::*;

  localparam int RESET_CYCLES  = 8;
  localparam int INIT_ROWS     = 256;
  localparam int BOUNCE_LIMIT  = 2;
  localparam int REQUEST_LIMIT = 1100;
  localparam int REQUEST_GAP   = 7;
  localparam int CREDIT_DELAY  = 4;
  localparam int IDLE_LIMIT    = 2000;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     rm_valid = 1'b0;
  logic                     rm_ready;
  logic [LINK_W-1:0]        rm_link = '0;
  logic                     rm_last = 1'b0;
  logic [ROW_W-1:0]         rm_data = '0;
  logic                     bc_valid;
  logic [DEST_W-1:0]        bc_dest;
  logic [ROW_W-1:0]         bc_row;
  logic [PIPES-1:0]         bc_credit = '0;
  logic [LINKS-1:0]         link_up;
  logic [15:0]              msg_count;
  logic [15:0]              msg_errors;
  logic                     tab_valid = 1'b0;
  logic [1:0]               tab_cmd = '0;
  logic [1:0]               tab_table = '0;
  logic [DEST_W-1:0]        tab_addr = '0;
  logic [1:0]               tab_word = '0;
  logic [31:0]              tab_wdata = '0;
  logic                     tab_done;
  logic                     tab_err;
  logic [31:0]              tab_rdata;
  logic                     bist_hold = 1'b0;
  logic                     bist_idle;
  logic                     bist_en = 1'b0;
  logic [1:0]               bist_op = BIST_NOP;
  logic                     bist_init = 1'b0;
  logic                     bist_fail;
  logic [2:0]               bist_fail_macro;
  logic [7:0]               bist_fail_addr;
  logic [ENGINE_CHAINS-1:0] scan_out;

  flu_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rm_valid        (rm_valid),
    .rm_ready        (rm_ready),
    .rm_link         (rm_link),
    .rm_last         (rm_last),
    .rm_data         (rm_data),
    .link_status     ('1),
    .cfg_prescale    (16'd15),
    .cfg_timeout     (12'd100),
    .bc_valid        (bc_valid),
    .bc_dest         (bc_dest),
    .bc_row          (bc_row),
    .bc_credit       (bc_credit),
    .link_up         (link_up),
    .msg_count       (msg_count),
    .msg_errors      (msg_errors),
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

  // the first 20 failures are printed, and the rest are counted
  task automatic fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL cycle %0d: %s", cyc, message);
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cyc > 30000) begin
      $display("BENCH FAIL watchdog at cycle %0d", cyc);
      $finish;
    end
  end

  // Bench state. Inputs change on the falling edge and the pins are read on
  // the rising edge, before the engine's flops update, so a value read at
  // edge n left its flop at edge n - 1.
  bit          judge = 0;
  bit          drive_beats = 0;
  bit          drive_requests = 0;
  int          beat_rate = 0;
  int          beat_budget = 0;
  int          request_rate = 0;
  int          forced_command = -1;
  bit          single_request = 0;
  int          credit_mode = 0;
  int          edges = 0;

  // message stream
  int                beat_index = 0;
  logic [LINK_W-1:0] stream_link = '0;
  logic [ROW_W-1:0]  stream_data [8];
  bit                beat_offered = 0;
  int                beats_taken = 0;

  // work counts for the idle rule
  int          messages_in = 0;
  int          requests_in = 0;
  int          requests_out = 0;
  int          rows_sent = 0;
  int          credits_back [PIPES];
  int          init_until = 0;
  int          idle_cycles = 0;
  logic [1:0]  beat_shift = '0;
  logic [1:0]  eighth_shift = '0;
  logic [1:0]  request_shift = '0;
  logic [2:0]  init_shift = '0;
  logic [1:0]  hold_shift = '0;
  logic [1:0]  credit_shift [PIPES];

  // table request in flight
  bit          request_open = 0;
  int          request_gap = REQUEST_GAP;
  int          request_edge = 0;
  bit          request_refused = 0;
  bit          request_met_hold = 0;
  bit          request_late = 0;
  int          refused_count = 0;
  logic [1:0]  tab_cmd_q = '0;
  logic [1:0]  tab_table_q = '0;

  // the hold raised with the nth beat offered or n cycles after a request
  int          hold_with_beat = 0;
  int          hold_after_request = -1;
  int          hold_countdown = -1;

  // credit return times of each pipe, one credit a cycle
  int          credit_due [PIPES][$];
  int          credit_last [PIPES];

  task automatic new_message();
    int density;
    stream_link = LINK_W'(rnd());
    density = int'(rnd() % 4);
    for (int k = 0; k < 8; k++) begin
      for (int w = 0; w < ROW_W / 32; w++) begin
        case (density)
          0:       stream_data[k][32*w +: 32] = '0;
          1:       stream_data[k][32*w +: 32] = rnd() & rnd() & rnd() & rnd() & rnd();
          2:       stream_data[k][32*w +: 32] = rnd() & rnd() & rnd();
          default: stream_data[k][32*w +: 32] = (w == 0 && k == 0) ? 32'h1 : 32'h0;
        endcase
      end
    end
  endtask

  always @(posedge clk) begin
    bit beat;
    bit eighth;
    int extra;

    edges++;
    beat = rm_valid === 1'b1 && rm_ready === 1'b1;
    eighth = beat && beat_index == 7;
    messages_in += int'(eighth_shift[1]);
    requests_in += int'(request_shift[1]);
    for (int p = 0; p < PIPES; p++)
      credits_back[p] += int'(credit_shift[p][1]);
    if (init_shift[2])
      init_until = edges + INIT_ROWS - 1;

    // A row on bc_valid was waiting in the engine in the cycle before, so it
    // counts before the check of the same edge.
    if (judge && bc_valid === 1'b1) begin
      rows_sent++;
      for (int p = 0; p < PIPES; p++) begin
        case (credit_mode)
          0:       extra = 0;
          1:       extra = int'(rnd() % 7);
          default: extra = int'(rnd() % 8) == 0 ? 20 + int'(rnd() % 40) : int'(rnd() % 12);
        endcase
        credit_last[p] = credit_last[p] > edges + CREDIT_DELAY - 1 + extra ? credit_last[p]
                                                                         : edges + CREDIT_DELAY - 1 + extra;
        credit_due[p].push_back(credit_last[p]);
      end
    end

    // idle rule
    if (judge) begin
      if (rm_ready === 1'b1 && hold_shift[1])
        fail("rm_ready 1 two cycles into bist_hold");
      if (bist_idle === 1'b1) begin
        if (hold_shift[1] !== 1'b1)
          fail("bist_idle 1 without bist_hold two cycles before");
        if (beat_shift[1])
          fail("bist_idle 1 with a beat in the input register");
        if (messages_in > int'(msg_count))
          fail($sformatf("bist_idle 1 with %0d complete messages not yet counted as applied",
                         messages_in - int'(msg_count)));
        for (int p = 0; p < PIPES; p++)
          if (credits_back[p] != rows_sent)
            fail($sformatf("bist_idle 1 with %0d broadcast rows not credited by pipe %0d",
                           rows_sent - credits_back[p], p));
        if (requests_in != requests_out)
          fail("bist_idle 1 with a table request outstanding");
        if (edges <= init_until)
          fail($sformatf("bist_idle 1 in the initialization, %0d cycles before its end", init_until - edges + 1));
      end
    end

    // request taken on this edge
    if (tab_valid === 1'b1) begin
      request_edge = edges;
      request_met_hold = bist_hold === 1'b1;
      request_refused = request_met_hold || (tab_cmd[1] && tab_table != TABLE_REACH);
      request_late = 0;
      tab_cmd_q = tab_cmd;
      tab_table_q = tab_table;
    end

    // table answers
    if (judge && tab_done === 1'b1) begin
      if (!request_open) begin
        fail("tab_done without a request");
      end else begin
        if (tab_err !== request_refused)
          fail($sformatf("tab_err %b for a request with tab_cmd %0d, tab_table %0d%s", tab_err, tab_cmd_q,
                         tab_table_q, request_met_hold ? " that met the hold" : ""));
        if (request_refused && edges - 1 - request_edge > BOUNCE_LIMIT)
          fail($sformatf("refused request answered %0d cycles after tab_valid", edges - 1 - request_edge));
        refused_count += int'(tab_err === 1'b1);
        requests_out++;
        request_open = 0;
        request_gap = 0;
      end
    end else begin
      request_gap++;
      if (judge && request_open && !request_late && edges - request_edge > REQUEST_LIMIT) begin
        fail($sformatf("table request with tab_cmd %0d got no tab_done in %0d cycles", tab_cmd_q, REQUEST_LIMIT));
        request_late = 1;
      end
    end

    // message stream
    if (beat) begin
      beats_taken++;
      beat_offered = 0;
      if (beat_budget > 0)
        beat_budget--;
      if (beat_index == 7) begin
        beat_index = 0;
        new_message();
      end else begin
        beat_index++;
      end
    end

    idle_cycles = bist_idle === 1'b1 ? idle_cycles + 1 : 0;
    beat_shift <= {beat_shift[0], beat};
    eighth_shift <= {eighth_shift[0], eighth};
    request_shift <= {request_shift[0], tab_valid === 1'b1};
    init_shift <= {init_shift[1:0], bist_init === 1'b1};
    hold_shift <= {hold_shift[0], bist_hold === 1'b1};
    for (int p = 0; p < PIPES; p++)
      credit_shift[p] <= {credit_shift[p][0], bc_credit[p] === 1'b1};
  end

  // beats, held until taken as on a valid/ready port
  always @(negedge clk) begin
    if (beat_offered) begin
      rm_valid <= 1'b1;
    end else if (drive_beats && beat_budget > 0 && int'(rnd() % 100) < beat_rate) begin
      rm_valid <= 1'b1;
      rm_link <= stream_link;
      rm_last <= beat_index == 7;
      rm_data <= stream_data[beat_index];
      beat_offered = 1;
      if (hold_with_beat > 0) begin
        hold_with_beat--;
        if (hold_with_beat == 0)
          bist_hold <= 1'b1;
      end
    end else begin
      rm_valid <= 1'b0;
      rm_link <= LINK_W'(rnd());
      rm_last <= rnd() % 2 == 0;
      rm_data <= {rnd(), rnd(), rnd(), rnd()};
    end
  end

  // credits as the pipes return them
  always @(negedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (credit_due[p].size() > 0 && credit_due[p][0] <= edges) begin
        bc_credit[p] <= 1'b1;
        void'(credit_due[p].pop_front());
      end else begin
        bc_credit[p] <= 1'b0;
      end
    end
  end

  // Table requests as the top's table access sends them: one at a time,
  // 7 cycles or more after tab_done, with the fields valid in the tab_valid
  // cycle alone.
  always @(negedge clk) begin
    int choice;
    tab_valid <= 1'b0;
    {tab_cmd, tab_table, tab_addr, tab_word} <= 16'(rnd());
    tab_wdata <= rnd();
    if (!request_open && request_gap >= REQUEST_GAP
        && (single_request || (drive_requests && int'(rnd() % 100) < request_rate))) begin
      choice = forced_command >= 0 ? forced_command : int'(rnd() % 10);
      tab_valid <= 1'b1;
      tab_table <= TABLE_REACH;
      case (choice)
        0, 1, 2: tab_cmd <= TAB_BUF_WRITE;
        3, 4:    tab_cmd <= TAB_BUF_READ;
        5, 6:    tab_cmd <= TAB_ROW_READ;
        7, 8:    tab_cmd <= TAB_ROW_WRITE;
        default: begin
          tab_cmd <= 2'(2 + rnd() % 2);
          tab_table <= 2'(1 + rnd() % 3);
        end
      endcase
      request_open = 1;
      single_request = 0;
      hold_countdown = hold_after_request;
      hold_after_request = -1;
    end

    if (hold_countdown == 0)
      bist_hold <= 1'b1;
    if (hold_countdown >= 0)
      hold_countdown--;
  end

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

  // stations stopped and the engine's own work done, as before a quiet hold
  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (beat_offered || request_open || messages_in != int'(msg_count)
           || credits_back[0] != rows_sent || credits_back[1] != rows_sent
           || credits_back[2] != rows_sent || credits_back[3] != rows_sent) begin
      @(negedge clk);
      waited++;
      if (waited > IDLE_LIMIT) begin
        fail("the engine did not finish its work without the hold");
        return;
      end
    end
  endtask

  task automatic release_hold();
    drive_beats = 0;
    bist_hold <= 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic run_bist_idle();
    int rounds;
    int seed;
    int ending;
    int delay;

    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 24;
    if ($value$plusargs("seed=%d", seed))
      for (int i = 0; i < seed; i++)
        void'(rnd());
    for (int p = 0; p < PIPES; p++) begin
      credits_back[p] = 0;
      credit_shift[p] = '0;
      credit_last[p] = 0;
    end
    new_message();

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    judge = 1;

    // A request sent early in the initialization after reset is held, and
    // the hold rises before it is served.
    init_until = edges + INIT_ROWS - 1;
    repeat (10) @(negedge clk);
    forced_command = int'(rnd() % 2) == 0 ? 5 : 7;
    single_request = 1;
    repeat (10) @(negedge clk);
    forced_command = -1;
    bist_hold <= 1'b1;
    wait_idle(INIT_ROWS + IDLE_LIMIT, "of the initialization after reset");
    release_hold();

    for (int round = 0; round < rounds; round++) begin
      credit_mode = int'(rnd() % 3);
      request_rate = int'(rnd() % 3) * 10;
      beat_rate = 20 + int'(rnd() % 60);
      beat_budget = int'(rnd() % 4);
      if (beat_index + beat_budget > 7)
        beat_budget = 7 - beat_index;
      drive_beats = 1;
      drive_requests = 1;
      repeat (20 + int'(rnd() % 40)) @(negedge clk);

      ending = round % 6;
      delay = int'(rnd() % 4);
      case (ending)
        // stations stopped, then the hold with rows maybe still out
        0: begin
          drive_requests = 0;
          beat_budget = 0;
          repeat (delay) @(negedge clk);
          bist_hold <= 1'b1;
        end

        // Beats taken on every edge as the hold rises. The hold comes with
        // the first or second beat offered, so the beat after it is taken
        // too and waits in the input register under the registered hold.
        1: begin
          drive_requests = 0;
          beat_budget = 0;
          wait_quiet();
          hold_with_beat = 1 + delay % 2;
          beat_rate = 100;
          beat_budget = 8;
          while (bist_hold !== 1'b1)
            @(negedge clk);
        end

        // one table request alone, the hold in its own cycle or up to three after
        2: begin
          drive_requests = 0;
          beat_budget = 0;
          wait_quiet();
          forced_command = int'(rnd() % 9);
          hold_after_request = delay;
          single_request = 1;
          while (bist_hold !== 1'b1)
            @(negedge clk);
          forced_command = -1;
        end

        // requests and beats under the hold
        3: begin
          drive_requests = 0;
          beat_budget = 0;
          wait_quiet();
          bist_hold <= 1'b1;
          repeat (3 + delay) @(negedge clk);
          beat_rate = 50;
          beat_budget = 4;
          for (int i = 0; i < 3; i++) begin
            single_request = 1;
            while (request_open || single_request)
              @(negedge clk);
            repeat (int'(rnd() % 3)) @(negedge clk);
          end
        end

        // a message applied when the hold rises, one beat waiting behind it
        4: begin
          drive_requests = 0;
          beat_rate = 100;
          beat_budget = 9 - beat_index;
          while (beat_budget > 1)
            @(negedge clk);
          repeat (int'(rnd() % 3) == 0 ? int'(rnd() % 8) : int'(rnd() % 600)) @(negedge clk);
          bist_hold <= 1'b1;
          beat_budget = 0;
        end

        // hold while rows return slowly, then the collars in test and the
        // initialization under the hold
        default: begin
          credit_mode = 2;
          drive_requests = 0;
          beat_budget = 0;
          repeat (delay) @(negedge clk);
          bist_hold <= 1'b1;
        end
      endcase

      drive_requests = 0;
      wait_idle(IDLE_LIMIT, $sformatf("of the hold in round %0d", round));

      if (ending == 5) begin
        drive_beats = 0;
        bist_en <= 1'b1;
        repeat (16) @(negedge clk);
        bist_en <= 1'b0;
        repeat (2) @(negedge clk);
        bist_init <= 1'b1;
        @(negedge clk);
        bist_init <= 1'b0;
        repeat (4) @(negedge clk);
        wait_idle(INIT_ROWS + IDLE_LIMIT, $sformatf("of the initialization in round %0d", round));
      end

      release_hold();
    end

    drive_requests = 0;
    beat_budget = 0;
    wait_quiet();
    repeat (8) @(negedge clk);
    if (msg_errors !== 16'd0)
      fail($sformatf("MSG_ERRORS %0d for a stream of whole messages", msg_errors));
    $display("%0d beats, %0d messages applied, %0d rows sent, %0d table requests (%0d refused) in %0d cycles",
             beats_taken, msg_count, rows_sent, requests_out, refused_count, edges);
  endtask

  // test selection
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "bist_idle";
    case (test_name)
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

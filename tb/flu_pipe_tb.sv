`timescale 1ns/1ps
// Table bus of one pipe at its own pins
module flu_pipe_tb;
  import flu_pkg::*;

  localparam int RESET_CYCLES  = 8;
  localparam int INIT_LIMIT    = 300;
  localparam int REQUEST_LIMIT = 64;
  localparam int BOUNCE_LIMIT  = 4;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   hdr_ready;
  logic                   res_valid;
  logic [RES_W-1:0]       res_data;
  logic                   bc_credit;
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
  logic                   bist_fail;
  logic [2:0]             bist_fail_macro;
  logic [7:0]             bist_fail_addr;
  logic [PIPE_CHAINS-1:0] scan_out;

  flu_pipe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hdr_valid       (1'b0),
    .hdr_ready       (hdr_ready),
    .hdr_data        ('0),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .bc_valid        (1'b0),
    .bc_dest         ('0),
    .bc_row          ('0),
    .bc_credit       (bc_credit),
    .link_up         ('0),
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

  task automatic fail(string message);
    failures++;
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

  // test selection
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "table_bus";
    case (test_name)
      "table_bus": run_table_bus();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule

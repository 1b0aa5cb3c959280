`timescale 1ns/1ps
// Idle run for power: reset, a short table load, then every input held still
module flu_idle_tb;
  import flu_pkg::*;

  localparam int IDLE_CYCLES    = 10000;
  localparam int SETTLE_CYCLES  = 100;
  localparam int WATCHDOG       = 40000;
  localparam int HANDSHAKE_WAIT = 3000;
  localparam int MESSAGE_BEATS  = DESTS / ROW_W;

  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_LINK_UP    = 12'h020;
  localparam logic [11:0] REG_MSG_COUNT  = 12'h040;
  localparam logic [11:0] REG_TAB_CMD    = 12'h080;
  localparam logic [11:0] REG_TAB_TARGET = 12'h084;
  localparam logic [11:0] REG_TAB_DATA   = 12'h090;

  localparam logic [1:0] RESP_OKAY     = 2'd0;
  localparam logic [1:0] TABLE_WEIGHTS = 2'd1;

  // links of the load, one in each of four groups
  localparam int LOADED_LINKS = 4;
  localparam int LOADED [LOADED_LINKS] = '{3, 37, 70, 104};

  logic                   clk = 1'b0;
  logic                   aclk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   aresetn = 1'b0;
  logic [PIPES-1:0]       hdr_valid = '0;
  logic [PIPES-1:0]       hdr_ready;
  logic [HDR_W-1:0]       hdr_data [PIPES] = '{default: '0};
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

  // clocks: aclk rises with every other rising edge of clk
  real period_ns = 0.8889;
  int  cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk)
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end

  // AXI4-Lite master. The bench drives and samples at the falling clk edge
  // inside the high half of aclk, well apart from the slave's aclk edges, so
  // that neither side races the other. A handshake seen there is taken at the
  // next aclk edge.
  task automatic axi_step();
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    response = 2'bxx;
    for (int waited = 0; waited < HANDSHAKE_WAIT; waited++) begin
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      response_taken = s_axi_bvalid === 1'b1;
      if (response_taken)
        response = s_axi_bresp;
      axi_step();
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
      if (response_taken) begin
        s_axi_bready = 1'b0;
        return;
      end
    end
    fail($sformatf("write of %h to %h got no response", data, address));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit response_taken;
    axi_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    data = 'x;
    response = 2'bxx;
    for (int waited = 0; waited < HANDSHAKE_WAIT; waited++) begin
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      response_taken = s_axi_rvalid === 1'b1;
      if (response_taken) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      axi_step();
      if (address_taken)
        s_axi_arvalid = 1'b0;
      if (response_taken) begin
        s_axi_rready = 1'b0;
        return;
      end
    end
    fail($sformatf("read of %h got no response", address));
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  // reachability of destination d through link l in the loaded messages
  function automatic logic reaches(int l, int d);
    return ((d + l) % 3) != 0;
  endfunction

  // One message of eight beats. Beats are driven at the falling clk edge,
  // and a beat whose rm_ready is 1 there is taken at the next rising edge.
  task automatic send_message(int l);
    for (int beat = 0; beat < MESSAGE_BEATS; beat++) begin
      @(negedge clk);
      rm_valid = 1'b1;
      rm_link = LINK_W'(l);
      rm_last = beat == MESSAGE_BEATS - 1;
      for (int j = 0; j < ROW_W; j++)
        rm_data[j] = reaches(l, ROW_W * beat + j);
      for (int waited = 0; rm_ready !== 1'b1; waited++) begin
        if (waited > 3 * HANDSHAKE_WAIT) begin
          fail($sformatf("beat %0d of link %0d was not taken", beat, l));
          return;
        end
        @(negedge clk);
      end
    end
    @(negedge clk);
    rm_valid = 1'b0;
    rm_last = 1'b0;
    rm_data = '0;
  endtask

  // rm_ready falls a few cycles after the last beat and rises when the
  // message has been applied
  task automatic wait_application();
    for (int waited = 0; rm_ready === 1'b1 && waited < 16; waited++)
      @(negedge clk);
    if (rm_ready === 1'b1)
      fail("rm_ready stayed high after the last message");
    for (int waited = 0; rm_ready !== 1'b1; waited++) begin
      if (waited > 3 * HANDSHAKE_WAIT) begin
        fail("rm_ready did not rise after the last message");
        return;
      end
      @(negedge clk);
    end
  endtask

  // weights from 1 to 7 over the groups of both destinations of a row
  function automatic logic [ROW_W-1:0] weight_row();
    logic [ROW_W-1:0] row;
    for (int g = 0; g < ROW_W / WEIGHT_W; g++)
      row[WEIGHT_W * g +: WEIGHT_W] = WEIGHT_W'(g % 7 + 1);
    return row;
  endfunction

  task automatic table_command(logic [1:0] table_code, int address, bit write);
    register_write(REG_TAB_CMD, {15'd0, write, 2'd0, table_code, 2'd0, DEST_W'(address)});
  endtask

  // reset, table load, idle window
  logic [31:0]      data;
  logic [LINKS-1:0] link_up;
  logic [LINKS-1:0] expected_up;
  logic [ROW_W-1:0] row;
  logic [ROW_W-1:0] read_back;
  realtime          idle_start;
  int               tries;

  initial begin
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    aresetn <= 1'b1;

    // table initialization
    for (int waited = 0; hdr_ready !== '1; waited++) begin
      if (waited > 1000) begin
        $display("BENCH FAIL hdr_ready did not rise after reset");
        $finish;
      end
      @(posedge clk);
    end
    data = 32'h1;
    for (tries = 0; data[0] !== 1'b0 && tries < 20; tries++) begin
      register_write(REG_STATUS, 32'h1);
      register_read(REG_STATUS, data);
    end
    if (data[0] !== 1'b0)
      fail("STATUS[0] did not clear");

    // reachability of a few links
    expected_up = '0;
    foreach (LOADED[k]) begin
      send_message(LOADED[k]);
      expected_up[LOADED[k]] = 1'b1;
    end
    wait_application();
    repeat (16) @(posedge clk);
    for (int w = 0; w < LINKS / 32; w++)
      register_read(REG_LINK_UP + 12'(4 * w), link_up[32 * w +: 32]);
    if (link_up !== expected_up)
      fail($sformatf("LINK_UP %h, expected %h", link_up, expected_up));
    register_read(REG_MSG_COUNT, data);
    if (data[15:0] !== 16'(LOADED_LINKS))
      fail($sformatf("MSG_COUNT %0d, expected %0d", data[15:0], LOADED_LINKS));

    // one weight row in each pipe, and pipe 0's read back
    row = weight_row();
    for (int p = 0; p < PIPES; p++) begin
      register_write(REG_TAB_TARGET, 32'(p));
      for (int w = 0; w < 4; w++)
        register_write(REG_TAB_DATA + 12'(4 * w), row[32 * w +: 32]);
      table_command(TABLE_WEIGHTS, 2 * p + 10, 1'b1);
    end
    register_write(REG_TAB_TARGET, 32'd0);
    table_command(TABLE_WEIGHTS, 10, 1'b0);
    for (int w = 0; w < 4; w++)
      register_read(REG_TAB_DATA + 12'(4 * w), read_back[32 * w +: 32]);
    if (read_back !== row)
      fail($sformatf("weight row read back %h, expected %h", read_back, row));

    // Every input stays as it is from here on. The addresses and data of
    // the last accesses are left on the buses on purpose.
    repeat (SETTLE_CYCLES) @(posedge clk);
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if (hdr_ready !== '1 || rm_ready !== 1'b1)
        fail("a ready fell while the block was idle");
      if (res_valid !== '0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("an output became valid while the block was idle");
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    $display("FIGURE idle_cycles %0d", IDLE_CYCLES);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule

`timescale 1ns/1ps
// AXI4-Lite slave of flu_top: channel order, held responses, read-back and
// table accesses refused for a target above 4
module flu_axi_tb;
  import flu_pkg::*;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES  = 8;
  localparam int INIT_LIMIT        = 600;
  localparam int AXI_TIMEOUT       = 1500;
  localparam int MAX_GAP           = 4;
  localparam int MAX_HOLD          = 6;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONFIG      = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_KA_PRESCALE = 12'h010;
  localparam logic [11:0] REG_KA_TIMEOUT  = 12'h014;
  localparam logic [11:0] REG_LINK_STATUS = 12'h030;
  localparam logic [11:0] REG_LINK_DRAIN  = 12'h050;
  localparam logic [11:0] REG_TAB_CMD     = 12'h080;
  localparam logic [11:0] REG_TAB_TARGET  = 12'h084;
  localparam logic [11:0] REG_TAB_DATA    = 12'h090;

  localparam logic [31:0] ID_VALUE     = 32'h464C5501;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(QUEUE_DEPTH), 8'(PIPES), 8'(WEIGHT_GROUPS)};

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam int         TARGETS     = 5;

  // design ports
  logic                   clk = 1'b0;
  logic                   aclk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   aresetn = 1'b0;
  logic [PIPES-1:0]       hdr_ready;
  logic [PIPES-1:0]       res_valid;
  logic [RES_W-1:0]       res_data [PIPES];
  logic                   rm_ready;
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
  logic [SCAN_CHAINS-1:0] scan_out;

  flu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .hdr0_valid    (1'b0),
    .hdr0_ready    (hdr_ready[0]),
    .hdr0_data     ('0),
    .hdr1_valid    (1'b0),
    .hdr1_ready    (hdr_ready[1]),
    .hdr1_data     ('0),
    .hdr2_valid    (1'b0),
    .hdr2_ready    (hdr_ready[2]),
    .hdr2_data     ('0),
    .hdr3_valid    (1'b0),
    .hdr3_ready    (hdr_ready[3]),
    .hdr3_data     ('0),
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
  logic [63:0] rng = 64'h3C6E_F372_FE94_F82B;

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
  // Sample points. The bench drives and samples the AXI channels at the
  // falling clk edge that follows each aclk rise, where every output has
  // settled, and drives only with nonblocking assignments. A value driven
  // there is seen by the next aclk edge, and a ready sampled there is the
  // one that edge sees, so the bench knows at each sample which transfers
  // the next edge takes.

  task automatic step();
    @(negedge clk);
    while (aclk !== 1'b1)
      @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Channel monitor. It samples at the falling clk edge between an aclk
  // fall and the next aclk rise, where nothing moves: the inputs hold what
  // the driver set for the next edge and the outputs what the last edge
  // left. It works out which transfers the next edge makes, applies them at
  // the following sample, and checks the slave's side of the rules there,
  // whatever the driver does.

  bit          watch = 0;
  bit          aw_next = 0;
  bit          w_next = 0;
  bit          b_next = 0;
  bit          ar_next = 0;
  bit          r_next = 0;
  logic        b_waiting = 1'b0;
  logic [1:0]  bresp_before = '0;
  logic        r_waiting = 1'b0;
  logic [31:0] rdata_before = '0;
  logic [1:0]  rresp_before = '0;
  int          address_held = 0;
  int          data_held = 0;
  int          read_held = 0;
  int          write_responses = 0;
  int          read_responses = 0;
  int          held_responses = 0;
  int          b_hold_now = 0;
  int          r_hold_now = 0;
  int          longest_b_hold = 0;
  int          longest_r_hold = 0;

  always @(negedge clk) begin
    if (aclk === 1'b0 && watch) begin
      // transfers of the last aclk edge
      if (aw_next && address_held > 0)
        fail("a second write address taken before the response of the first");
      if (w_next && data_held > 0)
        fail("a second write data word taken before the response of the first");
      if (ar_next && read_held > 0)
        fail("a second read address taken before the response of the first");
      address_held += int'(aw_next);
      data_held += int'(w_next);
      read_held += int'(ar_next);
      if (b_next) begin
        write_responses++;
        address_held--;
        data_held--;
        if (address_held < 0 || data_held < 0)
          fail("write response taken for a write without address or data");
      end
      if (r_next) begin
        read_responses++;
        read_held--;
        if (read_held < 0)
          fail("read response taken for no read");
      end

      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI handshake output unknown");

      // one address and one data word held until the write response
      if (s_axi_awready === 1'b1 && address_held > 0)
        fail("s_axi_awready 1 while a write address waits for its response");
      if (s_axi_wready === 1'b1 && data_held > 0)
        fail("s_axi_wready 1 while write data waits for its response");
      if (s_axi_bvalid === 1'b1 && (address_held == 0 || data_held == 0))
        fail($sformatf("s_axi_bvalid 1 with %0d address and %0d data word held", address_held, data_held));
      if (b_waiting) begin
        if (s_axi_bvalid !== 1'b1)
          fail("write response withdrawn while s_axi_bready was low");
        else if (s_axi_bresp !== bresp_before)
          fail($sformatf("s_axi_bresp changed from %0d to %0d while the response waited", bresp_before,
                         s_axi_bresp));
      end

      // one read held until its response
      if (s_axi_arready === 1'b1 && read_held > 0)
        fail("s_axi_arready 1 while a read waits for its response");
      if (s_axi_rvalid === 1'b1 && read_held == 0)
        fail("s_axi_rvalid 1 with no read held");
      if (r_waiting) begin
        if (s_axi_rvalid !== 1'b1)
          fail("read response withdrawn while s_axi_rready was low");
        else if (s_axi_rdata !== rdata_before || s_axi_rresp !== rresp_before)
          fail($sformatf("read response changed from %h/%0d to %h/%0d while it waited", rdata_before, rresp_before,
                         s_axi_rdata, s_axi_rresp));
      end

      // responses that stood with their ready low
      if (b_waiting && s_axi_bvalid === 1'b1) begin
        b_hold_now++;
        held_responses += int'(b_hold_now == 1);
        if (b_hold_now > longest_b_hold)
          longest_b_hold = b_hold_now;
      end else begin
        b_hold_now = 0;
      end
      if (r_waiting && s_axi_rvalid === 1'b1) begin
        r_hold_now++;
        held_responses += int'(r_hold_now == 1);
        if (r_hold_now > longest_r_hold)
          longest_r_hold = r_hold_now;
      end else begin
        r_hold_now = 0;
      end

      // transfers that the next aclk edge makes
      aw_next = s_axi_awvalid && s_axi_awready === 1'b1;
      w_next = s_axi_wvalid && s_axi_wready === 1'b1;
      ar_next = s_axi_arvalid && s_axi_arready === 1'b1;
      b_next = s_axi_bvalid === 1'b1 && s_axi_bready;
      r_next = s_axi_rvalid === 1'b1 && s_axi_rready;
      b_waiting = s_axi_bvalid === 1'b1 && !s_axi_bready;
      bresp_before = s_axi_bresp;
      r_waiting = s_axi_rvalid === 1'b1 && !s_axi_rready;
      rdata_before = s_axi_rdata;
      rresp_before = s_axi_rresp;
    end
  end

  // ------------------------------------------------------------------
  // Master. One call runs a write, a read or both at once. Each channel
  // starts its valid at a given sample and holds it until the transfer. A
  // hold of -1 raises the response ready before the response, and a hold of
  // h >= 0 keeps it low for h samples with the response standing. Idle
  // channels carry random address and data.

  typedef struct {
    bit          write;
    logic [11:0] write_addr;
    logic [31:0] write_data;
    logic [3:0]  write_strb;
    int          address_at;
    int          data_at;
    int          b_hold;
    bit          read;
    logic [11:0] read_addr;
    int          read_at;
    int          r_hold;
  } access_t;

  typedef struct {
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    int          write_taken;
    int          read_taken;
    int          address_taken;
    int          data_taken;
  } outcome_t;

  task automatic run_access(access_t a, output outcome_t o);
    bit address_done;
    bit data_done;
    bit b_seen;
    bit b_done;
    bit ar_done;
    bit r_seen;
    bit r_done;
    bit finished;
    int b_waited;
    int r_waited;
    int s;

    address_done = !a.write;
    data_done = !a.write;
    b_seen = 0;
    b_done = !a.write;
    ar_done = !a.read;
    r_seen = 0;
    r_done = !a.read;
    b_waited = 0;
    r_waited = 0;
    o.bresp = 2'bxx;
    o.rresp = 2'bxx;
    o.rdata = 'x;
    o.write_taken = -1;
    o.read_taken = -1;
    o.address_taken = -1;
    o.data_taken = -1;
    s = 0;

    // Transfers decided at sample s happen at edge s + 1. The loop ends at
    // the sample after the last one, where every valid and ready is lowered.
    forever begin
      finished = address_done && data_done && b_done && ar_done && r_done;

      // write address
      if (!address_done && s >= a.address_at) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr <= a.write_addr;
        if (s_axi_awready === 1'b1) begin
          address_done = 1;
          o.address_taken = s + 1;
        end
      end else begin
        s_axi_awvalid <= 1'b0;
        s_axi_awaddr <= 12'(rnd());
      end

      // write data
      if (!data_done && s >= a.data_at) begin
        s_axi_wvalid <= 1'b1;
        s_axi_wdata <= a.write_data;
        s_axi_wstrb <= a.write_strb;
        if (s_axi_wready === 1'b1) begin
          data_done = 1;
          o.data_taken = s + 1;
        end
      end else begin
        s_axi_wvalid <= 1'b0;
        s_axi_wdata <= rnd();
        s_axi_wstrb <= 4'(rnd());
      end

      // write response
      if (!b_done) begin
        if (s_axi_bvalid === 1'b1 && !b_seen) begin
          b_seen = 1;
          o.bresp = s_axi_bresp;
        end
        if (b_seen && b_waited >= a.b_hold) begin
          s_axi_bready <= 1'b1;
          b_done = 1;
        end else begin
          s_axi_bready <= a.b_hold < 0;
          if (b_seen)
            b_waited++;
        end
      end else begin
        s_axi_bready <= 1'b0;
      end

      // read address
      if (!ar_done && s >= a.read_at) begin
        s_axi_arvalid <= 1'b1;
        s_axi_araddr <= a.read_addr;
        if (s_axi_arready === 1'b1) begin
          ar_done = 1;
          o.read_taken = s + 1;
        end
      end else begin
        s_axi_arvalid <= 1'b0;
        s_axi_araddr <= 12'(rnd());
      end

      // read response
      if (!r_done) begin
        if (s_axi_rvalid === 1'b1 && !r_seen) begin
          r_seen = 1;
          o.rdata = s_axi_rdata;
          o.rresp = s_axi_rresp;
        end
        if (r_seen && r_waited >= a.r_hold) begin
          s_axi_rready <= 1'b1;
          r_done = 1;
        end else begin
          s_axi_rready <= a.r_hold < 0;
          if (r_seen)
            r_waited++;
        end
      end else begin
        s_axi_rready <= 1'b0;
      end

      if (finished)
        break;
      if (s > AXI_TIMEOUT) begin
        fail($sformatf("access %s%h %s%h not finished: address %b data %b response %b, read %b response %b",
                       a.write ? "write " : "", a.write_addr, a.read ? "read " : "", a.read_addr,
                       address_done, data_done, b_done, ar_done, r_done));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_arvalid <= 1'b0;
        s_axi_bready <= 1'b1;
        s_axi_rready <= 1'b1;
        repeat (4) step();
        s_axi_bready <= 1'b0;
        s_axi_rready <= 1'b0;
        break;
      end
      step();
      s++;
    end
    o.write_taken = o.address_taken > o.data_taken ? o.address_taken : o.data_taken;
  endtask

  function automatic access_t no_access();
    access_t a;
    a.write = 0;
    a.write_addr = '0;
    a.write_data = '0;
    a.write_strb = 4'hF;
    a.address_at = 0;
    a.data_at = 0;
    a.b_hold = -1;
    a.read = 0;
    a.read_addr = '0;
    a.read_at = 0;
    a.r_hold = -1;
    return a;
  endfunction

  // order of address and data: together, address first or data first
  int order_count [3] = '{0, 0, 0};

  task automatic random_order(inout access_t a);
    int order;
    int gap;
    order = rnd_below(3);
    gap = 1 + rnd_below(MAX_GAP);
    order_count[order]++;
    a.address_at = order == 2 ? gap : 0;
    a.data_at = order == 1 ? gap : 0;
  endtask

  function automatic int random_hold();
    return rnd_below(4) == 0 ? -1 : rnd_below(MAX_HOLD + 1);
  endfunction

  // plain accesses with random channel timing
  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] expected,
                           string what);
    access_t  a;
    outcome_t o;
    a = no_access();
    a.write = 1;
    a.write_addr = addr;
    a.write_data = data;
    a.write_strb = strb;
    random_order(a);
    a.b_hold = random_hold();
    run_access(a, o);
    if (o.bresp !== expected)
      fail($sformatf("%s: write of %h to %h (strobes %h) answered %0d, expected %0d", what, data, addr, strb,
                     o.bresp, expected));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    access_t  a;
    outcome_t o;
    a = no_access();
    a.read = 1;
    a.read_addr = addr;
    a.read_at = rnd_below(2);
    a.r_hold = random_hold();
    run_access(a, o);
    data = o.rdata;
    resp = o.rresp;
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    logic [1:0]  resp;
    read_reg(addr, data, resp);
    checked_reads++;
    if (resp !== RESP_OKAY || (data & mask) !== (value & mask))
      fail($sformatf("%s: %h reads %h (response %0d), expected %h under %h", what, addr, data, resp, value, mask));
  endtask

  // ------------------------------------------------------------------
  // register model

  logic [31:0] prescale;
  logic [31:0] timeout;
  logic [31:0] drain [4];
  logic [2:0]  target;
  logic [31:0] buffer [TARGETS][4];
  bit          buffer_known [TARGETS][4];
  int          checked_reads = 0;
  int          checked_writes = 0;
  int          ordered_pairs [3] = '{0, 0, 0};

  // Table rows as the bench leaves them. No header, message or master write
  // reaches the block, so every row keeps its value from the initialization
  // after the core reset, except the weight rows that weight_row writes.
  localparam logic [ROW_W-1:0] WEIGHT_ROW_INIT = {(ROW_W / WEIGHT_W){WEIGHT_W'(1)}};

  logic [ROW_W-1:0] weight_rows [PIPES][int];

  // accesses refused for a target above 4: TAB_CMD write and read, TAB_DATA
  // write and read, under targets 5, 6 and 7
  int          refused_seen [4][8 - TARGETS];
  int          refused_rounds = 0;
  int          refused_orders [3] = '{0, 0, 0};
  int          refused_held = 0;

  task automatic model_reset();
    prescale = 32'h3FF;
    timeout = 32'hFFF;
    target = '0;
    for (int w = 0; w < 4; w++)
      drain[w] = '0;
    for (int t = 0; t < TARGETS; t++)
      for (int w = 0; w < 4; w++)
        buffer_known[t][w] = 0;
  endtask

  // the writable registers, with their bits and reset values
  typedef enum int {
    PICK_PRESCALE,
    PICK_TIMEOUT,
    PICK_DRAIN,
    PICK_TARGET,
    PICK_DATA,
    PICK_ID,
    PICK_UNLISTED
  } pick_t;

  function automatic logic [11:0] address_of(pick_t pick, int word);
    case (pick)
      PICK_PRESCALE: return REG_KA_PRESCALE;
      PICK_TIMEOUT:  return REG_KA_TIMEOUT;
      PICK_DRAIN:    return REG_LINK_DRAIN + 12'(4 * word);
      PICK_TARGET:   return REG_TAB_TARGET;
      PICK_DATA:     return REG_TAB_DATA + 12'(4 * word);
      PICK_ID:       return REG_ID;
      default:       return 12'h200 + 12'(4 * rnd_below(384));
    endcase
  endfunction

  // value that a read returns after the model's writes, and the bits it holds
  function automatic logic [31:0] expected_of(logic [11:0] addr, output logic [31:0] mask);
    mask = '1;
    if (addr == REG_KA_PRESCALE) begin
      mask = 32'h0000_FFFF;
      return prescale;
    end
    if (addr == REG_KA_TIMEOUT) begin
      mask = 32'h0000_0FFF;
      return timeout;
    end
    if (addr >= REG_LINK_DRAIN && addr < REG_LINK_DRAIN + 12'h10)
      return drain[(addr - REG_LINK_DRAIN) / 4];
    if (addr == REG_TAB_TARGET) begin
      mask = 32'h0000_0007;
      return 32'(target);
    end
    if (addr >= REG_TAB_DATA && addr < REG_TAB_DATA + 12'h10) begin
      if (target >= TARGETS || !buffer_known[target][(addr - REG_TAB_DATA) / 4])
        mask = '0;
      else
        return buffer[target][(addr - REG_TAB_DATA) / 4];
      return '0;
    end
    if (addr >= REG_LINK_STATUS && addr < REG_LINK_STATUS + 12'h10)
      return '1;
    if (addr == REG_ID)
      return ID_VALUE;
    if (addr == REG_CONFIG)
      return CONFIG_VALUE;
    return '0;
  endfunction

  function automatic logic [1:0] read_response_of(logic [11:0] addr);
    if (addr >= REG_TAB_DATA && addr < REG_TAB_DATA + 12'h10 && target >= TARGETS)
      return RESP_SLVERR;
    if (addr == REG_TAB_CMD && target >= TARGETS)
      return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  // the effect of a write that was performed
  function automatic logic [1:0] model_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    if (strb != 4'hF)
      return RESP_SLVERR;
    if (addr == REG_KA_PRESCALE)
      prescale = {16'd0, data[15:0]};
    else if (addr == REG_KA_TIMEOUT)
      timeout = {20'd0, data[11:0]};
    else if (addr >= REG_LINK_DRAIN && addr < REG_LINK_DRAIN + 12'h10)
      drain[(addr - REG_LINK_DRAIN) / 4] = data;
    else if (addr == REG_TAB_TARGET)
      target = data[2:0];
    else if (addr >= REG_TAB_DATA && addr < REG_TAB_DATA + 12'h10) begin
      if (target >= TARGETS)
        return RESP_SLVERR;
      buffer[target][(addr - REG_TAB_DATA) / 4] = data;
      buffer_known[target][(addr - REG_TAB_DATA) / 4] = 1;
    end
    return RESP_OKAY;
  endfunction

  function automatic pick_t random_pick();
    int k;
    k = rnd_below(20);
    if (k < 3) return PICK_PRESCALE;
    if (k < 5) return PICK_TIMEOUT;
    if (k < 9) return PICK_DRAIN;
    if (k < 12) return PICK_TARGET;
    if (k < 17) return PICK_DATA;
    if (k < 18) return PICK_ID;
    return PICK_UNLISTED;
  endfunction

  function automatic logic [31:0] random_value(pick_t pick);
    logic [31:0] value;
    value = rnd();
    if (pick == PICK_TARGET)
      value[2:0] = rnd_below(6) == 0 ? 3'(5 + rnd_below(3)) : 3'(rnd_below(TARGETS));
    return value;
  endfunction

  // ------------------------------------------------------------------
  // cases

  // A write with its address and data in any order and its response held,
  // beside a read of a register that it does not change, and then its
  // read-back with the read response held. A write with partial strobes is
  // refused and leaves the register as it was.
  task automatic write_then_read(pick_t pick);
    access_t     a;
    outcome_t    o;
    logic [11:0] addr;
    logic [11:0] other;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [1:0]  response;
    logic [31:0] data;
    logic [1:0]  resp;

    addr = address_of(pick, rnd_below(4));
    value = random_value(pick);
    a = no_access();
    a.write = 1;
    a.write_addr = addr;
    a.write_data = value;
    a.write_strb = rnd_below(8) == 0 ? 4'(rnd()) : 4'hF;
    random_order(a);
    a.b_hold = random_hold();

    // A read of a register that this write leaves alone, started in any
    // cycle of the write. KA_PRESCALE and KA_TIMEOUT stay out of it,
    // because their order against a write is free. LINK_STATUS shows the
    // bench's link_status of all ones. The write-only TAB_CMD reads as 0
    // while TAB_TARGET names a partition and gets SLVERR while it is above
    // 4, so it stays out beside a TAB_TARGET write.
    if (rnd_below(2) == 0) begin
      case (rnd_below(5))
        0:       other = REG_ID;
        1:       other = REG_CONFIG;
        2:       other = REG_LINK_STATUS + 12'(4 * rnd_below(4));
        3:       other = addr != REG_TAB_TARGET ? REG_TAB_CMD : REG_ID;
        default: other = REG_TAB_TARGET;
      endcase
      if (other != addr) begin
        a.read = 1;
        a.read_addr = other;
        a.read_at = rnd_below(MAX_GAP + 2);
        a.r_hold = random_hold();
      end
    end

    run_access(a, o);
    response = model_write(addr, value, a.write_strb);
    checked_writes++;
    if (o.bresp !== response)
      fail($sformatf("write of %h to %h (strobes %h, address at %0d, data at %0d) answered %0d, expected %0d",
                     value, addr, a.write_strb, a.address_at, a.data_at, o.bresp, response));
    if (a.read) begin
      expected = expected_of(a.read_addr, mask);
      checked_reads++;
      if (o.rresp !== read_response_of(a.read_addr) || (o.rresp == RESP_OKAY && (o.rdata & mask) !== (expected & mask)))
        fail($sformatf("read of %h beside a write of %h under target %0d: %h (response %0d), expected %h (response %0d)",
                       a.read_addr, addr, target, o.rdata, o.rresp, expected, read_response_of(a.read_addr)));
    end

    // read-back
    expected = expected_of(addr, mask);
    read_reg(addr, data, resp);
    checked_reads++;
    if (resp !== read_response_of(addr) || (resp == RESP_OKAY && (data & mask) !== (expected & mask)))
      fail($sformatf("read-back of %h after a write of %h (strobes %h, address at %0d, data at %0d): %h (response %0d), expected %h (response %0d)",
                     addr, value, a.write_strb, a.address_at, a.data_at, data, resp, expected, read_response_of(addr)));
  endtask

  // A write and a read of one TAB_DATA or LINK_DRAIN word, with the read's
  // address placed before, between, with or after the write's address and
  // data. These go to the core side one at a time in the order they were
  // taken, a write counting from the later of its two transfers and going
  // first when taken at the same edge as the read.
  task automatic ordered_pair();
    access_t     a;
    outcome_t    o;
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] expected;
    int          word;
    bit          read_first;

    word = rnd_below(4);
    if (target < TARGETS && rnd_below(2) == 0) begin
      addr = REG_TAB_DATA + 12'(4 * word);
      if (!buffer_known[target][word]) begin
        value = rnd();
        write_reg(addr, value, 4'hF, RESP_OKAY, "row buffer word before a pair");
        void'(model_write(addr, value, 4'hF));
      end
    end else begin
      addr = REG_LINK_DRAIN + 12'(4 * word);
    end
    old_value = expected_of(addr, mask);
    value = rnd();

    a = no_access();
    a.write = 1;
    a.write_addr = addr;
    a.write_data = value;
    a.write_strb = 4'hF;
    random_order(a);
    a.b_hold = random_hold();
    a.read = 1;
    a.read_addr = addr;
    a.read_at = rnd_below(MAX_GAP + 3);
    a.r_hold = random_hold();
    run_access(a, o);
    void'(model_write(addr, value, 4'hF));
    checked_writes++;
    checked_reads++;

    read_first = o.read_taken < o.write_taken;
    ordered_pairs[o.read_taken < o.write_taken ? 0 : o.read_taken == o.write_taken ? 1 : 2]++;
    expected = read_first ? old_value : value;
    if (o.bresp !== RESP_OKAY)
      fail($sformatf("write of %h to %h beside a read answered %0d", value, addr, o.bresp));
    if (o.rresp !== RESP_OKAY || o.rdata !== expected)
      fail($sformatf("read of %h taken at %0d, write taken at %0d (address %0d, data %0d): %h (response %0d), expected the %s value %h",
                     addr, o.read_taken, o.write_taken, o.address_taken, o.data_taken, o.rdata, o.rresp,
                     read_first ? "old" : "new", expected));
  endtask

  // A weight row written through the row buffer and read back through it,
  // each word and the command with random channel timing. The buffer is
  // overwritten between the two, so only the table can return the row.
  task automatic weight_row();
    logic [ROW_W-1:0]  row;
    logic [DEST_W-1:0] dest;
    logic [31:0]       command;
    int                pipe;

    pipe = rnd_below(PIPES);
    dest = DEST_W'(rnd());
    row = {rnd(), rnd(), rnd(), rnd()};
    write_reg(REG_TAB_TARGET, 32'(pipe), 4'hF, RESP_OKAY, "target of a weight row");
    void'(model_write(REG_TAB_TARGET, 32'(pipe), 4'hF));
    for (int w = 0; w < 4; w++) begin
      write_reg(REG_TAB_DATA + 12'(4 * w), row[32*w +: 32], 4'hF, RESP_OKAY, "weight row word");
      void'(model_write(REG_TAB_DATA + 12'(4 * w), row[32*w +: 32], 4'hF));
    end
    command = '0;
    command[9:0] = dest;
    command[13:12] = TABLE_WEIGHT;
    command[16] = 1'b1;
    write_reg(REG_TAB_CMD, command, 4'hF, RESP_OKAY, "weight row write");
    weight_rows[pipe][int'(dest[DEST_W-1:1])] = row;
    for (int w = 0; w < 4; w++) begin
      write_reg(REG_TAB_DATA + 12'(4 * w), ~row[32*w +: 32], 4'hF, RESP_OKAY, "row buffer overwritten");
      void'(model_write(REG_TAB_DATA + 12'(4 * w), ~row[32*w +: 32], 4'hF));
    end
    command[16] = 1'b0;
    write_reg(REG_TAB_CMD, command, 4'hF, RESP_OKAY, "weight row read");
    for (int w = 0; w < 4; w++) begin
      void'(model_write(REG_TAB_DATA + 12'(4 * w), row[32*w +: 32], 4'hF));
      expect_reg(REG_TAB_DATA + 12'(4 * w), '1, row[32*w +: 32],
                 $sformatf("word %0d of the weight row of dest %0d in pipe %0d", w, dest, pipe));
    end
    checked_writes += 10;
  endtask

  // row that a row read returns, from the bench's tables
  function automatic logic [ROW_W-1:0] expected_row(int t, logic [1:0] table_code, logic [DEST_W-1:0] dest);
    if (t < PIPES && table_code == TABLE_WEIGHT && weight_rows[t].exists(int'(dest[DEST_W-1:1])))
      return weight_rows[t][int'(dest[DEST_W-1:1])];
    if (t < PIPES && table_code == TABLE_WEIGHT)
      return WEIGHT_ROW_INIT;
    return '0;
  endfunction

  // tables 0 to 2 in a pipe, table 0 (the master) in the engine
  function automatic bit holds_table(int t, logic [1:0] table_code);
    return t < PIPES ? table_code <= TABLE_POINTER : table_code == TABLE_REACH;
  endfunction

  // A row read under the current target, checked word by word
  task automatic expect_row(logic [1:0] table_code, logic [DEST_W-1:0] dest, string what);
    logic [31:0]      command;
    logic [ROW_W-1:0] row;

    command = '0;
    command[9:0] = dest;
    command[13:12] = table_code;
    write_reg(REG_TAB_CMD, command, 4'hF, RESP_OKAY, what);
    checked_writes++;
    row = expected_row(target, table_code, dest);
    for (int w = 0; w < 4; w++) begin
      void'(model_write(REG_TAB_DATA + 12'(4 * w), row[32*w +: 32], 4'hF));
      expect_reg(REG_TAB_DATA + 12'(4 * w), '1, row[32*w +: 32], $sformatf("word %0d of %s", w, what));
    end
  endtask

  // One write, one read or both at once under a target above 4, with random
  // channel timing. Each gets SLVERR. The TAB_CMD values written are kept.
  task automatic refused_access(bit write, logic [11:0] write_addr, bit read, logic [11:0] read_addr,
                                ref logic [31:0] commands [$]);
    access_t  a;
    outcome_t o;

    a = no_access();
    if (write) begin
      a.write = 1;
      a.write_addr = write_addr;
      a.write_data = rnd();
      if (write_addr == REG_TAB_CMD) begin
        a.write_data = '0;
        a.write_data[9:0] = DEST_W'(rnd());
        a.write_data[13:12] = 2'(rnd());
        a.write_data[16] = 1'(rnd_below(2));
        commands.push_back(a.write_data);
      end
      random_order(a);
      a.b_hold = random_hold();
    end
    if (read) begin
      a.read = 1;
      a.read_addr = read_addr;
      a.read_at = rnd_below(MAX_GAP + 3);
      a.r_hold = random_hold();
    end
    run_access(a, o);
    if (write)
      refused_orders[a.data_at > 0 ? 1 : a.address_at > 0 ? 2 : 0]++;
    refused_held += int'((write && a.b_hold > 0) || (read && a.r_hold > 0));

    if (write) begin
      checked_writes++;
      refused_seen[write_addr == REG_TAB_CMD ? 0 : 2][target - TARGETS]++;
      if (o.bresp !== RESP_SLVERR)
        fail($sformatf("write of %h to %h under target %0d%s answered %0d, expected SLVERR", a.write_data, write_addr,
                       target, read ? " beside a read" : "", o.bresp));
    end
    if (read) begin
      checked_reads++;
      refused_seen[read_addr == REG_TAB_CMD ? 1 : 3][target - TARGETS]++;
      if (o.rresp !== RESP_SLVERR)
        fail($sformatf("read of %h under target %0d%s answered %0d, expected SLVERR", read_addr, target,
                       write ? " beside a write" : "", o.rresp));
    end
  endtask

  // A write and a read of TAB_CMD and of TAB_DATA under target 5, 6 or 7 in
  // turn, paired at random and run together or one after the other. Then
  // each valid target shows its row buffer as before, and every row that a
  // refused row write named as before in each partition that holds its table.
  task automatic refused_target();
    logic [2:0]  bad;
    logic [11:0] writes [2];
    logic [11:0] reads [2];
    logic [31:0] commands [$];
    logic [31:0] expected;
    logic [31:0] mask;
    bit          swap;
    int          start;
    int          t;

    bad = 3'(TARGETS + refused_rounds % (8 - TARGETS));
    refused_rounds++;
    write_reg(REG_TAB_TARGET, 32'(bad), 4'hF, RESP_OKAY, "target above 4");
    void'(model_write(REG_TAB_TARGET, 32'(bad), 4'hF));
    checked_writes++;

    writes[0] = REG_TAB_CMD;
    writes[1] = REG_TAB_DATA + 12'(4 * rnd_below(4));
    reads[0] = REG_TAB_CMD;
    reads[1] = REG_TAB_DATA + 12'(4 * rnd_below(4));
    swap = 1'(rnd_below(2));
    for (int k = 0; k < 2; k++) begin
      case (rnd_below(3))
        0: refused_access(1, writes[k], 1, reads[k ^ swap], commands);
        1: begin
          refused_access(1, writes[k], 0, '0, commands);
          refused_access(0, '0, 1, reads[k ^ swap], commands);
        end
        default: begin
          refused_access(0, '0, 1, reads[k ^ swap], commands);
          refused_access(1, writes[k], 0, '0, commands);
        end
      endcase
    end

    // read-back under every valid target, from a random one on
    start = rnd_below(TARGETS);
    for (int i = 0; i < TARGETS; i++) begin
      t = (start + i) % TARGETS;
      write_reg(REG_TAB_TARGET, 32'(t), 4'hF, RESP_OKAY, "valid target after refused accesses");
      void'(model_write(REG_TAB_TARGET, 32'(t), 4'hF));
      checked_writes++;
      for (int w = 0; w < 4; w++) begin
        expected = expected_of(REG_TAB_DATA + 12'(4 * w), mask);
        expect_reg(REG_TAB_DATA + 12'(4 * w), mask, expected,
                   $sformatf("row buffer word %0d of target %0d after accesses refused under target %0d", w, t, bad));
      end
      foreach (commands[c])
        if (commands[c][16] && holds_table(t, commands[c][13:12]))
          expect_row(commands[c][13:12], commands[c][9:0],
                     $sformatf("row %0d of table %0d in target %0d after a row write of it refused under target %0d",
                               commands[c][9:0], commands[c][13:12], t, bad));
    end
  endtask

  // ------------------------------------------------------------------
  // bring-up

  task automatic bring_up();
    int          waited;
    logic [31:0] status;
    logic [1:0]  resp;
    model_reset();
    repeat (CORE_RESET_CYCLES + 2) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2 * AXI_RESET_CYCLES) @(posedge clk);
    @(posedge aclk);
    aresetn <= 1'b1;
    repeat (4) step();
    watch = 1;
    waited = 0;
    while (hdr_ready !== 4'hF && waited < INIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (hdr_ready !== 4'hF) begin
      $display("BENCH FAIL the design did not come out of reset");
      $finish;
    end
    step();

    // STATUS[0] clears once the tables are ready
    waited = 0;
    status = 32'h1;
    while (status[0] && waited < 40) begin
      write_reg(REG_STATUS, 32'h1, 4'hF, RESP_OKAY, "STATUS[0] clear");
      read_reg(REG_STATUS, status, resp);
      waited++;
    end
    if (status[0] !== 1'b0)
      fail("STATUS[0] did not clear");
    expect_reg(REG_ID, '1, ID_VALUE, "identification");
    expect_reg(REG_CONFIG, '1, CONFIG_VALUE, "configuration");
    expect_reg(REG_KA_PRESCALE, '1, prescale, "prescaler reset value");
    expect_reg(REG_TAB_TARGET, '1, 32'h0, "table target reset value");
  endtask

  task automatic run_channels();
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 160;
    bring_up();

    // every row buffer word known before the random cases
    for (int t = 0; t < TARGETS; t++) begin
      write_reg(REG_TAB_TARGET, 32'(t), 4'hF, RESP_OKAY, "target");
      void'(model_write(REG_TAB_TARGET, 32'(t), 4'hF));
      for (int w = 0; w < 4; w++)
        write_then_read(PICK_DATA);
    end

    for (int round = 0; round < rounds; round++) begin
      case (rnd_below(10))
        0, 1, 2:  ordered_pair();
        3:        if (round % 4 == 0) weight_row(); else write_then_read(random_pick());
        4:        if (round % 2 == 0) refused_target(); else write_then_read(random_pick());
        default:  write_then_read(random_pick());
      endcase
    end
    for (int w = 0; w < 4; w++)
      expect_reg(REG_LINK_DRAIN + 12'(4 * w), '1, drain[w], "LINK_DRAIN at the end");
    repeat (4) step();

    $display("%0d writes and %0d reads checked: address and data together %0d, address first %0d, data first %0d; read before, with and after the write %0d, %0d, %0d; %0d responses held, the longest %0d (write) and %0d (read) aclk cycles; %0d write and %0d read responses, %0d cycles",
             checked_writes, checked_reads, order_count[0], order_count[1], order_count[2], ordered_pairs[0],
             ordered_pairs[1], ordered_pairs[2], held_responses, longest_b_hold, longest_r_hold, write_responses, read_responses, cyc);
    $display("%0d rounds of accesses under targets 5 to 7, each target: %0d, %0d, %0d TAB_CMD writes, %0d, %0d, %0d TAB_CMD reads, %0d, %0d, %0d TAB_DATA writes, %0d, %0d, %0d TAB_DATA reads; writes with address and data together %0d, address first %0d, data first %0d; %0d accesses with a response held",
             refused_rounds, refused_seen[0][0], refused_seen[0][1], refused_seen[0][2], refused_seen[1][0],
             refused_seen[1][1], refused_seen[1][2], refused_seen[2][0], refused_seen[2][1], refused_seen[2][2],
             refused_seen[3][0], refused_seen[3][1], refused_seen[3][2], refused_orders[0], refused_orders[1],
             refused_orders[2], refused_held);
    if (order_count[1] == 0 || order_count[2] == 0 || ordered_pairs[0] == 0 || ordered_pairs[1] == 0
        || ordered_pairs[2] == 0 || longest_b_hold < MAX_HOLD || longest_r_hold < MAX_HOLD)
      fail("a channel order or a response hold was never reached");
    foreach (refused_seen[k, b])
      if (refused_seen[k][b] == 0)
        fail($sformatf("no %s under target %0d", k == 0 ? "TAB_CMD write" : k == 1 ? "TAB_CMD read" : k == 2 ?
                       "TAB_DATA write" : "TAB_DATA read", TARGETS + b));
    if (refused_orders[0] == 0 || refused_orders[1] == 0 || refused_orders[2] == 0 || refused_held == 0)
      fail("a channel order or a response hold was never reached under a target above 4");
    if (address_held != 0 || data_held != 0 || read_held != 0)
      fail("a transfer is still held at the end");
  endtask

  initial begin
    string test_name;
    int    seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "channels";
    if ($value$plusargs("seed=%d", seed))
      rng = rng ^ {32'(seed), 32'(seed * 7 + 1)};
    case (test_name)
      "channels": run_channels();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule

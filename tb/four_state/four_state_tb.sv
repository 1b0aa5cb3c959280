`timescale 1ns/1ps
// Control outputs of flu_top after reset, in four states from an unknown start
module four_state_tb;
  import flu_pkg::*;

  // reset lengths of the interface document, and the run after each reset
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES  = 8;
  localparam int INIT_RUN          = 600;
  localparam int RESET_RUN         = 400;
  localparam int REPORTED          = 10;
  localparam real PERIOD_NS        = 0.8889;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  // idle inputs
  logic [3:0]           hdr_valid = '0;
  logic [HDR_W-1:0]     hdr_data [4] = '{default: '0};
  logic                 rm_valid = 1'b0;
  logic [LINK_W-1:0]    rm_link = '0;
  logic                 rm_last = 1'b0;
  logic [ROW_W-1:0]     rm_data = '0;
  logic [LINKS-1:0]     link_status = '0;
  logic                 s_axi_awvalid = 1'b0;
  logic [11:0]          s_axi_awaddr = '0;
  logic                 s_axi_wvalid = 1'b0;
  logic [31:0]          s_axi_wdata = '0;
  logic [3:0]           s_axi_wstrb = '0;
  logic                 s_axi_bready = 1'b1;
  logic                 s_axi_arvalid = 1'b0;
  logic [11:0]          s_axi_araddr = '0;
  logic                 s_axi_rready = 1'b1;
  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // outputs
  wire [3:0]            hdr_ready;
  wire [3:0]            res_valid;
  wire [RES_W-1:0]      res_data [4];
  wire                  rm_ready;
  wire                  s_axi_awready;
  wire                  s_axi_wready;
  wire                  s_axi_bvalid;
  wire [1:0]            s_axi_bresp;
  wire                  s_axi_arready;
  wire                  s_axi_rvalid;
  wire [31:0]           s_axi_rdata;
  wire [1:0]            s_axi_rresp;
  wire [SCAN_CHAINS-1:0] scan_out;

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

  // aclk rises with every other clk edge, in the same time step
  int cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      aclk = cycle % 2 == 1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Control outputs, each checked from the cycle after its domain's reset
  // ends. The chains end on flops of both domains, so scan_out waits for both.
  localparam int CONTROL_PORTS = 17;
  localparam int CONTROL_BITS  = 4 + 4 + 1 + SCAN_CHAINS + 5 + 2 + 2;

  int core_from = CORE_RESET_CYCLES + 1;
  int axi_from = 2 * AXI_RESET_CYCLES + 1;
  int unknowns = 0;
  int checked_cycles = 0;
  int ready_cycle = -1;

  int unknown_cycles [string];

  task automatic check(string name, logic [SCAN_CHAINS-1:0] value, int width, bit on);
    string bits;
    if (on && $isunknown(value)) begin
      unknowns++;
      if (!unknown_cycles.exists(name))
        unknown_cycles[name] = 0;
      unknown_cycles[name]++;
      bits = $sformatf("%b", value);
      if (unknowns <= REPORTED)
        $display("cycle %0d: %s is %s", cycle, name, bits.substr(SCAN_CHAINS - width, SCAN_CHAINS - 1));
    end
  endtask

  always @(negedge clk) begin
    bit core_on;
    bit axi_on;
    core_on = cycle >= core_from;
    axi_on = cycle >= axi_from;
    for (int port = 0; port < 4; port++) begin
      check($sformatf("hdr%0d_ready", port), hdr_ready[port], 1, core_on);
      check($sformatf("res%0d_valid", port), res_valid[port], 1, core_on);
    end
    check("rm_ready", rm_ready, 1, core_on);
    check("scan_out", scan_out, SCAN_CHAINS, core_on && axi_on);
    check("s_axi_awready", s_axi_awready, 1, axi_on);
    check("s_axi_wready", s_axi_wready, 1, axi_on);
    check("s_axi_arready", s_axi_arready, 1, axi_on);
    check("s_axi_bvalid", s_axi_bvalid, 1, axi_on);
    check("s_axi_bresp", s_axi_bresp, 2, axi_on);
    check("s_axi_rvalid", s_axi_rvalid, 1, axi_on);
    check("s_axi_rresp", s_axi_rresp, 2, axi_on);
    if (core_on || axi_on)
      checked_cycles++;
    if (core_on && ready_cycle < 0 && hdr_ready === 4'hF)
      ready_cycle = cycle - CORE_RESET_CYCLES;
  end

  // Resets change between clk edges, so a reset held for N cycles is seen
  // low at N rising edges of its clock.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  string view = "rtl";

  initial begin
    void'($value$plusargs("view=%s", view));

    // both resets from the unknown start, each at its minimum length
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(2 * AXI_RESET_CYCLES - CORE_RESET_CYCLES);
    aresetn = 1'b1;
    wait_cycles(INIT_RUN);

    // core reset alone
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(RESET_RUN);

    // AXI reset alone
    aresetn = 1'b0;
    wait_cycles(2 * AXI_RESET_CYCLES);
    aresetn = 1'b1;
    wait_cycles(RESET_RUN);

    // both together, released together
    aresetn = 1'b0;
    wait_cycles(2 * AXI_RESET_CYCLES - CORE_RESET_CYCLES);
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_cycles(RESET_RUN);

    $display("four-state %s: %0d control outputs (%0d bits) checked in %0d cycles, unknown %0d times, headers taken from cycle %0d after the first core reset",
             view, CONTROL_PORTS, CONTROL_BITS, checked_cycles, unknowns, ready_cycle);
    foreach (unknown_cycles[name])
      $display("%s unknown in %0d cycles", name, unknown_cycles[name]);
    if (unknowns > 0)
      $error("a control output of flu_top was unknown after reset");
    $finish;
  end

endmodule

// Test collar of the 128x64 pointer register file. It works as the SRAM
// collar does, on both ports at once, and ignores BIST rows 128 and above
// so that one command stream serves both macro sizes.
module flu_collar_128x64 (
  input  logic        clk,
  input  logic        rst_n,

  // functional ports
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // MBIST command, registered by the partition
  input  logic        bist_en,
  input  logic [1:0]  bist_op,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr,

  input  logic        test_mode,
  input  logic        scan_en
);

  logic        in_range;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic [63:0] macro_rdata;
  logic        check_q;
  logic        expect_q;
  logic [7:0]  check_addr_q;
  logic [63:0] bypass_q;
  logic        check_load;
  logic        clk_check;

  // input muxes
  assign in_range    = !bist_addr[7];
  assign macro_ren   = bist_en ? (bist_op == 2'd2) && in_range : ren;
  assign macro_raddr = bist_en ? bist_addr[6:0] : raddr;
  assign macro_wen   = bist_en ? (bist_op == 2'd1) && in_range : wen;
  assign macro_waddr = bist_en ? bist_addr[6:0] : waddr;
  assign macro_wdata = bist_en ? {64{bist_data}} : wdata;
  assign macro_wmask = bist_en ? {64{1'b1}} : wmask;

  flu_rf_128x64 u_mem (
    .clk   (clk),
    .ren   (macro_ren),
    .raddr (macro_raddr),
    .rdata (macro_rdata),
    .wen   (macro_wen),
    .waddr (macro_waddr),
    .wdata (macro_wdata),
    .wmask (macro_wmask)
  );

  // scan bypass. It is registered, like the macro, because the pointer
  // read-modify-write feeds the read data back into the write data in one
  // cycle, and a direct bypass would close a combinational loop.
  always_ff @(posedge clk) begin
    bypass_q <= macro_wdata;
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

  // Read compare, clocked only while a BIST command or its result is in
  // flight. The command copies are used only behind check_q.
  assign check_load = !rst_n || bist_en || check_q || bist_fail;

  flu_clock_gate u_gate_check (
    .clk         (clk),
    .enable      (check_load),
    .test_enable (scan_en),
    .gated_clk   (clk_check)
  );

  always_ff @(posedge clk_check) begin
    if (!rst_n) begin
      check_q      <= 1'b0;
      expect_q     <= 1'b0;
      check_addr_q <= '0;
      bist_fail    <= 1'b0;
      bist_fail_addr <= '0;
    end else begin
      check_q      <= bist_en && (bist_op == 2'd2) && in_range;
      expect_q     <= bist_data;
      check_addr_q <= bist_addr;
      bist_fail    <= check_q && (macro_rdata != {64{expect_q}});
      bist_fail_addr <= check_addr_q;
    end
  end

endmodule

// Test collar of one 256x128 SRAM. In test (bist_en) the macro takes the
// MBIST command, and one cycle after each BIST read the row is compared with
// the replicated data background. In test_mode the read data is replaced by
// the write data at the macro's input, so scan sees through the macro.
module flu_collar_256x128 (
  input  logic         clk,
  input  logic         rst_n,

  // functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  // MBIST command, registered by the partition
  input  logic         bist_en,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_fail,
  output logic [7:0]   bist_fail_addr,

  input  logic         test_mode
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic         check_q;
  logic         expect_q;
  logic [7:0]   check_addr_q;

  // input muxes
  assign macro_ce    = bist_en ? (bist_op != 2'd0) : ce;
  assign macro_we    = bist_en ? (bist_op == 2'd1) : we;
  assign macro_addr  = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {128{bist_data}} : wdata;

  flu_sram_256x128 u_mem (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // scan bypass
  assign rdata = test_mode ? macro_wdata : macro_rdata;

  // read compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q      <= 1'b0;
      expect_q     <= 1'b0;
      check_addr_q <= '0;
      bist_fail    <= 1'b0;
      bist_fail_addr <= '0;
    end else begin
      check_q      <= bist_en && (bist_op == 2'd2);
      expect_q     <= bist_data;
      check_addr_q <= bist_addr;
      bist_fail    <= check_q && (macro_rdata != {128{expect_q}});
      bist_fail_addr <= check_addr_q;
    end
  end

endmodule

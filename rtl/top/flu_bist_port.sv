// Top-side registers of one partition's MBIST bus, placed beside the partition
module flu_bist_port (
  input  logic       clk,
  input  logic       rst_n,

  // from the controller
  input  logic       ctrl_hold,
  input  logic       ctrl_en,
  input  logic [1:0] ctrl_op,
  input  logic [7:0] ctrl_addr,
  input  logic       ctrl_data,
  input  logic       ctrl_init,
  output logic       ctrl_idle,
  output logic       ctrl_fail,
  output logic [2:0] ctrl_fail_macro,
  output logic [7:0] ctrl_fail_addr,

  // to the partition
  output logic       bist_hold,
  output logic       bist_en,
  output logic [1:0] bist_op,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_init,
  input  logic       bist_idle,
  input  logic       bist_fail,
  input  logic [2:0] bist_fail_macro,
  input  logic [7:0] bist_fail_addr
);

  // command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
      bist_en   <= 1'b0;
      bist_op   <= 2'd0;
      bist_init <= 1'b0;
    end else begin
      bist_hold <= ctrl_hold;
      bist_en   <= ctrl_en;
      bist_op   <= ctrl_op;
      bist_init <= ctrl_init;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= ctrl_addr;
    bist_data <= ctrl_data;
  end

  // report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_idle <= 1'b0;
      ctrl_fail <= 1'b0;
    end else begin
      ctrl_idle <= bist_idle;
      ctrl_fail <= bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    ctrl_fail_macro <= bist_fail_macro;
    ctrl_fail_addr  <= bist_fail_addr;
  end

endmodule

// MBIST port of the engine: command registers to the master collars, drain
// status and the failing bank
module flu_engine_bist
  import flu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // bus from the controller
  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic [1:0]  bist_op,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_init,
  output logic        bist_idle,
  output logic        bist_fail,
  output logic [2:0]  bist_fail_macro,
  output logic [7:0]  bist_fail_addr,

  // registered command
  output logic        hold,
  output logic        en,
  output logic [1:0]  op,
  output logic [7:0]  addr,
  output logic        data,
  output logic        init,

  input  logic        drained,
  input  logic [3:0]  bank_fail,
  input  logic [7:0]  bank_fail_addr [4]
);

  logic [1:0] first_fail;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      en   <= 1'b0;
      op   <= BIST_NOP;
      addr <= '0;
      data <= 1'b0;
      init <= 1'b0;
    end else begin
      hold <= bist_hold;
      en   <= bist_en;
      op   <= bist_op;
      addr <= bist_addr;
      data <= bist_data;
      init <= bist_init;
    end
  end

  // lowest failing bank
  always_comb begin
    first_fail = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (bank_fail[b]) begin
        first_fail = 2'(b);
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_idle       <= 1'b0;
      bist_fail       <= 1'b0;
      bist_fail_macro <= '0;
      bist_fail_addr  <= '0;
    end else begin
      bist_idle       <= hold && drained;
      bist_fail       <= |bank_fail;
      bist_fail_macro <= {1'b0, first_fail};
      bist_fail_addr  <= bank_fail_addr[first_fail];
    end
  end

endmodule

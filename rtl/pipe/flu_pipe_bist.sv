// Collar fail flags to the partition's MBIST result port
module flu_pipe_bist #(
  parameter int MACROS = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [MACROS-1:0] fail,
  input  logic [7:0]       fail_addr [MACROS],
  output logic             bist_fail,
  output logic [2:0]       bist_fail_macro,
  output logic [7:0]       bist_fail_addr
);

  logic [2:0] first_macro;
  logic [7:0] first_addr;

  // lowest failing macro
  always_comb begin
    first_macro = '0;
    first_addr  = '0;
    for (int m = MACROS-1; m >= 0; m--) begin
      if (fail[m]) begin
        first_macro = 3'(m);
        first_addr  = fail_addr[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail       <= 1'b0;
      bist_fail_macro <= '0;
      bist_fail_addr  <= '0;
    end else begin
      bist_fail       <= |fail;
      bist_fail_macro <= first_macro;
      bist_fail_addr  <= first_addr;
    end
  end

endmodule

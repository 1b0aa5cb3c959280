// Data delay line, no reset. Each stage loads only when its enable is set.
module flu_pipe_delay #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [STAGES-1:0] enable,
  input  logic [WIDTH-1:0]  in,
  output logic [WIDTH-1:0]  out
);

  logic [WIDTH-1:0] chain [STAGES+1];

  assign chain[0] = in;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic             clk_stage;
    logic [WIDTH-1:0] stage;

    flu_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (enable[i]),
      .test_enable (scan_en),
      .gated_clk   (clk_stage)
    );

    always_ff @(posedge clk_stage) begin
      stage <= chain[i];
    end

    assign chain[i+1] = stage;
  end

  assign out = chain[STAGES];

endmodule

// Drain mask of the links. A drained link is treated by every pipe as a link
// that is down, while its keepalive and LINK_UP go on unchanged.
module flu_link_drain
  import flu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic [1:0]         word,
  input  logic [31:0]        data,
  input  logic [LINKS-1:0]   link_up,
  output logic [LINKS-1:0]   link_up_lookup,
  output logic [31:0]        read_word
);

  localparam int WORDS = LINKS / 32;

  logic [LINKS-1:0] drain;
  logic             clk_drain;

  // drain mask clock gate
  flu_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_drain)
  );

  always_ff @(posedge clk_drain) begin
    if (!rst_n)
      drain <= '0;
    else
      for (int w = 0; w < WORDS; w++)
        if (write && word == 2'(w))
          drain[32*w +: 32] <= data;
  end

  assign link_up_lookup = link_up & ~drain;
  assign read_word      = drain[32*word +: 32];

endmodule

// Behavioural model of the kit's 256x128 SRAM: one read/write port, a write
// replaces the row, read data is the row before any write in that cycle, and
// the output is unknown after a cycle without chip enable.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  // fault injection for the MBIST bench: one bit of one named instance stuck
  string  checked_suffix = "";
  reg     fault_checked = 1'b0;
  reg     fault_here = 1'b0;
  string  own_name;
  integer name_at;
  integer suffix_at;

  always @(posedge clk) begin
    if (!fault_checked || checked_suffix != flu_fault_pkg::stuck_suffix) begin
      // A flattened netlist names the macro with an escaped identifier, so
      // backslashes and spaces are skipped when the name is compared.
      own_name = $sformatf("%m");
      name_at = own_name.len() - 1;
      suffix_at = flu_fault_pkg::stuck_suffix.len() - 1;
      fault_here = suffix_at >= 0;
      while (fault_here && suffix_at >= 0) begin
        while (name_at >= 0 && (own_name[name_at] == "\\" || own_name[name_at] == " "))
          name_at = name_at - 1;
        if (name_at < 0 || own_name[name_at] != flu_fault_pkg::stuck_suffix[suffix_at])
          fault_here = 1'b0;
        name_at = name_at - 1;
        suffix_at = suffix_at - 1;
      end
      fault_checked = 1'b1;
      checked_suffix = flu_fault_pkg::stuck_suffix;
    end
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      if (fault_here)
        rd_out[flu_fault_pkg::stuck_bit] <= flu_fault_pkg::stuck_value;
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule

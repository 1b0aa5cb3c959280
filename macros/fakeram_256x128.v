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
  integer part_start;
  integer part_end;
  reg     found;
  reg     same;

  always @(posedge clk) begin
    if (!fault_checked || checked_suffix != flu_fault_pkg::stuck_suffix) begin
      // Gate simulation flattens the netlist and renames its instances
      // (an escaped u_u_weight0.u_mem.u_macro, say), so each dot-separated
      // part of the suffix is looked for in turn in the name, not at its end.
      own_name = $sformatf("%m");
      fault_here = flu_fault_pkg::stuck_suffix.len() > 0;
      part_start = 0;
      name_at = 0;
      while (fault_here && part_start < flu_fault_pkg::stuck_suffix.len()) begin
        part_end = part_start;
        while (part_end < flu_fault_pkg::stuck_suffix.len() && flu_fault_pkg::stuck_suffix[part_end] != ".")
          part_end = part_end + 1;
        found = 1'b0;
        for (int i = name_at; !found && i + part_end - part_start <= own_name.len(); i++) begin
          same = 1'b1;
          for (int j = 0; same && j < part_end - part_start; j++)
            if (own_name[i + j] != flu_fault_pkg::stuck_suffix[part_start + j])
              same = 1'b0;
          if (same) begin
            found = 1'b1;
            name_at = i + part_end - part_start;
          end
        end
        fault_here = found;
        part_start = part_end + 1;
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

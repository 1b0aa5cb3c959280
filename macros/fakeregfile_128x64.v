// Behavioural model of the kit's 128x64 register file: separate read and
// write ports, bit-masked write, and a read of the row being written returns
// the old row.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [63:0] mem [0:127];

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

  always @(posedge rclk) begin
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
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (fault_here)
        rdata_out[flu_fault_pkg::stuck_bit % 64] <= flu_fault_pkg::stuck_value;
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule

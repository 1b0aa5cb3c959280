// Fault injection settings read by the macro models
package flu_fault_pkg;
  string stuck_suffix = "";
  int    stuck_bit    = 0;
  bit    stuck_value  = 1'b0;
endpackage

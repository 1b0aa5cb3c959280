// Register word addresses (byte offset / 4) of the AXI4-Lite register block
package flu_reg_pkg;

  localparam int REG_ADDR_W = 10;

  localparam logic [REG_ADDR_W-1:0] REG_ID           = 10'h000;
  localparam logic [REG_ADDR_W-1:0] REG_CONFIG       = 10'h001;
  localparam logic [REG_ADDR_W-1:0] REG_STATUS       = 10'h002;
  localparam logic [REG_ADDR_W-1:0] REG_KA_PRESCALE  = 10'h004;
  localparam logic [REG_ADDR_W-1:0] REG_KA_TIMEOUT   = 10'h005;
  localparam logic [REG_ADDR_W-1:0] REG_LINK_UP0     = 10'h008;
  localparam logic [REG_ADDR_W-1:0] REG_LINK_STATUS0 = 10'h00C;
  localparam logic [REG_ADDR_W-1:0] REG_MSG_COUNT    = 10'h010;
  localparam logic [REG_ADDR_W-1:0] REG_MSG_ERRORS   = 10'h011;
  localparam logic [REG_ADDR_W-1:0] REG_LINK_DRAIN0  = 10'h014;
  localparam logic [REG_ADDR_W-1:0] REG_TAB_CMD      = 10'h020;
  localparam logic [REG_ADDR_W-1:0] REG_TAB_TARGET   = 10'h021;
  localparam logic [REG_ADDR_W-1:0] REG_TAB_DATA0    = 10'h024;
  localparam logic [REG_ADDR_W-1:0] REG_MBIST_CTRL   = 10'h030;
  localparam logic [REG_ADDR_W-1:0] REG_MBIST_STATUS = 10'h031;
  localparam logic [REG_ADDR_W-1:0] REG_MBIST_CYCLES = 10'h032;

  localparam logic [31:0] ID_VALUE = 32'h464C5501;

  // TAB_TARGET values
  localparam int TARGETS       = 5;
  localparam int TARGET_ENGINE = 4;

endpackage

diff -ruN a/rtl/top/flu_axi_regs.sv b/rtl/top/flu_axi_regs.sv
--- a/rtl/top/flu_axi_regs.sv
+++ b/rtl/top/flu_axi_regs.sv
@@ -97,6 +97,7 @@
   logic                  read_pending;
   logic                  read_core_reg;
   logic                  read_table;
+  logic                  read_drain;
   logic                  read_err;
   logic                  read_core;
   logic                  read_now;
@@ -167,7 +168,11 @@
       REG_TAB_DATA0,
       REG_TAB_DATA0 + 10'd1,
       REG_TAB_DATA0 + 10'd2,
-      REG_TAB_DATA0 + 10'd3: write_core_reg = 1'b1;
+      REG_TAB_DATA0 + 10'd3,
+      REG_LINK_DRAIN0,
+      REG_LINK_DRAIN0 + 10'd1,
+      REG_LINK_DRAIN0 + 10'd2,
+      REG_LINK_DRAIN0 + 10'd3: write_core_reg = 1'b1;
       default:               write_core_reg = 1'b0;
     endcase
   end
@@ -183,6 +188,7 @@
   always_comb begin
     read_core_reg = 1'b0;
     read_table    = 1'b0;
+    read_drain    = 1'b0;
     read_value    = '0;
     case (ar_addr)
       REG_ID:               read_value = ID_VALUE;
@@ -206,6 +212,13 @@
       REG_LINK_STATUS0 + 10'd3: read_value = link_status[127:96];
       REG_MSG_COUNT:        read_value = {16'd0, msg_count};
       REG_MSG_ERRORS:       read_value = {16'd0, msg_errors};
+      REG_LINK_DRAIN0,
+      REG_LINK_DRAIN0 + 10'd1,
+      REG_LINK_DRAIN0 + 10'd2,
+      REG_LINK_DRAIN0 + 10'd3: begin
+        read_core_reg = 1'b1;
+        read_drain    = 1'b1;
+      end
       REG_TAB_CMD:          read_table = 1'b1;
       REG_TAB_TARGET:       read_value = {29'd0, target};
       REG_TAB_DATA0,
@@ -228,7 +241,7 @@
 
   assign read_pending = ar_full && !r_valid && !(req && !req_write);
   assign read_err     = ((read_core_reg || read_table) && core_down) || (read_table && reset_seen);
-  assign read_core    = read_table && !read_err && ar_addr != REG_TAB_CMD;
+  assign read_core    = (read_table && !read_err && ar_addr != REG_TAB_CMD) || (read_drain && !read_err);
   assign read_now     = read_pending && !read_core;
 
   // Handshake with the core side: req rises, with the request held beside it,
diff -ruN a/rtl/top/flu_core_access.sv b/rtl/top/flu_core_access.sv
--- a/rtl/top/flu_core_access.sv
+++ b/rtl/top/flu_core_access.sv
@@ -27,6 +27,12 @@
   output logic [PRESCALE_W-1:0]      cfg_prescale,
   output logic [AGE_W-1:0]           cfg_timeout,
 
+  // link drain mask
+  output logic                       drain_write,
+  output logic [1:0]                 drain_word,
+  output logic [31:0]                drain_data,
+  input  logic [31:0]                drain_rdata,
+
   // MBIST
   output logic                       mbist_start,
   input  logic                       mbist_running,
@@ -54,6 +60,7 @@
 
   state_t                  state;
   logic [1:0]              flush_cycles;
+  logic [1:0]              hold_cycles;
   logic                    op_write;
   logic [REG_ADDR_W-1:0]   op_addr;
   logic [31:0]             op_data;
@@ -64,6 +71,7 @@
   logic                    is_mbist;
   logic                    is_row;
   logic                    is_data;
+  logic                    is_drain;
   logic                    to_engine;
   logic                    bad_target;
   logic                    bad_table;
@@ -82,6 +90,7 @@
   assign is_mbist    = op_write && op_addr == REG_MBIST_CTRL;
   assign is_row      = op_write && op_addr == REG_TAB_CMD;
   assign is_data     = op_addr[REG_ADDR_W-1:2] == REG_TAB_DATA0[REG_ADDR_W-1:2];
+  assign is_drain    = op_addr[REG_ADDR_W-1:2] == REG_LINK_DRAIN0[REG_ADDR_W-1:2];
   assign to_engine   = op_target == 3'(TARGET_ENGINE);
   assign bad_target  = op_target > 3'(TARGET_ENGINE);
 
@@ -104,6 +113,7 @@
     if (!rst_n) begin
       state        <= FLUSH;
       flush_cycles <= '0;
+      hold_cycles  <= '0;
       resp_err     <= 1'b0;
       mbist_start  <= 1'b0;
       tab_valid    <= '0;
@@ -130,7 +140,8 @@
         end
 
         EXEC: begin
-          resp_err <= 1'b0;
+          resp_err    <= 1'b0;
+          hold_cycles <= '0;
           if (is_prescale || is_timeout) begin
             state <= DONE;
           end else if (is_mbist) begin
@@ -156,9 +167,16 @@
           end
         end
 
+        // A drain write is held for two cycles after the request falls, so
+        // that a header taken before the write response cannot see the new
+        // mask even after waiting two cycles in its station.
         DONE: begin
-          if (!req)
-            state <= IDLE;
+          if (!req) begin
+            if (is_drain && op_write && hold_cycles != 2'd2)
+              hold_cycles <= hold_cycles + 2'd1;
+            else
+              state <= IDLE;
+          end
         end
 
         default: begin
@@ -193,6 +211,11 @@
     end
   end
 
+  // link drain
+  assign drain_write = state == DONE && !req && is_drain && op_write && hold_cycles == 2'd2;
+  assign drain_word  = op_addr[1:0];
+  assign drain_data  = op_data;
+
   // table request fields
   always_ff @(posedge clk) begin
     if (state == EXEC) begin
@@ -227,7 +250,7 @@
     if (state == WAIT_TABLE && done_q)
       resp_data <= rdata_q;
     else if (state == EXEC)
-      resp_data <= '0;
+      resp_data <= is_drain ? drain_rdata : '0;
   end
 
 endmodule
diff -ruN a/rtl/top/flu_link_drain.sv b/rtl/top/flu_link_drain.sv
--- a/rtl/top/flu_link_drain.sv
+++ b/rtl/top/flu_link_drain.sv
@@ -0,0 +1,32 @@
+// Drain mask of the links. A drained link is treated by every pipe as a link
+// that is down, while its keepalive and LINK_UP go on unchanged.
+module flu_link_drain
+  import flu_pkg::*;
+(
+  input  logic               clk,
+  input  logic               rst_n,
+  input  logic               write,
+  input  logic [1:0]         word,
+  input  logic [31:0]        data,
+  input  logic [LINKS-1:0]   link_up,
+  output logic [LINKS-1:0]   link_up_lookup,
+  output logic [31:0]        read_word
+);
+
+  localparam int WORDS = LINKS / 32;
+
+  logic [LINKS-1:0] drain;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      drain <= '0;
+    else
+      for (int w = 0; w < WORDS; w++)
+        if (write && word == 2'(w))
+          drain[32*w +: 32] <= data;
+  end
+
+  assign link_up_lookup = link_up & ~drain;
+  assign read_word      = drain[32*word +: 32];
+
+endmodule
diff -ruN a/rtl/top/flu_reg_pkg.sv b/rtl/top/flu_reg_pkg.sv
--- a/rtl/top/flu_reg_pkg.sv
+++ b/rtl/top/flu_reg_pkg.sv
@@ -12,6 +12,7 @@
   localparam logic [REG_ADDR_W-1:0] REG_LINK_STATUS0 = 10'h00C;
   localparam logic [REG_ADDR_W-1:0] REG_MSG_COUNT    = 10'h010;
   localparam logic [REG_ADDR_W-1:0] REG_MSG_ERRORS   = 10'h011;
+  localparam logic [REG_ADDR_W-1:0] REG_LINK_DRAIN0  = 10'h014;
   localparam logic [REG_ADDR_W-1:0] REG_TAB_CMD      = 10'h020;
   localparam logic [REG_ADDR_W-1:0] REG_TAB_TARGET   = 10'h021;
   localparam logic [REG_ADDR_W-1:0] REG_TAB_DATA0    = 10'h024;
diff -ruN a/rtl/top/flu_top.sv b/rtl/top/flu_top.sv
--- a/rtl/top/flu_top.sv
+++ b/rtl/top/flu_top.sv
@@ -102,6 +102,11 @@
   logic [DEST_W-1:0]                 bc_dest;
   logic [ROW_W-1:0]                  bc_row;
   logic [LINKS-1:0]                  link_up;
+  logic [LINKS-1:0]                  link_up_lookup;
+  logic                              drain_write;
+  logic [1:0]                        drain_word;
+  logic [31:0]                       drain_data;
+  logic [31:0]                       drain_rdata;
   logic [LINKS-1:0]                  link_status_sync;
   logic [15:0]                       msg_count;
   logic [15:0]                       msg_errors;
@@ -307,7 +312,7 @@
     .bc_dest         (bc_dest),
     .bc_row          (bc_row),
     .bc_credit       (bc_credit[0]),
-    .link_up         (link_up),
+    .link_up         (link_up_lookup),
     .tab_valid       (tab_valid[0]),
     .tab_cmd         (tab_cmd),
     .tab_table       (tab_table),
@@ -345,7 +350,7 @@
     .bc_dest         (bc_dest),
     .bc_row          (bc_row),
     .bc_credit       (bc_credit[1]),
-    .link_up         (link_up),
+    .link_up         (link_up_lookup),
     .tab_valid       (tab_valid[1]),
     .tab_cmd         (tab_cmd),
     .tab_table       (tab_table),
@@ -426,7 +431,7 @@
     .bc_dest         (bc_dest),
     .bc_row          (bc_row),
     .bc_credit       (bc_credit[2]),
-    .link_up         (link_up),
+    .link_up         (link_up_lookup),
     .tab_valid       (tab_valid[2]),
     .tab_cmd         (tab_cmd),
     .tab_table       (tab_table),
@@ -464,7 +469,7 @@
     .bc_dest         (bc_dest),
     .bc_row          (bc_row),
     .bc_credit       (bc_credit[3]),
-    .link_up         (link_up),
+    .link_up         (link_up_lookup),
     .tab_valid       (tab_valid[3]),
     .tab_cmd         (tab_cmd),
     .tab_table       (tab_table),
@@ -705,6 +710,10 @@
     .resp_data     (resp_data),
     .cfg_prescale  (cfg_prescale),
     .cfg_timeout   (cfg_timeout),
+    .drain_write   (drain_write),
+    .drain_word    (drain_word),
+    .drain_data    (drain_data),
+    .drain_rdata   (drain_rdata),
     .mbist_start   (mbist_start),
     .mbist_running (mbist_running),
     .tables_ready  (tables_ready),
@@ -719,6 +728,18 @@
     .tab_rdata     (tab_rdata)
   );
 
+  // link drain mask on the engine's link-up bus to the pipes
+  flu_link_drain u_link_drain (
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .write          (drain_write),
+    .word           (drain_word),
+    .data           (drain_data),
+    .link_up        (link_up),
+    .link_up_lookup (link_up_lookup),
+    .read_word      (drain_rdata)
+  );
+
   // top-level chains are stitched after synthesis
   assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;
 

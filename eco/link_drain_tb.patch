diff -ruN a/tb/flu_tb.sv b/tb/flu_tb.sv
--- a/tb/flu_tb.sv
+++ b/tb/flu_tb.sv
@@ -23,6 +23,9 @@
   localparam int APPLY_WORST        = 8776;
   localparam int KA_PRESCALE_RESET  = 32'h3FF;
   localparam int KA_TIMEOUT_RESET   = 32'hFFF;
+  localparam int DRAIN_EFFECT       = 2;
+  localparam int DRAIN_LOAD_EDGES   = 3;
+  localparam int CORE_REGS_OKAY     = 8;
 
   // lowest safe timeout in ticks of 64 cycles: (T - 1) x 64 > 128 x 1,608
   localparam int SAFE_TIMEOUT       = 3218;
@@ -42,6 +45,7 @@
   localparam logic [11:0] REG_LINK_STATUS  = 12'h030;
   localparam logic [11:0] REG_MSG_COUNT    = 12'h040;
   localparam logic [11:0] REG_MSG_ERRORS   = 12'h044;
+  localparam logic [11:0] REG_LINK_DRAIN   = 12'h050;
   localparam logic [11:0] REG_TAB_CMD      = 12'h080;
   localparam logic [11:0] REG_TAB_TARGET   = 12'h084;
   localparam logic [11:0] REG_TAB_DATA     = 12'h090;
@@ -284,6 +288,60 @@
   int checked = 0;
   int status_count [4] = '{0, 0, 0, 0};
 
+  // Drain mask seen by the lookups. A header taken before a change's first
+  // open edge meets the old mask, one taken after its last open edge the new
+  // one, and one in between either.
+  typedef struct packed {
+    int               first_open;
+    int               last_open;
+    logic [LINKS-1:0] old_mask;
+    logic [LINKS-1:0] new_mask;
+  } drain_change_t;
+
+  logic [LINKS-1:0] drain_base = '0;
+  logic [LINKS-1:0] drain_now = '0;
+  drain_change_t    drain_changes [$];
+
+  function automatic void drain_mask_at(int tc, output logic [LINKS-1:0] drained,
+                                        output logic [LINKS-1:0] undecided);
+    drained = drain_base;
+    undecided = '0;
+    foreach (drain_changes[k]) begin
+      if (tc > drain_changes[k].last_open) begin
+        drained = drain_changes[k].new_mask;
+      end else begin
+        if (tc >= drain_changes[k].first_open)
+          undecided = drain_changes[k].old_mask ^ drain_changes[k].new_mask;
+        return;
+      end
+    end
+  endfunction
+
+  // changes that no header in flight can still meet are folded into the base
+  function automatic void drain_record(int first_open, int last_open, logic [LINKS-1:0] new_mask);
+    drain_changes.push_back('{first_open: first_open, last_open: last_open, old_mask: drain_now,
+                              new_mask: new_mask});
+    drain_now = new_mask;
+    while (drain_changes.size() > 1 && drain_changes[0].last_open < cyc - 256) begin
+      drain_base = drain_changes[0].new_mask;
+      void'(drain_changes.pop_front());
+    end
+  endfunction
+
+  // a change whose outcome is settled later, by a read back
+  function automatic void drain_unsettled(int first_open, logic [LINKS-1:0] new_mask);
+    drain_record(first_open, NEVER, new_mask);
+  endfunction
+
+  function automatic void drain_settled(int last_open, logic [LINKS-1:0] new_mask);
+    drain_change_t change;
+    change = drain_changes.pop_back();
+    change.last_open = last_open;
+    change.new_mask = new_mask;
+    drain_changes.push_back(change);
+    drain_now = new_mask;
+  endfunction
+
   task automatic tables_init();
     for (int d = 0; d < DESTS; d++) begin
       m_reach[d] = '0;
@@ -318,8 +376,12 @@
     app_waiting = 0;
   endtask
 
+  // a core reset clears the drain mask, an MBIST run leaves it
   task automatic model_init();
     tables_init();
+    drain_base = '0;
+    drain_now = '0;
+    drain_changes.delete();
     exp_msg_count = 0;
     exp_msg_errors = 0;
     reasm_count = 0;
@@ -516,6 +578,8 @@
     bit               may_settle [LINKS];
     int               n_states;
     logic [RES_W-1:0] first_expected;
+    logic [LINKS-1:0] drained;
+    logic [LINKS-1:0] drain_open;
 
     checked++;
     status_count[got[RES_STATUS_LSB +: 2]]++;
@@ -530,6 +594,15 @@
       return;
     end
 
+    // a drained link is never chosen
+    drain_mask_at(tc, drained, drain_open);
+    if (got[RES_STATUS_LSB +: 2] == STATUS_OK && drained[got[RES_LINK_LSB +: LINK_W]]
+        && !drain_open[got[RES_LINK_LSB +: LINK_W]]) begin
+      fail($sformatf("pipe %0d result %h chose drained link %0d for %s taken at %0d", p, got,
+                     got[RES_LINK_LSB +: LINK_W], describe(h), tc));
+      return;
+    end
+
     // eligible links: known ones, and those that may be either way
     known = '0;
     unknown = '0;
@@ -539,16 +612,18 @@
       bit reach_open;
       bit link_may;
       bit reach_may;
+      if (drained[i] && !drain_open[i])
+        continue;
       link_open = l_until[i] >= tc;
       reach_open = (r_until[d] >= tc) && r_mask[d][i] && !r_seen[p][d][i] && !(link_open && l_rise[i]);
       link_may = link_open || lv[i];
       reach_may = reach_open || m_reach[d][i];
-      if (!link_open && !reach_open)
+      if (!link_open && !reach_open && !drain_open[i])
         known[i] = lv[i] && m_reach[d][i];
       else if (link_may && reach_may) begin
         unknown[i] = 1'b1;
         unknown_index[n_unknown] = i;
-        may_settle[n_unknown] = !link_open && lv[i] && !r_multi[d][i];
+        may_settle[n_unknown] = !link_open && lv[i] && !r_multi[d][i] && !drain_open[i];
         old_seen[n_unknown] = 0;
         n_unknown++;
       end
@@ -674,6 +749,17 @@
   int              vector_checked = 0;
 
   taken_t          expected_q [PIPES][$];
+
+  // results of one destination, kept for the drain runs
+  typedef struct packed {
+    int               pipe;
+    int               tc;
+    int               wait_cycles;
+    logic [RES_W-1:0] result;
+  } watched_t;
+
+  int              watch_dest = -1;
+  watched_t        watched [$];
   slot_t           directed_q [PIPES][$];
   bit              gen_on [PIPES];
   int              gen_percent [PIPES];
@@ -871,6 +957,9 @@
             fail($sformatf("pipe %0d result %h has unknown bits", p, res_data[p]));
           else
             check_result(p, entry.h, entry.tc, res_data[p]);
+          if (int'(entry.h[HDR_DEST_LSB +: DEST_W]) == watch_dest)
+            watched.push_back('{pipe: p, tc: entry.tc, wait_cycles: latency - LATENCY_DIRECT,
+                                result: res_data[p]});
           if (entry.vector) begin
             vector_checked++;
             if (res_data[p] !== entry.vector_result)
@@ -1142,12 +1231,18 @@
 
   task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                           output bit done);
+    @(posedge aclk);
+    axi_read_here(addr, data, resp, done);
+  endtask
+
+  // starts at the aclk edge where it is called
+  task automatic axi_read_here(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
+                               output bit done);
     bit address_sent;
     int waited;
     done = 0;
     resp = NO_RESPONSE;
     data = '0;
-    @(posedge aclk);
     if (axi_in_reset)
       return;
     s_axi_arvalid <= 1'b1;
@@ -1181,6 +1276,37 @@
     end
   endtask
 
+  // edges of the last handshakes and of the last rise of each response
+  int   aw_taken_at = 0;
+  int   w_taken_at = 0;
+  int   ar_taken_at = 0;
+  int   b_rose_at = 0;
+  int   r_rose_at = 0;
+  logic b_before = 1'b0;
+  logic r_before = 1'b0;
+
+  // The AXI tasks drive from the initial block, which Verilator runs without
+  // a defined order against the slave at an aclk edge. Both are therefore
+  // sampled at the clk edge between two aclk edges, where the bench's drive
+  // and the slave's outputs have settled: a handshake seen there is taken at
+  // the next aclk edge, and a response seen there first rose at the last one.
+  always @(posedge clk) begin
+    if (aclk === 1'b0) begin
+      if (s_axi_awvalid && s_axi_awready === 1'b1)
+        aw_taken_at = cyc + 1;
+      if (s_axi_wvalid && s_axi_wready === 1'b1)
+        w_taken_at = cyc + 1;
+      if (s_axi_arvalid && s_axi_arready === 1'b1)
+        ar_taken_at = cyc + 1;
+      if (s_axi_bvalid === 1'b1 && b_before !== 1'b1)
+        b_rose_at = cyc - 1;
+      if (s_axi_rvalid === 1'b1 && r_before !== 1'b1)
+        r_rose_at = cyc - 1;
+      b_before = s_axi_bvalid;
+      r_before = s_axi_rvalid;
+    end
+  end
+
   task automatic reg_write(logic [11:0] addr, logic [31:0] data);
     logic [1:0] resp;
     bit         done;
@@ -2794,6 +2920,882 @@
     drain();
   endtask
 
+  // ------------------------------------------------------------------
+  // link drain
+
+  function automatic logic [LINKS-1:0] one_link(int link);
+    logic [LINKS-1:0] mask;
+    mask = '0;
+    mask[link] = 1'b1;
+    return mask;
+  endfunction
+
+  // a write whose response rose at b_rose_at, in the model
+  task automatic drain_written(int word, logic [31:0] value, int start);
+    logic [LINKS-1:0] mask;
+    if (b_rose_at < start) begin
+      fail($sformatf("LINK_DRAIN%0d write answered with no rise of s_axi_bvalid", word));
+      return;
+    end
+    mask = drain_now;
+    mask[32*word +: 32] = value;
+    drain_record(b_rose_at, b_rose_at + DRAIN_EFFECT - 1, mask);
+  endtask
+
+  task automatic drain_write(int word, logic [31:0] value);
+    logic [1:0] resp;
+    bit         done;
+    int         start;
+    start = cyc;
+    axi_write(REG_LINK_DRAIN + 12'(4*word), value, 4'hF, resp, done);
+    if (done && resp === RESP_OKAY)
+      drain_written(word, value, start);
+    else if (done)
+      fail($sformatf("LINK_DRAIN%0d write of %h answered %0d", word, value, resp));
+  endtask
+
+  // A LINK_DRAIN write whose response is taken hold aclk cycles late. Its
+  // channels are driven and sampled at the clk edge between two aclk edges,
+  // as by the edge monitor above, because a drive at an aclk edge can reach
+  // the slave at that same edge in the netlist. The change goes into the
+  // model at once, since headers taken from the response edge on may meet
+  // the new mask while s_axi_bready is still low.
+  task automatic drain_write_late(int word, logic [31:0] value, int hold, output int response);
+    logic [11:0]      addr;
+    logic [1:0]       resp;
+    logic [LINKS-1:0] mask;
+    bit               address_sent;
+    bit               data_sent;
+    bit               address_now;
+    bit               data_now;
+    int               waited;
+    addr = REG_LINK_DRAIN + 12'(4*word);
+    response = -1;
+    @(posedge aclk);
+    @(posedge clk);
+    if (axi_in_reset)
+      return;
+
+    // A response of an earlier access can still stand where that access
+    // dropped s_axi_bready at an aclk edge. It is taken first, so that the
+    // next rise of s_axi_bvalid is that of this write.
+    waited = 0;
+    while (s_axi_bvalid === 1'b1) begin
+      s_axi_bready <= 1'b1;
+      @(posedge aclk);
+      @(posedge clk);
+      waited++;
+      if (waited > AXI_TIMEOUT) begin
+        fail($sformatf("response standing before LINK_DRAIN%0d write not taken", word));
+        axi_idle();
+        return;
+      end
+    end
+    s_axi_bready <= 1'b0;
+
+    // address and data, each taken at the aclk edge after a sample with ready high
+    s_axi_awvalid <= 1'b1;
+    s_axi_awaddr <= addr;
+    s_axi_wvalid <= 1'b1;
+    s_axi_wdata <= value;
+    s_axi_wstrb <= 4'hF;
+    address_sent = 0;
+    data_sent = 0;
+    waited = 0;
+    while (!(address_sent && data_sent)) begin
+      if (s_axi_bvalid === 1'b1) begin
+        fail($sformatf("LINK_DRAIN%0d write answered before it was taken", word));
+        axi_idle();
+        return;
+      end
+      address_now = !address_sent && s_axi_awready === 1'b1;
+      data_now = !data_sent && s_axi_wready === 1'b1;
+      @(posedge aclk);
+      @(posedge clk);
+      waited++;
+      if (address_now) begin
+        address_sent = 1;
+        s_axi_awvalid <= 1'b0;
+      end
+      if (data_now) begin
+        data_sent = 1;
+        s_axi_wvalid <= 1'b0;
+      end
+      if (waited > AXI_TIMEOUT) begin
+        fail($sformatf("LINK_DRAIN%0d write of %h not taken", word, value));
+        axi_idle();
+        return;
+      end
+    end
+
+    // response edge of this write
+    waited = 0;
+    while (s_axi_bvalid !== 1'b1) begin
+      @(posedge aclk);
+      @(posedge clk);
+      waited++;
+      if (waited > AXI_TIMEOUT) begin
+        fail($sformatf("LINK_DRAIN%0d write of %h got no response", word, value));
+        axi_idle();
+        return;
+      end
+    end
+    response = cyc - 1;
+    resp = s_axi_bresp;
+    if (resp !== RESP_OKAY)
+      fail($sformatf("LINK_DRAIN%0d write of %h answered %0d", word, value, resp));
+
+    // The model accepts either mask for the link until one cycle past the
+    // handshake. The caller checks every header there against the exact
+    // rule, so a design that loads the mask from the handshake is reported
+    // there with its hold.
+    mask = drain_now;
+    mask[32*word +: 32] = value;
+    if (resp === RESP_OKAY)
+      drain_record(response, response + 2 * hold + 2 + DRAIN_EFFECT - 1, mask);
+
+    // s_axi_bready low for hold aclk edges, the response standing meanwhile
+    for (int c = 1; c <= hold; c++) begin
+      @(posedge aclk);
+      @(posedge clk);
+      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== resp)
+        fail($sformatf("LINK_DRAIN%0d write response %0s in aclk cycle %0d of %0d with s_axi_bready low",
+                       word, s_axi_bvalid !== 1'b1 ? "dropped" : "changed", c, hold));
+    end
+
+    // handshake at the next aclk edge, and the response gone after it
+    s_axi_bready <= 1'b1;
+    @(posedge aclk);
+    @(posedge clk);
+    s_axi_bready <= 1'b0;
+    if (s_axi_bvalid !== 1'b0)
+      fail($sformatf("LINK_DRAIN%0d write response still valid after its handshake", word));
+    if (b_rose_at != response)
+      fail($sformatf("LINK_DRAIN%0d write response found at %0d, its rise seen at %0d", word, response, b_rose_at));
+  endtask
+
+  task automatic drain_expect(int word, string what);
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          done;
+    axi_read(REG_LINK_DRAIN + 12'(4*word), data, resp, done);
+    if (!done || resp !== RESP_OKAY)
+      fail($sformatf("%s: LINK_DRAIN%0d read answered %0d", what, word, resp));
+    else if (data !== drain_now[32*word +: 32])
+      fail($sformatf("%s: LINK_DRAIN%0d reads %h, expected %h", what, word, data, drain_now[32*word +: 32]));
+  endtask
+
+  task automatic drain_expect_all(string what);
+    for (int w = 0; w < 4; w++)
+      drain_expect(w, what);
+  endtask
+
+  // random drain bits in every word, with one link drained and another not
+  task automatic drain_random(int drained_link, int kept_link);
+    logic [LINKS-1:0] mask;
+    mask = {rnd() & rnd(), rnd() & rnd(), rnd() & rnd(), rnd() & rnd()};
+    mask[drained_link] = 1'b1;
+    mask[kept_link] = 1'b0;
+    for (int w = 0; w < 4; w++)
+      drain_write(w, mask[32*w +: 32]);
+  endtask
+
+  // a column of the link with the destination reached and other rows random
+  function automatic logic [DESTS-1:0] column_with(int dest, int density);
+    logic [DESTS-1:0] column;
+    for (int d = 0; d < DESTS; d++)
+      column[d] = rnd_below(100) < density;
+    column[dest] = 1'b1;
+    return column;
+  endfunction
+
+  // Links chosen for the watched destination from cycle from on, by status 0
+  // results; the second count is of no-route results.
+  task automatic watched_links(int from, output int chosen [LINKS], output int no_route);
+    for (int i = 0; i < LINKS; i++)
+      chosen[i] = 0;
+    no_route = 0;
+    foreach (watched[k]) begin
+      if (watched[k].tc < from)
+        continue;
+      if (watched[k].result[RES_STATUS_LSB +: 2] == STATUS_OK)
+        chosen[watched[k].result[RES_LINK_LSB +: LINK_W]]++;
+      else if (watched[k].result[RES_STATUS_LSB +: 2] == STATUS_NO_ROUTE)
+        no_route++;
+    end
+  endtask
+
+  // lookups of the destination from two pipes among random traffic
+  task automatic watch_traffic(int dest);
+    hot_count = 1;
+    hot_dest[0] = DEST_W'(dest);
+    traffic(100, 4'b0011);
+    gen_hot[0] = 1;
+    gen_hot[1] = 1;
+    watch_dest = dest;
+    watched.delete();
+  endtask
+
+  // The used link must be chosen, the drained one never, and the
+  // destination always has a route.
+  task automatic expect_choice(int from, int used, int drained, string what);
+    int chosen [LINKS];
+    int no_route;
+    watched_links(from, chosen, no_route);
+    if (drained >= 0)
+      $display("%s: link %0d chosen %0d times, drained link %0d %0d times, %0d no route", what, used,
+               chosen[used], drained, chosen[drained], no_route);
+    else
+      $display("%s: link %0d chosen %0d times, %0d no route", what, used, chosen[used], no_route);
+    if (chosen[used] == 0)
+      fail($sformatf("%s: link %0d never chosen for destination %0d", what, used, watch_dest));
+    if (drained >= 0 && chosen[drained] != 0)
+      fail($sformatf("%s: drained link %0d chosen %0d times for destination %0d", what, drained,
+                     chosen[drained], watch_dest));
+    if (no_route != 0)
+      fail($sformatf("%s: %0d results of destination %0d without a route", what, no_route, watch_dest));
+  endtask
+
+  // A write and a read presented shift aclk cycles apart (the read later for
+  // a positive shift). Both are checked by the caller against the taken edges.
+  task automatic write_and_read(logic [11:0] write_addr, logic [31:0] write_data, logic [11:0] read_addr,
+                                int shift, output logic [1:0] write_resp, output logic [31:0] read_data,
+                                output logic [1:0] read_resp, output int write_taken, output int read_taken);
+    bit write_done;
+    bit read_done;
+    int start;
+    start = cyc;
+    fork
+      begin
+        repeat (shift < 0 ? -shift : 0) @(posedge aclk);
+        axi_write(write_addr, write_data, 4'hF, write_resp, write_done);
+      end
+      begin
+        repeat (shift > 0 ? shift : 0) @(posedge aclk);
+        axi_read(read_addr, read_data, read_resp, read_done);
+      end
+    join
+    write_taken = aw_taken_at > w_taken_at ? aw_taken_at : w_taken_at;
+    read_taken = ar_taken_at;
+    if (!write_done || !read_done || write_taken < start || read_taken < start || b_rose_at < start
+        || r_rose_at < start)
+      fail($sformatf("write of %h and read of %h at once: not both answered", write_addr, read_addr));
+  endtask
+
+  // Register access, the interface's example, every reachable link drained,
+  // and accesses at once.
+  task automatic run_drain_basic();
+    logic [31:0]      data;
+    logic [1:0]       resp;
+    bit               done;
+    int               chosen [LINKS];
+    int               no_route;
+    int               from;
+    int               status_seen [4];
+    int               example [3];
+    example = '{3, 20, 40};
+
+    // reset value, each word written and read back, refused strobes, address bits [1:0]
+    drain_expect_all("LINK_DRAIN at reset");
+    for (int w = 0; w < 4; w++)
+      drain_write(w, rnd());
+    drain_expect_all("LINK_DRAIN written");
+    drain_write(2, ~drain_now[95:64]);
+    drain_expect_all("LINK_DRAIN2 written alone");
+    axi_write(REG_LINK_DRAIN + 12'h4, 32'h1234_5678, 4'h7, resp, done);
+    if (resp !== RESP_SLVERR)
+      fail($sformatf("LINK_DRAIN1 write with strobes 7 answered %0d", resp));
+    from = cyc;
+    axi_write(REG_LINK_DRAIN + 12'hF, 32'h8421_0F0F, 4'hF, resp, done);
+    if (resp !== RESP_OKAY)
+      fail($sformatf("LINK_DRAIN3 write at 0x05F answered %0d", resp));
+    else
+      drain_written(3, 32'h8421_0F0F, from);
+    drain_expect_all("LINK_DRAIN after a refused write and one at 0x05F");
+    reg_expect(REG_LINK_DRAIN + 12'hE, '1, drain_now[127:96], "LINK_DRAIN3 read at 0x05E");
+
+    // random masks under traffic of every mode; the model applies each one
+    traffic(100, 4'b1111);
+    for (int k = 0; k < 24; k++) begin
+      drain_write(rnd_below(4), rnd() & rnd());
+      repeat (20 + rnd_below(40)) @(posedge clk);
+    end
+    link_up_expect("LINK_UP with links drained");
+    drain_expect_all("LINK_DRAIN under traffic");
+    drain();
+    for (int w = 0; w < 4; w++)
+      drain_write(w, '0);
+
+    // the interface's example: links 3, 20 and 40 reach destination 5
+    for (int k = 0; k < 3; k++)
+      if (!lv[example[k]])
+        queue_message(example[k], column_of(example[k]));
+    wait_applied();
+    master_write(5, one_link(3) | one_link(20) | one_link(40));
+    for (int p = 0; p < PIPES; p++)
+      weight_write(p, 5, {32{4'hF}});
+    repeat (MASTER_WRITE_DELAY) @(posedge clk);
+    watch_dest = 5;
+    watched.delete();
+    drain_write(0, 32'h0010_0008);
+    for (int k = 0; k < 32; k++)
+      for (int p = 0; p < PIPES; p++)
+        send_header(p, 10'd5, HASH_W'(rnd()), 2'(k % 2));
+    drain();
+    expect_choice(0, 40, 3, "interface example, links 3 and 20 drained");
+    watched_links(0, chosen, no_route);
+    if (chosen[20] != 0)
+      fail($sformatf("interface example: drained link 20 chosen %0d times", chosen[20]));
+    begin
+      logic [31:0] up0;
+      logic [31:0] up1;
+      reg_read(REG_LINK_UP, up0);
+      reg_read(REG_LINK_UP + 12'h4, up1);
+      if (up0[3] !== 1'b1 || up0[20] !== 1'b1 || up1[8] !== 1'b1)
+        fail($sformatf("LINK_UP0 %h and LINK_UP1 %h do not show drained links 3, 20 and 40 up", up0, up1));
+    end
+
+    // Every link of destination 5 drained: no route in modes 0 and 1. The 128
+    // mode-1 headers a pipe still advance the pointer, which moves the
+    // selector by half of T = 45, so a pointer left behind would give another
+    // link in every mode-1 lookup once the links are back.
+    drain_write(1, 32'h0000_0100);
+    from = cyc;
+    for (int k = 0; k < 128; k++)
+      for (int p = 0; p < PIPES; p++)
+        send_header(p, 10'd5, HASH_W'(rnd()), MODE_POINTER);
+    for (int k = 0; k < 32; k++)
+      for (int p = 0; p < PIPES; p++)
+        send_header(p, 10'd5, HASH_W'(rnd()), 2'(k % 4 == 1 ? 0 : k % 4));
+    drain();
+    for (int s = 0; s < 4; s++)
+      status_seen[s] = 0;
+    foreach (watched[k])
+      if (watched[k].tc >= from) begin
+        logic [1:0] mode;
+        logic [1:0] status;
+        mode = watched[k].result[RES_MODE_LSB +: 2];
+        status = watched[k].result[RES_STATUS_LSB +: 2];
+        status_seen[status]++;
+        if (status != (mode > MODE_POINTER ? STATUS_BAD_MODE : STATUS_NO_ROUTE)
+            || watched[k].result[RES_LINK_LSB +: LINK_W] != '0)
+          fail($sformatf("pipe %0d result %h for destination 5 in mode %0d with every link drained",
+                         watched[k].pipe, watched[k].result, mode));
+      end
+    $display("every link of destination 5 drained: %0d no route, %0d reserved mode, %0d routed",
+             status_seen[STATUS_NO_ROUTE], status_seen[STATUS_BAD_MODE], status_seen[STATUS_OK]);
+    if (status_seen[STATUS_NO_ROUTE] != PIPES * (128 + 16) || status_seen[STATUS_BAD_MODE] != PIPES * 16)
+      fail("not every header of destination 5 came back while its links were drained");
+
+    // links back: the pointers moved by the no-route lookups show here
+    for (int w = 0; w < 2; w++)
+      drain_write(w, '0);
+    from = cyc;
+    for (int k = 0; k < 48; k++)
+      for (int p = 0; p < PIPES; p++)
+        send_header(p, 10'd5, HASH_W'(rnd()), k % 3 == 0 ? MODE_HASH : MODE_POINTER);
+    drain();
+    watched_links(from, chosen, no_route);
+    $display("destination 5 with its links back: links 3, 20 and 40 chosen %0d, %0d and %0d times",
+             chosen[3], chosen[20], chosen[40]);
+    if (chosen[3] == 0 || chosen[20] == 0 || chosen[40] == 0 || no_route != 0)
+      fail("links 3, 20 and 40 did not all come back for destination 5");
+    watch_dest = -1;
+
+    // a LINK_DRAIN write and read at once: a write taken in the same cycle as the read goes first
+    for (int shift = -1; shift <= 1; shift++) begin
+      logic [31:0] old_value;
+      logic [31:0] value;
+      logic [1:0]  read_resp;
+      int          write_taken;
+      int          read_taken;
+      int          start;
+      old_value = drain_now[31:0];
+      value = rnd();
+      start = cyc;
+      write_and_read(REG_LINK_DRAIN, value, REG_LINK_DRAIN, shift, resp, data, read_resp, write_taken,
+                     read_taken);
+      if (resp !== RESP_OKAY || read_resp !== RESP_OKAY)
+        fail($sformatf("LINK_DRAIN0 write and read at once answered %0d and %0d", resp, read_resp));
+      else
+        drain_written(0, value, start);
+      $display("LINK_DRAIN0 write taken at %0d and read taken at %0d: read %h, old %h, new %h", write_taken,
+               read_taken, data, old_value, value);
+      if (data !== (write_taken <= read_taken ? value : old_value))
+        fail($sformatf("LINK_DRAIN0 read taken at %0d beside a write taken at %0d returned %h, old %h, new %h",
+                       read_taken, write_taken, data, old_value, value));
+      drain_expect(0, "LINK_DRAIN0 after a write and read at once");
+    end
+
+    // a LINK_DRAIN read and a weight row read at once, in the order taken
+    weight_write(1, 5, {rnd(), rnd(), rnd(), rnd()});
+    reg_write(REG_TAB_TARGET, 32'h1);
+    for (int shift = -1; shift <= 1; shift++) begin
+      logic [1:0] read_resp;
+      int         write_taken;
+      int         read_taken;
+      write_and_read(REG_TAB_CMD, tab_command(TABLE_WEIGHT, 5, 0), REG_LINK_DRAIN + 12'h8, shift, resp, data,
+                     read_resp, write_taken, read_taken);
+      $display("row read taken at %0d, answered at %0d; LINK_DRAIN2 read taken at %0d, answered at %0d",
+               write_taken, b_rose_at, read_taken, r_rose_at);
+      if (resp !== RESP_OKAY || read_resp !== RESP_OKAY || data !== drain_now[95:64])
+        fail($sformatf("row read and LINK_DRAIN2 read at once answered %0d and %0d with %h", resp, read_resp,
+                       data));
+      else if (write_taken <= read_taken ? r_rose_at <= b_rose_at : b_rose_at <= r_rose_at)
+        fail($sformatf("row read taken at %0d and LINK_DRAIN2 read taken at %0d answered at %0d and %0d",
+                       write_taken, read_taken, b_rose_at, r_rose_at));
+      for (int w = 0; w < 4; w++)
+        reg_expect(REG_TAB_DATA + 12'(4*w), '1, w_new[1][5 / WEIGHTS_PER_ROW][32*w +: 32],
+                   "weight row read beside a LINK_DRAIN read");
+    end
+
+    // a LINK_DRAIN write and a row buffer read at once
+    for (int shift = -1; shift <= 1; shift++) begin
+      logic [1:0]  read_resp;
+      logic [31:0] value;
+      int          write_taken;
+      int          read_taken;
+      int          start;
+      value = rnd();
+      start = cyc;
+      write_and_read(REG_LINK_DRAIN + 12'h8, value, REG_TAB_DATA + 12'h4, shift, resp, data, read_resp,
+                     write_taken, read_taken);
+      $display("LINK_DRAIN2 write taken at %0d, answered at %0d; row buffer read taken at %0d, answered at %0d",
+               write_taken, b_rose_at, read_taken, r_rose_at);
+      if (resp === RESP_OKAY)
+        drain_written(2, value, start);
+      if (resp !== RESP_OKAY || read_resp !== RESP_OKAY || data !== w_new[1][5 / WEIGHTS_PER_ROW][63:32])
+        fail($sformatf("LINK_DRAIN2 write and row buffer read at once answered %0d and %0d with %h", resp,
+                       read_resp, data));
+      else if (write_taken <= read_taken ? r_rose_at <= b_rose_at : b_rose_at <= r_rose_at)
+        fail($sformatf("LINK_DRAIN2 write taken at %0d and row buffer read taken at %0d answered at %0d and %0d",
+                       write_taken, read_taken, b_rose_at, r_rose_at));
+      drain_expect(2, "LINK_DRAIN2 after a write beside a row buffer read");
+    end
+
+    traffic(100, 4'b1111);
+    repeat (300) @(posedge clk);
+    for (int w = 0; w < 4; w++)
+      drain_write(w, '0);
+    repeat (100) @(posedge clk);
+    drain();
+  endtask
+
+  // Drain writes while every header goes to a destination that only the
+  // toggled link reaches, so each result shows the mask that it met. A
+  // message rewriting rows of the busy bank makes the pipes keep slots free,
+  // and the headers taken around those slots wait in the station. Three
+  // writes in four take their response late, with s_axi_bready low for 1, 3
+  // or 7 aclk cycles after s_axi_bvalid rose.
+  localparam int OFFSET_LOW  = -3;
+  localparam int OFFSET_HIGH = 4;
+  localparam int HOLDS       = 4;
+  localparam int BREADY_HOLD [HOLDS] = '{0, 1, 3, 7};
+
+  task automatic run_drain_latency();
+    int               link;
+    int               other;
+    int               dest;
+    int               word;
+    int               writes;
+    int               response;
+    logic [31:0]      value;
+    int               response_at [$];
+    int               hold_of [$];
+    bit               drained_after [$];
+    int               seen_old [OFFSET_HIGH-OFFSET_LOW+1][STATION_WAIT+1];
+    int               seen_new [OFFSET_HIGH-OFFSET_LOW+1][STATION_WAIT+1];
+    int               hold_writes [HOLDS];
+    int               hold_headers [HOLDS];
+    int               hold_wrong [HOLDS];
+    int               last_old;
+    int               wrong;
+    int               changed;
+    logic [DESTS-1:0] column;
+
+    link = up_links[0];
+    other = up_links[1];
+    word = link / 32;
+    dest = 4 * (16 + rnd_below(200));
+    for (int p = 0; p < PIPES; p++)
+      weight_write(p, dest, {rnd(), rnd(), rnd(), rnd()} | {32{4'h1}});
+    master_write(dest, one_link(link));
+    repeat (MASTER_WRITE_DELAY) @(posedge clk);
+
+    // every header of every pipe to the destination, in modes 0 and 1
+    hot_count = 1;
+    hot_dest[0] = DEST_W'(dest);
+    for (int p = 0; p < PIPES; p++) begin
+      gen_on[p] = 1;
+      gen_percent[p] = 100;
+      gen_modes[p] = 4'b0011;
+      gen_hot[p] = 1;
+    end
+    watch_dest = dest;
+    watched.delete();
+    repeat (50) @(posedge clk);
+
+    // 96 rows of the busy bank change, the destination's row not among them
+    busy_bank = 0;
+    column = column_of(other);
+    changed = 0;
+    for (int d = 0; d < DESTS && changed < 96; d += 8)
+      if (d != dest) begin
+        column[d] = ~column[d];
+        changed++;
+      end
+    queue_message(other, column);
+    wait_beats_sent(4000);
+
+    for (int h = 0; h < HOLDS; h++) begin
+      hold_writes[h] = 0;
+      hold_headers[h] = 0;
+      hold_wrong[h] = 0;
+    end
+    writes = 0;
+    while ((app_waiting || writes < 24) && writes < 200) begin
+      value = drain_now[32*word +: 32] ^ (32'h1 << (link % 32));
+      if (BREADY_HOLD[writes % HOLDS] == 0) begin
+        drain_write(word, value);
+        response = b_rose_at;
+      end else begin
+        drain_write_late(word, value, BREADY_HOLD[writes % HOLDS], response);
+      end
+      response_at.push_back(response);
+      hold_of.push_back(writes % HOLDS);
+      drained_after.push_back(drain_now[link]);
+      hold_writes[writes % HOLDS]++;
+      writes++;
+      repeat (12 + rnd_below(24)) @(posedge clk);
+    end
+    drain();
+    wait_applied();
+    busy_bank = -1;
+
+    // Each result against the write whose response is nearest before it. A
+    // header taken at t that waits k cycles enters the pipe at t + 1 + k and
+    // meets the mask held from that edge on, so it must meet the new mask
+    // exactly when it enters at or after the response plus DRAIN_LOAD_EDGES,
+    // however late the response was taken. Every result up to the next write
+    // is checked, and those taken from DRAIN_EFFECT cycles after the response
+    // to one cycle past its handshake are counted for each hold.
+    for (int o = 0; o <= OFFSET_HIGH - OFFSET_LOW; o++)
+      for (int k = 0; k <= STATION_WAIT; k++) begin
+        seen_old[o][k] = 0;
+        seen_new[o][k] = 0;
+      end
+    last_old = OFFSET_LOW - 1;
+    wrong = 0;
+    foreach (watched[n]) begin
+      int write;
+      int offset;
+      int wait_cycles;
+      int hold;
+      bit saw_new;
+      bit bad;
+      write = -1;
+      for (int w = 0; w < response_at.size(); w++)
+        if (response_at[w] <= watched[n].tc - OFFSET_LOW)
+          write = w;
+      if (write < 0)
+        continue;
+      offset = watched[n].tc - response_at[write];
+      wait_cycles = watched[n].wait_cycles;
+      if (wait_cycles < 0 || wait_cycles > STATION_WAIT)
+        continue;
+      hold = BREADY_HOLD[hold_of[write]];
+      saw_new = (watched[n].result[RES_STATUS_LSB +: 2] == STATUS_NO_ROUTE) == drained_after[write];
+      bad = saw_new != (offset + 1 + wait_cycles >= DRAIN_LOAD_EDGES);
+      if (offset <= OFFSET_HIGH) begin
+        if (saw_new)
+          seen_new[offset - OFFSET_LOW][wait_cycles]++;
+        else
+          seen_old[offset - OFFSET_LOW][wait_cycles]++;
+      end
+      if (!saw_new && offset > last_old)
+        last_old = offset;
+      if (offset >= DRAIN_EFFECT && offset <= 2 * hold + DRAIN_EFFECT + 1)
+        hold_headers[hold_of[write]]++;
+      if (!bad)
+        continue;
+      wrong++;
+      hold_wrong[hold_of[write]]++;
+      if (hold_wrong[hold_of[write]] > 2)
+        continue;
+      if (saw_new && offset < 0)
+        fail($sformatf("pipe %0d header taken %0d cycles before the response of drain write %0d met the new mask (waited %0d, s_axi_bready low %0d cycles)",
+                       watched[n].pipe, -offset, write, wait_cycles, hold));
+      else if (!saw_new && offset >= DRAIN_EFFECT)
+        fail($sformatf("pipe %0d header taken %0d cycles after the response of drain write %0d met the old mask (waited %0d, s_axi_bready low %0d cycles)",
+                       watched[n].pipe, offset, write, wait_cycles, hold));
+      else
+        fail($sformatf("pipe %0d header taken %0d cycles from the response of drain write %0d entered the pipe %0d edges after it and met the %s mask (s_axi_bready low %0d cycles)",
+                       watched[n].pipe, offset, write, offset + 1 + wait_cycles, saw_new ? "new" : "old", hold));
+    end
+    for (int o = OFFSET_LOW; o <= OFFSET_HIGH; o++)
+      $display("taken %0d cycles from a drain write response, waiting 0, 1, 2 cycles: old mask %0d %0d %0d, new mask %0d %0d %0d",
+               o, seen_old[o - OFFSET_LOW][0], seen_old[o - OFFSET_LOW][1], seen_old[o - OFFSET_LOW][2],
+               seen_new[o - OFFSET_LOW][0], seen_new[o - OFFSET_LOW][1], seen_new[o - OFFSET_LOW][2]);
+    for (int h = 0; h < HOLDS; h++)
+      $display("s_axi_bready low %0d aclk cycles: %0d drain writes, %0d headers taken %0d to %0d cycles after the response, %0d headers met the wrong mask",
+               BREADY_HOLD[h], hold_writes[h], hold_headers[h], DRAIN_EFFECT, 2 * BREADY_HOLD[h] + DRAIN_EFFECT + 1,
+               hold_wrong[h]);
+    $display("%0d drain writes, %0d results of destination %0d", writes, watched.size(), dest);
+    $display("FIGURE drain_latency_cycles %0d", last_old + 1);
+    if (wrong > 0)
+      fail($sformatf("%0d headers met the wrong mask around a drain write", wrong));
+
+    // the headers around each response, with and without a wait, must have occurred
+    for (int o = -1; o <= DRAIN_EFFECT; o++)
+      for (int k = 0; k <= 1; k++)
+        if (seen_old[o - OFFSET_LOW][k] + seen_new[o - OFFSET_LOW][k] == 0)
+          fail($sformatf("no header taken %0d cycles from a drain write response waited %0d cycles", o, k));
+    for (int h = 0; h < HOLDS; h++)
+      if (hold_headers[h] == 0)
+        fail($sformatf("no header taken while a drain write response waited %0d aclk cycles for s_axi_bready",
+                       BREADY_HOLD[h]));
+    watch_dest = -1;
+  endtask
+
+  // A destination reached by two up links, one of them drained, looked up
+  // through a core reset. The reset clears the mask, and a write that keeps
+  // the link drained is accepted once the core registers answer again.
+  task automatic run_drain_reset_core();
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          done;
+    int          link;
+    int          other;
+    int          dest;
+    int          from;
+
+    link = up_links[0];
+    other = up_links[1];
+    dest = 1 + 4 * rnd_below(DESTS / 4 - 1);
+    master_write(dest, one_link(link) | one_link(other));
+    repeat (MASTER_WRITE_DELAY) @(posedge clk);
+    drain_random(link, other);
+    watch_traffic(dest);
+    repeat (300) @(posedge clk);
+    expect_choice(0, other, link, "before the core reset");
+
+    // core reset alone at its minimum length, released at an aclk edge
+    @(posedge aclk);
+    @(posedge clk);
+    core_reset_pulse(CORE_RESET_CYCLES);
+    if (aclk !== 1'b1)
+      fail("the core reset was not released at an aclk edge");
+
+    // first aclk cycle after it: refused and not performed
+    axi_write_here(REG_LINK_DRAIN + 12'(4 * (other / 32)), 32'hFFFF_FFFF, 4'hF, resp, done);
+    if (resp !== RESP_SLVERR)
+      fail($sformatf("LINK_DRAIN write in the first aclk cycle after a core reset answered %0d", resp));
+    while (cyc - released_at < 2 * CORE_REGS_OKAY)
+      @(posedge clk);
+    drain_expect_all("LINK_DRAIN after a core reset");
+    expect_init_end();
+    clear_reset_seen();
+    traffic_stop();
+    queue_message(link, column_with(dest, 30));
+    queue_message(other, column_with(dest, 30));
+    wait_applied();
+    watch_traffic(dest);
+    from = cyc;
+    repeat (400) @(posedge clk);
+    expect_choice(from, link, -1, "after the core reset");
+
+    // a longer core reset, with LINK_DRAIN accesses while it lasts
+    drain_random(link, other);
+    repeat (100) @(posedge clk);
+    @(posedge aclk);
+    fork
+      core_reset_pulse(64);
+      begin
+        repeat (8) @(posedge aclk);
+        axi_read(REG_LINK_DRAIN + 12'(4 * (link / 32)), data, resp, done);
+        if (resp !== RESP_SLVERR)
+          fail($sformatf("LINK_DRAIN read during a core reset answered %0d", resp));
+        axi_write(REG_LINK_DRAIN, 32'h1, 4'hF, resp, done);
+        if (resp !== RESP_SLVERR)
+          fail($sformatf("LINK_DRAIN write during a core reset answered %0d", resp));
+      end
+    join
+
+    // released between aclk edges; a read in the first aclk cycle is refused,
+    // and 8 aclk cycles on the link is drained again
+    if (cyc != released_at || aclk === 1'b1)
+      fail("the longer core reset was not released between aclk edges");
+    axi_read_here(REG_LINK_DRAIN, data, resp, done);
+    if (resp !== RESP_SLVERR)
+      fail($sformatf("LINK_DRAIN read in the first aclk cycle after a core reset answered %0d", resp));
+    while (cyc - released_at < 2 * CORE_REGS_OKAY)
+      @(posedge clk);
+    drain_write(link / 32, 32'(1) << (link % 32));
+    drain_expect_all("LINK_DRAIN written again after a core reset");
+    expect_init_end();
+    clear_reset_seen();
+    traffic_stop();
+    queue_message(link, column_with(dest, 30));
+    queue_message(other, column_with(dest, 30));
+    wait_applied();
+    watch_traffic(dest);
+    from = cyc;
+    repeat (400) @(posedge clk);
+    expect_choice(from, other, link, "drained again after the core reset");
+    link_up_expect("links drained after the core reset");
+    drain();
+    for (int w = 0; w < 4; w++)
+      drain_write(w, '0);
+    watch_dest = -1;
+  endtask
+
+  // The same destination through AXI resets: the lookups keep the mask, the
+  // first access after each reset is answered, and a write cut by the reset
+  // is performed whole or not at all.
+  task automatic run_drain_reset_axi();
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          done;
+    int          link;
+    int          other;
+    int          word;
+    int          dest;
+    int          from;
+
+    link = up_links[0];
+    other = up_links[1];
+    word = link / 32;
+    dest = 2 + 4 * rnd_below(DESTS / 4 - 1);
+    clear_reset_seen();
+    master_write(dest, one_link(link) | one_link(other));
+    repeat (MASTER_WRITE_DELAY) @(posedge clk);
+    drain_random(link, other);
+    watch_traffic(dest);
+    repeat (200) @(posedge clk);
+
+    // AXI reset alone in mid-traffic, then a read in the first aclk cycle
+    from = cyc;
+    axi_reset_pulse(AXI_RESET_CYCLES);
+    axi_read_here(REG_LINK_DRAIN + 12'(4 * word), data, resp, done);
+    if (!done || resp !== RESP_OKAY || data !== drain_now[32*word +: 32])
+      fail($sformatf("LINK_DRAIN%0d read in the first aclk cycle after an AXI reset: %h, answer %0d, expected %h",
+                     word, data, resp, drain_now[32*word +: 32]));
+    repeat (100) @(posedge clk);
+    expect_choice(from, other, link, "through an AXI reset");
+    drain_expect_all("LINK_DRAIN through an AXI reset");
+
+    // a write in the first aclk cycle after an AXI reset brings the link back
+    axi_reset_pulse(AXI_RESET_CYCLES);
+    from = cyc;
+    axi_write_here(REG_LINK_DRAIN + 12'(4 * word), drain_now[32*word +: 32] & ~(32'h1 << (link % 32)), 4'hF,
+                   resp, done);
+    if (!done || resp !== RESP_OKAY)
+      fail($sformatf("LINK_DRAIN%0d write in the first aclk cycle after an AXI reset answered %0d", word, resp));
+    else
+      drain_written(word, drain_now[32*word +: 32] & ~(32'h1 << (link % 32)), from);
+    from = cyc;
+    repeat (200) @(posedge clk);
+    expect_choice(from, link, -1, "after a write in the first cycle after an AXI reset");
+
+    // An AXI reset at each cycle of a LINK_DRAIN write. The lookups may meet
+    // either mask from the start of the write until the first read after the
+    // reset shows which one holds.
+    for (int step = 0; step < 10; step++) begin
+      logic [31:0]      old_value;
+      logic [31:0]      value;
+      logic [LINKS-1:0] mask;
+      int               start;
+      old_value = drain_now[32*word +: 32];
+      value = ~old_value ^ (rnd() & 32'h0F0F_0000);
+      mask = drain_now;
+      mask[32*word +: 32] = value;
+      start = cyc;
+      drain_unsettled(start, mask);
+      fork
+        axi_write(REG_LINK_DRAIN + 12'(4 * word), value, 4'hF, resp, done);
+        begin
+          repeat (step) @(posedge aclk);
+          axi_reset_pulse(AXI_RESET_CYCLES);
+        end
+      join
+      if (done && resp !== RESP_OKAY)
+        fail($sformatf("LINK_DRAIN%0d write before an AXI reset answered %0d", word, resp));
+      axi_read_here(REG_LINK_DRAIN + 12'(4 * word), data, resp, done);
+      if (!done || resp !== RESP_OKAY || (data !== old_value && data !== value)) begin
+        fail($sformatf("first LINK_DRAIN%0d read after an AXI reset at cycle %0d of a write of %h over %h: %h, answer %0d",
+                       word, step, value, old_value, data, resp));
+        data = value;
+      end
+      mask[32*word +: 32] = data;
+      drain_settled(r_rose_at + DRAIN_EFFECT - 1, mask);
+      if (data === old_value)
+        $display("AXI reset at cycle %0d of a LINK_DRAIN write: not performed", step);
+      else
+        $display("AXI reset at cycle %0d of a LINK_DRAIN write: performed", step);
+      repeat (30) @(posedge clk);
+    end
+    drain_expect_all("LINK_DRAIN after AXI resets during its writes");
+    repeat (100) @(posedge clk);
+    drain();
+    for (int w = 0; w < 4; w++)
+      drain_write(w, '0);
+    watch_dest = -1;
+  endtask
+
+  // A LINK_DRAIN write and read while MBIST runs; the mask holds through the
+  // run and applies once the links are back.
+  task automatic run_drain_mbist();
+    logic [31:0] status;
+    int          link;
+    int          other;
+    int          dest;
+    int          from;
+
+    link = 17;
+    other = 90;
+    dest = 3 + 4 * rnd_below(DESTS / 4 - 1);
+    drain_random(other, link);
+    traffic(100, 4'b0011);
+    repeat (100) @(posedge clk);
+
+    mbist_watch = 1;
+    mbist_held = 0;
+    mbist_model_cleared = 0;
+    ready_rule_on = 0;
+    reg_write(REG_MBIST_CTRL, 32'h1);
+    reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS[1] during MBIST");
+    drain_expect_all("LINK_DRAIN during MBIST");
+    drain_write(link / 32, (drain_now[32*(link/32) +: 32] | (32'h1 << (link % 32))));
+    drain_write(other / 32, (drain_now[32*(other/32) +: 32] & ~(32'h1 << (other % 32))));
+    drain_expect_all("LINK_DRAIN written during MBIST");
+    reg_expect(REG_MBIST_STATUS, 32'h7, 32'h1, "MBIST running after LINK_DRAIN writes");
+    reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS[1] after LINK_DRAIN writes during MBIST");
+    mbist_wait(status);
+    if (!status[1] || status[2])
+      fail($sformatf("MBIST with LINK_DRAIN writes ended with status %h", status));
+    drain_expect_all("LINK_DRAIN after MBIST");
+    repeat (200) @(posedge clk);
+    if (!mbist_model_cleared)
+      fail("no header or beat was taken after MBIST");
+    mbist_watch = 0;
+    ready_rule_on = 1;
+
+    // links back with their messages, the one drained during the run unused
+    queue_message(link, column_with(dest, 30));
+    queue_message(other, column_with(dest, 30));
+    wait_applied();
+    watch_traffic(dest);
+    from = cyc;
+    repeat (400) @(posedge clk);
+    expect_choice(from, other, link, "drained during MBIST");
+    drain_write(link / 32, '0);
+    from = cyc;
+    repeat (300) @(posedge clk);
+    expect_choice(from, link, -1, "undrained after MBIST");
+    drain();
+    watch_dest = -1;
+  endtask
+
   // the plan's worked example, against the reference function; it is given
   // for 16 weight groups
   task automatic reference_example();
@@ -2827,7 +3829,8 @@
   // test selection
 
   initial begin
-    int seed;
+    int    seed;
+    string drain_run;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if ($value$plusargs("seed=%d", seed))
@@ -2858,6 +3861,17 @@
       "one_bank":    run_one_bank();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // release 1.1: a link drain run after the run it extends
+    if ($value$plusargs("drain=%s", drain_run))
+      case (drain_run)
+        "basic":      run_drain_basic();
+        "latency":    run_drain_latency();
+        "reset_core": run_drain_reset_core();
+        "reset_axi":  run_drain_reset_axi();
+        "mbist":      run_drain_mbist();
+        default:      fail($sformatf("unknown drain run %s", drain_run));
+      endcase
     if (test_name == "mbist_fault") begin
       if (failures == 0)
         $display("BENCH PASS");

--- a/tb/cxb_tb.sv
+++ b/tb/cxb_tb.sv
@@ -28,6 +28,8 @@
   localparam logic [11:0] R_DROP_CMD = 12'h010;
   localparam logic [11:0] R_DROP_LEN = 12'h014;
   localparam logic [11:0] R_TX_ERR = 12'h018;
+  localparam logic [31:0] ID_BASE = 32'hCB02_0000;
+  localparam logic [31:0] CREDIT_OVERFLOW = 32'h10;
 
   // dut ports
   logic         clk_root = 1'b0;
@@ -369,6 +371,19 @@
   int           rlat_n /*verilator public_flat_rw*/ = 0;
   bit           read_meas_armed /*verilator public_flat_rw*/ = 0;
 
+  // M2S credits past 255, returned on purpose
+  int           fill_class /*verilator public_flat_rw*/ = -1;
+  int           fill_target /*verilator public_flat_rw*/ = 255;
+  longint       over_slot /*verilator public_flat_rw*/ = -1;
+  int           over_amount /*verilator public_flat_rw*/ = 1;
+  longint       over_date /*verilator public_flat_rw*/ = -1;
+  bit           over_live /*verilator public_flat_rw*/ = 0;
+  bit           over_wraps /*verilator public_flat_rw*/ = 1;
+  longint       last_sop_slot /*verilator public_flat_rw*/ = 0;
+  bit           spurious_returns /*verilator public_flat_rw*/ = 0;
+  longint       req_issue_slot /*verilator public_flat_rw*/ = -1;
+  longint       rwd_issue_slot /*verilator public_flat_rw*/ = -1;
+
   // register port model
   rreq_t        reg_q [$];
   bit           reg_active /*verilator public_flat_rw*/ = 0;
@@ -771,6 +786,7 @@
     end
     rwd_used++;
     rwd_free++;
+    rwd_issue_slot = slot;
     if (buf_busy[b]) fail($sformatf("MemWr names buffer %0d while it is outstanding", b));
     for (int i = c * ring; i < (c + 1) * ring; i++) begin
       if (buf_busy[i] && addr_hash(buf_addr[i]) == addr_hash(a))
@@ -845,6 +861,7 @@
     end
     req_used++;
     req_free++;
+    req_issue_slot = slot;
     if (tag_busy[t]) fail($sformatf("MemRd names read tag %0d while it is outstanding", t));
     c = -1;
     for (int i = 0; i < MAXCH; i++) begin
@@ -1037,6 +1054,11 @@
     int h;
     cxl_m2s_req_crd = '0;
     cxl_m2s_rwd_crd = '0;
+    // returns while cxl_link_ready is low, which the bridge must ignore
+    if (spurious_returns && !link_ready_drv && rst_half_n) begin
+      cxl_m2s_req_crd = 2'd3;
+      cxl_m2s_rwd_crd = 2'd3;
+    end
     if (link_blocked() || !bready_h1 || half_idx - link_up_hidx < 1 || m2s_starve) return;
     g = (req_free > 3) ? 3 : req_free;
     h = (rwd_free > 3) ? 3 : rwd_free;
@@ -1050,12 +1072,48 @@
       if (g < 0) g = 0;
       if (h < 0) h = 0;
     end
+    // one class filled to its target past the pool, and at over_slot taken past 255. After a
+    // fill the pool is overdrawn and returns nothing until the bridge has used the excess.
+    if (g < 0) g = 0;
+    if (h < 0) h = 0;
+    if (fill_class >= 0) begin
+      longint held = (fill_class == 0) ? req_granted - req_used : rwd_granted - rwd_used;
+      longint want = (slot == over_slot) ? held + over_amount : longint'(fill_target);
+      int f = (want - held > 3) ? 3 : ((want < held) ? 0 : int'(want - held));
+      if (fill_class == 0) g = f;
+      else h = f;
+      if (slot == over_slot) begin
+        if (held + f <= 255) fail($sformatf("link model: return of %0d on %0d held credits does not pass 255", f, held));
+        over_date = slot;
+        over_live = 1;
+      end
+    end
     cxl_m2s_req_crd = 2'(g);
     cxl_m2s_rwd_crd = 2'(h);
     req_free -= g;
     rwd_free -= h;
     req_granted += g;
     rwd_granted += h;
+    // the bridge's counter wraps, so the link forgets 256 credits. A return that is meant to
+    // meet an issue at the counter stays counted until the issue.
+    if (req_granted - req_used > 255) begin
+      if (fill_class != 0) fail($sformatf("link model: %0d Req credits held by the bridge", req_granted - req_used));
+      else if (slot == over_slot && over_wraps) credit_wrap(0);
+    end
+    if (rwd_granted - rwd_used > 255) begin
+      if (fill_class != 1) fail($sformatf("link model: %0d RwD credits held by the bridge", rwd_granted - rwd_used));
+      else if (slot == over_slot && over_wraps) credit_wrap(1);
+    end
+  endtask
+
+  task automatic credit_wrap(int cls);
+    if (cls == 0) begin
+      req_granted -= 256;
+      req_free += 256;
+    end else begin
+      rwd_granted -= 256;
+      rwd_free += 256;
+    end
   endtask
 
   task automatic link_reset();
@@ -1151,6 +1209,8 @@
         if (reg_cur.we && reg_rdata != '0) fail($sformatf("reg_rdata %h not zero in a write ack", reg_rdata));
         if (!reg_cur.we && ((reg_rdata ^ reg_cur.exp) & reg_cur.mask) != '0)
           fail($sformatf("register %h read %h, expected %h (mask %h)", reg_cur.addr, reg_rdata, reg_cur.exp, reg_cur.mask));
+        if (!reg_cur.we && reg_cur.addr == R_STATUS && (reg_rdata & CREDIT_OVERFLOW) != '0 && !over_live)
+          fail($sformatf("STATUS %h has credit_overflow set with no M2S credit return past 255", reg_rdata));
         reg_last = reg_rdata;
         reg_active = 0;
         reg_done++;
@@ -1262,6 +1322,7 @@
       cmd_e0 = int'(b.entries);
     end
     if (b.last_data) last_wdata_slot = slot;
+    if (b.sop) last_sop_slot = slot;
     if (b.line_end && meas_line_latency) line_end_slots[rx_cur].push_back(slot);
     if (b.last || rxq[rx_cur].size() == 0) rx_cur = -1;
   endtask
@@ -1475,7 +1536,7 @@
     if (reg_ack) fail("test mode: reg_ack at the scan edge that captured the request");
     scan_cycle();
     shift_idle_check(5);
-    if (reg_ack !== 1'b1 || reg_rdata !== (32'hCB01_0000 | 32'(nch)))
+    if (reg_ack !== 1'b1 || reg_rdata !== (ID_BASE | 32'(nch)))
       fail($sformatf("test mode: reg_ack %b reg_rdata %h at scan edge 5, expected the ID read acknowledged", reg_ack, reg_rdata));
     reg_req = 1'b0;
     reg_addr = '0;
@@ -1787,6 +1848,81 @@
       end
     endtask
 
+    function automatic longint held_credits(int cls);
+      return (cls == 0) ? req_granted - req_used : rwd_granted - rwd_used;
+    endfunction
+
+    // the link tops one class's counter up to target, past its pool
+    task automatic credit_fill(int cls, int target);
+      int n = 0;
+      fill_class = cls;
+      fill_target = target;
+      while (held_credits(cls) != target) begin
+        wslots(1);
+        n++;
+        if (n > 800) fatal($sformatf("link model: %s credits at the bridge not filled to %0d", (cls == 0) ? "Req" : "RwD", target));
+      end
+      wslots(12);
+    endtask
+
+    // A STATUS access captured at quarter edge q, and a return launched at q + offset that takes
+    // the filled counter past 255. The class must have no work then, so that this return is the
+    // event and its launch the date.
+    task automatic credit_over_at(int cls, int amount, bit we, logic [31:0] wdata, logic [31:0] exp, int offset);
+      longint q;
+      longint start_saved = reg_start_at;
+      longint issue;
+      int busy;
+      reg_sync();
+      q = last_qtr_slot + 24;
+      reg_start_at = q - 4;
+      over_slot = q + longint'(offset);
+      over_amount = amount;
+      reg_push(we, R_STATUS, wdata, exp, we ? '0 : CREDIT_OVERFLOW);
+      reg_sync();
+      while (slot <= over_slot + 8) wslots(1);
+      reg_start_at = start_saved;
+      issue = (cls == 0) ? req_issue_slot : rwd_issue_slot;
+      if (reg_ack_slot != q + 4) fail($sformatf("STATUS access acknowledged at root edge %0d, planned capture at %0d", reg_ack_slot, q));
+      if (over_date != over_slot) fail($sformatf("link model: no return past 255 launched at root edge %0d", over_slot));
+      if (issue > over_slot) fail($sformatf("%s message issued at root edge %0d, after the return past 255 at %0d", (cls == 0) ? "Req" : "RwD", issue, over_slot));
+      busy = 0;
+      for (int i = 0; i < 256; i++) busy += int'(buf_busy[i]);
+      for (int i = 0; i < 128; i++) busy += int'(tag_busy[i]);
+      if (we) $display("%s counter taken past 255 by a return of %0d at root edge %0d, STATUS clear captured at %0d, %0d messages outstanding",
+                       (cls == 0) ? "Req" : "RwD", amount, over_slot, q, busy);
+      else $display("%s counter taken past 255 by a return of %0d at root edge %0d, STATUS read captured at %0d, %0d messages outstanding",
+                    (cls == 0) ? "Req" : "RwD", amount, over_slot, q, busy);
+    endtask
+
+    // STATUS bit 4 set while the class is idle
+    task automatic credit_over_set(int cls);
+      credit_fill(cls, 255);
+      credit_over_at(cls, 1, 1'b0, '0, CREDIT_OVERFLOW, -8);
+      fill_class = -1;
+    endtask
+
+    // traffic of the other class only
+    task automatic credit_traffic(int cls, int k);
+      for (int c = 0; c < 8; c++) begin
+        if (cls == 0) wr(ch(c), abase(14, ch(c)) + 46'(16 * k), 4);
+        else rd(ch(8 + c), abase(14, ch(8 + c)) + 46'(16 * k), 4);
+      end
+    endtask
+
+    // a register access captured at the first quarter edge after a reset input rises in the
+    // same root cycle
+    task automatic reg_on_release(logic [11:0] a, logic [31:0] exp, logic [31:0] mask);
+      int n = 0;
+      while (slot + 1 != last_qtr_slot + 4) begin
+        wslots(1);
+        n++;
+        if (n > 8) fatal("no quarter edge found for the access after the reset");
+      end
+      reg_start_at = slot + 1;
+      reg_push(1'b0, a, '0, exp, mask);
+    endtask
+
     task automatic check_memory();
       logic [45:0] a;
       int n = 0;
@@ -1831,7 +1967,7 @@
         end
       end
       reg_rd(R_ID, v);
-      if (v[31:8] != 24'hCB0100 || (v[7:0] != 8'd16 && v[7:0] != 8'd32)) fatal($sformatf("ID register reads %h", v));
+      if (v[31:8] != ID_BASE[31:8] || (v[7:0] != 8'd16 && v[7:0] != 8'd32)) fatal($sformatf("ID register reads %h", v));
       nch = int'(v[7:0]);
       ring = 256 / nch;
       $display("bridge with %0d channels, ring of %0d entries", nch, ring);
@@ -1886,7 +2022,7 @@
       $display("FIGURE read_gbps %0.2f", gbps);
       if (gbps < 28.8 - 1e-6) fail($sformatf("read throughput %0.3f GB/s, below the stated 28.8 GB/s", gbps));
       check_counters("workload");
-      reg_chk(R_STATUS, 32'h0, 32'hE);
+      reg_chk(R_STATUS, 32'h0, 32'h1E);
     endtask
 
     task automatic run_latency();
@@ -2058,7 +2194,7 @@
       wait_done(60000, "random traffic");
       if (tx_err_lines != file_tx_err) fail($sformatf("random: %0d TX lines with err, reference model gives %0d", tx_err_lines, file_tx_err));
       check_counters("random");
-      reg_chk(R_STATUS, 32'h0, 32'h4);
+      reg_chk(R_STATUS, 32'h0, 32'h14);
     endtask
 
     task automatic run_reset_root();
@@ -2067,6 +2203,8 @@
       lat_max = 220;
       dev_order = 0;
       drs_gaps = 1;
+      // credit_overflow set ahead of the traffic, and kept by the root reset
+      credit_over_set(0);
       for (int r = 0; r < 6; r++) begin
         for (int c = 0; c < 12; c++) begin
           if (c % 3 == 2) rd(c, abase(3, c) + 46'(4 * r), 4);
@@ -2086,6 +2224,7 @@
       // access in the first cycle after the reset: launched at release + 2, captured at edge 3
       rd_full(idle, abase(6, idle), 2, F_NONE, 0, 0, 1'b1, 1'b0);
       rx_resume_on_root = 1;
+      reg_on_release(R_STATUS, CREDIT_OVERFLOW, CREDIT_OVERFLOW);
       rst_root_want = 1;
       wslots(40);
       for (int c = 0; c < 12; c++) begin
@@ -2097,6 +2236,10 @@
       end
       wait_done(20000, "traffic after the root reset");
       for (int c = 0; c < nch; c++) if (closed_check[c]) fail($sformatf("channel %0d still closed at the end", c));
+      reg_chk(R_STATUS, CREDIT_OVERFLOW, CREDIT_OVERFLOW);
+      reg_wr(R_STATUS, CREDIT_OVERFLOW);
+      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
+      over_live = 0;
 
       // one-cycle pulses of rst_root_n in each divider phase, while reads and writes wait
       // to issue. Work that had not issued is dropped, and no line of a dropped read is
@@ -2124,6 +2267,8 @@
       lat_max = 200;
       dev_order = 0;
       drs_gaps = 1;
+      // credit_overflow set ahead of the traffic, and cleared by the half reset
+      credit_over_set(1);
       for (int r = 0; r < 6; r++) begin
         for (int c = 0; c < 12; c++) begin
           if (c % 3 == 2) rd(c, abase(3, c) + 46'(4 * r), 4);
@@ -2134,13 +2279,16 @@
       rst_half_want = 0;
       wslots(3);
       for (int c = 12; c < 16; c++) rd(c, abase(9, c), 2);
-      wslots(300);
+      wslots(60);
+      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
+      wslots(220);
       for (int c = 0; c < MAXCH; c++) begin
         for (int i = 0; i < tx_exp[c].size(); i++) begin
           if (tx_exp[c][i].mode == 3'(M_ERR) && !ilk_tx_xoff[c])
             fail($sformatf("channel %0d: a read cut by the half reset not yet sent west with ilk_tx_err at the end of the reset", c));
         end
       end
+      reg_on_release(R_STATUS, 32'h0, CREDIT_OVERFLOW);
       rst_half_want = 1;
       for (int c = 0; c < 12; c++) begin
         if (c % 3 == 2) rd(c, abase(7, c), 2);
@@ -2150,6 +2298,7 @@
         end
       end
       wait_done(20000, "traffic after the half reset");
+      over_live = 0;
       $display("TX lines with err after the half reset: %0d", tx_err_lines);
       check_counters("reset_half");
 
@@ -2189,6 +2338,7 @@
 
       // one event of each kind for the reset to clear
       qtr_events(0);
+      credit_over_set(0);
       for (int r = 0; r < 4; r++) begin
         for (int c = 0; c < 10; c++) begin
           if (c == off) continue;
@@ -2219,6 +2369,7 @@
       end
       reg_start_in_reset = 0;
       reg_chk(R_STATUS, 32'h0, '1);
+      over_live = 0;
       reg_chk(R_DROP_CMD, 32'h0, '1);
       reg_chk(R_DROP_LEN, 32'h0, '1);
       reg_chk(R_TX_ERR, 32'h0, '1);
@@ -2228,7 +2379,7 @@
 
       // a clear moves its toggle, so the reset is repeated with every toggle written
       // once, and counters and STATUS must read 0 after it either way
-      reg_wr(R_STATUS, 32'hF);
+      reg_wr(R_STATUS, 32'h1F);
       reg_wr(R_DROP_CMD, 32'h0);
       reg_wr(R_DROP_LEN, 32'h0);
       reg_wr(R_TX_ERR, 32'h0);
@@ -2236,9 +2387,29 @@
       exp_drop_len = 0;
       tx_err_lines = 0;
       qtr_events(1);
+      credit_over_set(1);
+      for (int c = 0; c < 8; c++) begin
+        wr(ch(c + 1), abase(8, ch(c + 1)), 2);
+        rd(ch(c + 1), abase(8, ch(c + 1)) + 46'h40, 2);
+      end
+      wslots(80);
       rst_qtr_want = 0;
       wslots(40);
+      // a STATUS read held through the reset is taken at quarter edge 3 and reads 0
+      reg_start_in_reset = 1;
+      reg_push(1'b0, R_STATUS, '0, 32'h0, '1);
       rst_qtr_want = 1;
+      wslots(1);
+      begin
+        int n = 0;
+        while (reg_done < reg_issued) begin
+          wslots(1);
+          n++;
+          if (n > 200) fatal("STATUS read after the quarter reset not acknowledged");
+        end
+      end
+      reg_start_in_reset = 0;
+      over_live = 0;
       wslots(40);
       reg_chk(R_STATUS, 32'h0, '1);
       reg_chk(R_DROP_CMD, 32'h0, '1);
@@ -2551,7 +2722,109 @@
       wait_done(20000, "ring at the XOFF limit");
       xoff_check_on = 0;
       check_counters("flow");
-      reg_chk(R_STATUS, 32'h0, 32'h4);
+      reg_chk(R_STATUS, 32'h0, 32'h14);
+      credit_overflow_phase(0);
+      credit_overflow_phase(1);
+      credit_meet_issue(0);
+      credit_meet_issue(1);
+    endtask
+
+    // A return launched two half cycles ahead of a message's flit passes the input register
+    // and reaches the counter no earlier than that flit's edge, so with the counter at 256
+    // less the return the message's credit keeps the count at 255 and nothing is set. Lone
+    // messages without such a return come between them, the first measures the edge at
+    // which the message issues after its last beat, and each brings the counter back to the
+    // fill.
+    task automatic credit_meet_issue(int cls);
+      int c = ch(11);
+      int amount = (cls == 0) ? 1 : 2;
+      longint latency = -1;
+      lat_min = 40;
+      lat_max = 40;
+      credit_fill(cls, 256 - amount);
+      for (int k = 0; k < 4; k++) begin
+        longint t0;
+        longint start;
+        longint issue;
+        int n = 0;
+        while (p_exp != 2'd1) wslots(1);
+        t0 = slot;
+        if (cls == 0) rd(c, abase(15, c) + 46'(k), 1);
+        else wr(c, abase(15, c) + 46'(k), 1);
+        while (((cls == 0) ? last_sop_slot : last_wdata_slot) <= t0) wslots(1);
+        start = (cls == 0) ? last_sop_slot : last_wdata_slot;
+        if (k % 2 == 1) begin
+          over_slot = start + latency - 4;
+          over_amount = amount;
+          over_wraps = 0;
+        end
+        while (((cls == 0) ? req_issue_slot : rwd_issue_slot) <= start) begin
+          wslots(1);
+          n++;
+          if (n > 200) fatal($sformatf("lone %s not issued with %0d credits at the bridge", (cls == 0) ? "MemRd" : "MemWr", held_credits(cls)));
+        end
+        issue = (cls == 0) ? req_issue_slot : rwd_issue_slot;
+        wait_done(1000, "lone message with the counter near 255");
+        wslots(20);
+        if (k == 0) begin
+          latency = issue - start;
+          $display("lone %s issued %0d root cycles after its last beat", (cls == 0) ? "MemRd" : "MemWr", latency);
+        end
+        if (issue != start + latency)
+          fail($sformatf("lone %s issued %0d root cycles after its last beat, first measured %0d", (cls == 0) ? "MemRd" : "MemWr", issue - start, latency));
+        if (k % 2 == 0) continue;
+        $display("%s return of %0d at root edge %0d, two half cycles ahead of the message at %0d, on %0d credits",
+                 (cls == 0) ? "Req" : "RwD", amount, over_slot, issue, 256 - amount);
+        reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
+        over_wraps = 1;
+      end
+      fill_class = -1;
+      over_live = 0;
+    endtask
+
+    // Returns past 255 on one class while the other class's traffic runs, with STATUS reads and
+    // clears at the edges of their windows
+    task automatic credit_overflow_phase(int cls);
+      lat_min = 40;
+      lat_max = 120;
+      dev_order = 0;
+      credit_fill(cls, 255);
+      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
+
+      // read window: a return dated q-8 is read, one dated q is not
+      credit_traffic(cls, 0);
+      wslots(40);
+      credit_over_at(cls, 1, 1'b0, '0, CREDIT_OVERFLOW, -8);
+      reg_wr(R_STATUS, CREDIT_OVERFLOW);
+      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
+      over_live = 0;
+      credit_fill(cls, 253);
+      credit_traffic(cls, 1);
+      wslots(40);
+      credit_over_at(cls, 3, 1'b0, '0, 32'h0, 0);
+      reg_chk(R_STATUS, CREDIT_OVERFLOW, CREDIT_OVERFLOW);
+
+      // clear window: a return dated qc is cleared with the earlier one, one dated qc+12 is kept
+      credit_fill(cls, 254);
+      credit_traffic(cls, 2);
+      wslots(40);
+      credit_over_at(cls, 2, 1'b1, CREDIT_OVERFLOW, '0, 0);
+      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
+      over_live = 0;
+      credit_fill(cls, 255);
+      credit_traffic(cls, 3);
+      wslots(40);
+      credit_over_at(cls, 3, 1'b1, CREDIT_OVERFLOW, '0, 12);
+      reg_chk(R_STATUS, CREDIT_OVERFLOW, '1);
+
+      // clears of the other bits keep it, its own clear takes it
+      reg_wr(R_STATUS, 32'hF);
+      reg_chk(R_STATUS, CREDIT_OVERFLOW, '1);
+      reg_wr(R_STATUS, CREDIT_OVERFLOW);
+      reg_chk(R_STATUS, 32'h0, '1);
+      fill_class = -1;
+      over_live = 0;
+      wait_done(4000, "traffic around the returns past 255");
     endtask
 
     task automatic sync_pulse(int target);
@@ -2575,7 +2848,7 @@
           wr(c, abase(round + 1, c), 2);
           rd(c, abase(round + 1, c), 2);
         end
-        for (int k = 0; k < 4; k++) reg_push(1'b0, R_ID, '0, 32'hCB01_0000 | 32'(nch), '1);
+        for (int k = 0; k < 4; k++) reg_push(1'b0, R_ID, '0, ID_BASE | 32'(nch), '1);
         wslots(60 + 13 * round);
         slips0 = slips_expected;
         sync_pulse(tgt[round]);
@@ -2610,7 +2883,7 @@
       logic [31:0] all;
       logic [31:0] v;
       all = (nch >= 32) ? 32'hFFFF_FFFF : ((32'h1 << nch) - 1);
-      reg_chk(R_ID, 32'hCB01_0000 | 32'(nch), '1);
+      reg_chk(R_ID, ID_BASE | 32'(nch), '1);
       reg_chk(R_CHAN_EN, all, '1);
       reg_chk(R_XOFF_THRESH, 32'd7, '1);
       reg_chk(R_STATUS, 32'h0, 32'hFFFF_FFFF);
@@ -2622,7 +2895,7 @@
       reg_chk(12'hFFC, 32'h0, '1);
       // read-only and unmapped writes are ignored
       reg_wr(R_ID, 32'h0);
-      reg_chk(R_ID, 32'hCB01_0000 | 32'(nch), '1);
+      reg_chk(R_ID, ID_BASE | 32'(nch), '1);
       reg_wr(12'h020, 32'hFFFF_FFFF);
       reg_chk(12'h020, 32'h0, '1);
       reg_chk(R_CHAN_EN, all, '1);
@@ -2896,11 +3169,17 @@
         wr(c, abase(1, c), 2);
         rd(c, abase(1, c), 2);
       end
-      wslots(120);
+      // returns of 3 in every half cycle while cxl_link_ready is low would take both counters
+      // past 255, and must be ignored
+      spurious_returns = 1;
+      wslots(200);
+      spurious_returns = 0;
+      wslots(10);
       if (memwr_seen != 8 || memrd_seen != 8) fail($sformatf("messages sent while cxl_link_ready was low: %0d MemWr %0d MemRd", memwr_seen - 8, memrd_seen - 8));
       link_want = 1;
       wait_done(3000, "traffic after a late link ready");
       settle_credits("late link ready");
+      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
       // every granted credit is used: grant a fixed number and queue more work
       link_want = 0;
       rst_half_want = 0;
@@ -2974,6 +3253,7 @@
       endcase
       wait_done(8000, "end of run");
       wslots(60);
+      reg_chk(R_STATUS, 32'h0, CREDIT_OVERFLOW);
       settle_credits("end of run");
       check_memory();
       $display("run %s: %0d MemWr, %0d MemRd, %0d TX lines (%0d with err)", test_name, memwr_seen, memrd_seen, tx_lines, tx_err_lines);

--- a/rtl/cxb.sv
+++ b/rtl/cxb.sv
@@ -59,11 +59,12 @@
   logic        phase_slip;
   logic        status_malformed;
   logic        status_overflow;
+  logic        credit_overflow;
   logic        poison_seen;
   logic [15:0] cnt_drop_cmd;
   logic [15:0] cnt_drop_len;
   logic [15:0] tx_err_count;
-  logic [3:0]  clr_status_tgl;
+  logic [4:0]  clr_status_tgl;
   logic        clr_drop_cmd_tgl;
   logic        clr_drop_len_tgl;
   logic        clr_tx_err_tgl;
@@ -274,7 +275,9 @@
     .tag_ok          (tag_ok),
     .tag_next        (tag_next),
     .ndr_valid       (ndr_valid),
-    .ndr_buf         (ndr_buf)
+    .ndr_buf         (ndr_buf),
+    .clr_credit_tgl  (clr_status_tgl[4]),
+    .credit_overflow (credit_overflow)
   );
 
   cxb_unpacker u_unpacker (
@@ -376,6 +379,7 @@
     .status_malformed  (status_malformed),
     .status_overflow   (status_overflow),
     .status_poison     (poison_seen),
+    .status_credit_overflow (credit_overflow),
     .cnt_drop_cmd      (cnt_drop_cmd),
     .cnt_drop_len      (cnt_drop_len),
     .cnt_tx_err        (tx_err_count),
--- a/rtl/cxb_packer.sv
+++ b/rtl/cxb_packer.sv
@@ -37,7 +37,10 @@
   input  logic [NUM_CHANNELS-1:0][6:0]  tag_next,
 
   input  logic [1:0]                    ndr_valid,
-  input  logic [1:0][7:0]               ndr_buf
+  input  logic [1:0][7:0]               ndr_buf,
+
+  input  logic                          clr_credit_tgl,
+  output logic                          credit_overflow
 );
 
   localparam int N = NUM_CHANNELS;
@@ -64,6 +67,10 @@
   logic       req_ok;
   logic       rwd_one;
   logic       rwd_two;
+  logic       req_over;
+  logic       rwd_over;
+  logic       clr_credit_copy;
+  logic       clr_credit_prev;
 
   // candidates
   logic [N-1:0]      wr_cand_q;
@@ -505,6 +512,26 @@
     end
   end
 
+  // credit overflow status
+  // A return that takes a counter past 255, with the issues of the same cycle counted, sets
+  // the bit. The counters themselves wrap as before.
+  assign req_over = (10'(req_credit) + (link_ready ? 10'(req_return) : 10'd0)) > (10'd255 + 10'(take_rd));
+  assign rwd_over = (10'(rwd_credit) + (link_ready ? 10'(rwd_return) : 10'd0)) > (10'd255 + 10'(line_count));
+
+  always_ff @(posedge clk_half) begin
+    clr_credit_copy <= clr_credit_tgl;
+    clr_credit_prev <= clr_credit_copy;
+  end
+
+  always_ff @(posedge clk_half) begin
+    if (rst_half || (clr_credit_copy != clr_credit_prev)) begin
+      credit_overflow <= 1'b0;
+    end
+    else if (req_over || rwd_over) begin
+      credit_overflow <= 1'b1;
+    end
+  end
+
   // slot choice
   // the candidate registers are one cycle old, so a channel that issued at the last
   // edge is masked here. Its registers are current again at the next edge. A write
--- a/rtl/cxb_regs.sv
+++ b/rtl/cxb_regs.sv
@@ -15,10 +15,11 @@
   input  logic        status_malformed,
   input  logic        status_overflow,
   input  logic        status_poison,
+  input  logic        status_credit_overflow,
   input  logic [15:0] cnt_drop_cmd,
   input  logic [15:0] cnt_drop_len,
   input  logic [15:0] cnt_tx_err,
-  output logic [3:0]  clr_status_tgl,
+  output logic [4:0]  clr_status_tgl,
   output logic        clr_drop_cmd_tgl,
   output logic        clr_drop_len_tgl,
   output logic        clr_tx_err_tgl
@@ -32,7 +33,7 @@
   localparam logic [11:0] ADDR_DROP_LEN = 12'h014;
   localparam logic [11:0] ADDR_TX_ERR = 12'h018;
 
-  localparam logic [31:0] ID_VALUE = 32'hCB01_0000 | 32'(NUM_CHANNELS);
+  localparam logic [31:0] ID_VALUE = 32'hCB02_0000 | 32'(NUM_CHANNELS);
   localparam logic [31:0] CHAN_MASK = (NUM_CHANNELS >= 32) ? 32'hFFFF_FFFF : ((32'd1 << NUM_CHANNELS) - 32'd1);
   localparam logic [4:0] XOFF_THRESH_DEFAULT = 5'd7;
 
@@ -45,7 +46,7 @@
   logic        write;
   logic        started;
   logic [31:0] read_value;
-  logic [3:0]  status_q;
+  logic [4:0]  status_q;
   logic [15:0] drop_cmd_q;
   logic [15:0] drop_len_q;
   logic [15:0] tx_err_q;
@@ -96,7 +97,7 @@
   always_ff @(posedge clk_qtr) begin
     if (rst_qtr) begin
       started <= 1'b0;
-      clr_status_tgl <= 4'b0;
+      clr_status_tgl <= 5'b0;
       clr_drop_cmd_tgl <= 1'b0;
       clr_drop_len_tgl <= 1'b0;
       clr_tx_err_tgl <= 1'b0;
@@ -110,7 +111,7 @@
     end
     else if (write) begin
       if (addr_q == ADDR_STATUS) begin
-        clr_status_tgl <= clr_status_tgl ^ wdata_q[3:0];
+        clr_status_tgl <= clr_status_tgl ^ wdata_q[4:0];
       end
       if (addr_q == ADDR_DROP_CMD) begin
         clr_drop_cmd_tgl <= ~clr_drop_cmd_tgl;
@@ -129,13 +130,13 @@
   // counting domains, so a read in the first cycle after the reset gives the defaults.
   always_ff @(posedge clk_qtr) begin
     if (rst_qtr | ~started) begin
-      status_q <= 4'b0;
+      status_q <= 5'b0;
       drop_cmd_q <= 16'b0;
       drop_len_q <= 16'b0;
       tx_err_q <= 16'b0;
     end
     else begin
-      status_q <= {status_poison, status_overflow, status_malformed, status_phase_slip};
+      status_q <= {status_credit_overflow, status_poison, status_overflow, status_malformed, status_phase_slip};
       drop_cmd_q <= cnt_drop_cmd;
       drop_len_q <= cnt_drop_len;
       tx_err_q <= cnt_tx_err;
@@ -148,7 +149,7 @@
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CHAN_EN: read_value = cfg_chan_en;
       ADDR_XOFF_THRESH: read_value = {27'b0, cfg_xoff_thresh};
-      ADDR_STATUS: read_value = {28'b0, status_q};
+      ADDR_STATUS: read_value = {27'b0, status_q};
       ADDR_DROP_CMD: read_value = {16'b0, drop_cmd_q};
       ADDR_DROP_LEN: read_value = {16'b0, drop_len_q};
       ADDR_TX_ERR: read_value = {16'b0, tx_err_q};

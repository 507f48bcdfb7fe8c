diff --git a/rtl/vagos_disp.sv b/rtl/vagos_disp.sv
index 099ba72..4e60c82 100644
--- a/rtl/vagos_disp.sv
+++ b/rtl/vagos_disp.sv
@@ -71,6 +71,7 @@ module vagos_disp (
   logic [QUEUES-1:0]           tile_rst_q;
   logic [QUEUES-1:0]           tile_clk;
   logic                        clamp_iso;
+  logic                        pipe_rst_n;
 
   // Tile outputs before the clamps
   logic [QUEUES-1:0]                  tile_iss_valid;
@@ -169,7 +170,9 @@ module vagos_disp (
     .pwr_state_i  (pwr_state),
     .pwr_qrun_i   (clk_en),
     .err_set_i    (err_set),
-    .err_class_i  (err_class)
+    .err_class_i  (err_class),
+    .stall_i      (disp_stall_o[0]),
+    .pipe_rst_ni  (pipe_rst_n)
   );
 
   // ==========================================================================
@@ -204,6 +207,7 @@ module vagos_disp (
     .disp_valid_i (disp_valid_i),
     .disp_slot_i  (disp_slot_i),
     .disp_stall_o (disp_stall_o),
+    .pipe_rst_no  (pipe_rst_n),
     .tag_valid_i  (e1_valid),
     .tag_i        (e1_tag),
     .class_mask_i (class_mask),
diff --git a/rtl/vagos_dispatch.sv b/rtl/vagos_dispatch.sv
index 92eb33e..52f75cc 100644
--- a/rtl/vagos_dispatch.sv
+++ b/rtl/vagos_dispatch.sv
@@ -13,6 +13,9 @@ module vagos_dispatch
   input  logic [767:0]  disp_slot_i,
   output logic [7:0]    disp_stall_o,
 
+  // Pipeline reset flop, for the stall counter
+  output logic          pipe_rst_no,
+
   // E1 tag copy beside the pipeline
   input  logic [7:0]    tag_valid_i,
   input  logic [79:0]   tag_i,
@@ -186,6 +189,7 @@ module vagos_dispatch
   end
 
   assign disp_stall_o = stall_q;
+  assign pipe_rst_no  = pipe_rst_n_q;
 
   // Tags one cycle after E1, for the FIFO's own wakeup, a copy for each half of the groups
   logic [1:0][TAGS-1:0]       tag_valid_late_q;
diff --git a/rtl/vagos_pkg.sv b/rtl/vagos_pkg.sv
index befe3e4..86a75b3 100644
--- a/rtl/vagos_pkg.sv
+++ b/rtl/vagos_pkg.sv
@@ -37,6 +37,7 @@ package vagos_pkg;
   localparam logic [7:0] ADDR_PWR_CTRL = 8'h48;
   localparam logic [7:0] ADDR_PWR_STAT = 8'h49;
   localparam logic [7:0] ADDR_ERR_STAT = 8'h4A;
+  localparam logic [7:0] ADDR_STALL_CNT = 8'h4B;
 
   // East queues sit on VDD_SW
   localparam logic [QUEUES-1:0] EAST_QUEUES = 8'b1100_1100;
diff --git a/rtl/vagos_regs.sv b/rtl/vagos_regs.sv
index 990cc1d..9515d59 100644
--- a/rtl/vagos_regs.sv
+++ b/rtl/vagos_regs.sv
@@ -30,7 +30,11 @@ module vagos_regs
 
   // Error from dispatch
   input  logic                        err_set_i,
-  input  logic [CLASS_W-1:0]          err_class_i
+  input  logic [CLASS_W-1:0]          err_class_i,
+
+  // Dispatch stall bit 0 and the pipeline's reset flop, for STALL_CNT
+  input  logic                        stall_i,
+  input  logic                        pipe_rst_ni
 );
 
   // West queues q0 q1 q4 q5 in PWR_CTRL.qen
@@ -56,6 +60,9 @@ module vagos_regs
   logic                no_queue_q;
   logic [CLASS_W-1:0]  err_class_q;
   logic                err_clear;
+  logic                count_hit;
+  logic                count_clear;
+  logic [31:0]         stall_count;
 
   // Request level from rp_clk
   vagos_sync u_req_sync (
@@ -75,6 +82,7 @@ module vagos_regs
   assign ctrl_hit   = rp_addr_i == ADDR_PWR_CTRL;
   assign stat_hit   = rp_addr_i == ADDR_PWR_STAT;
   assign err_hit    = rp_addr_i == ADDR_ERR_STAT;
+  assign count_hit  = rp_addr_i == ADDR_STALL_CNT;
 
   // Class table
   always_ff @(posedge clk) begin
@@ -137,6 +145,20 @@ module vagos_regs
     end
   end
 
+  // Stall counter: a write of any value clears it
+  assign count_clear = write && count_hit;
+
+  vagos_stall_cnt #(
+    .WIDTH (32)
+  ) u_stall_cnt (
+    .clk         (clk),
+    .rst_ni      (rst_ni),
+    .pipe_rst_ni (pipe_rst_ni),
+    .stall_i     (stall_i),
+    .clear_i     (count_clear),
+    .count_o     (stall_count)
+  );
+
   // Read data; unlisted addresses read zero
   always_comb begin
     read_data = '0;
@@ -160,6 +182,9 @@ module vagos_regs
       read_data[0]    = no_queue_q;
       read_data[13:8] = err_class_q;
     end
+    if (count_hit) begin
+      read_data = stall_count;
+    end
   end
 
   // Done level and held read data; a write returns zero
diff --git a/rtl/vagos_stall_cnt.sv b/rtl/vagos_stall_cnt.sv
new file mode 100644
index 0000000..e6e1033
--- /dev/null
+++ b/rtl/vagos_stall_cnt.sv
@@ -0,0 +1,69 @@
+// ============================================================================
+// vagos_stall_cnt.sv
+// Dispatch stall counter beside the register file
+// ============================================================================
+module vagos_stall_cnt #(
+  parameter int WIDTH     = 32,
+  parameter int SEGMENT_W = 8     // WIDTH is a multiple of it
+) (
+  input  logic             clk,
+  input  logic             rst_ni,
+
+  // Pipeline reset flop and stall flop of the dispatch path, flop to flop across the spine
+  input  logic             pipe_rst_ni,
+  input  logic             stall_i,
+
+  // From the register file: a write to STALL_CNT
+  input  logic             clear_i,
+  output logic [WIDTH-1:0] count_o
+);
+
+  localparam int SEGMENTS = WIDTH / SEGMENT_W;
+  localparam logic [SEGMENT_W-1:0] NEXT_TO_LAST = {{(SEGMENT_W-1){1'b1}}, 1'b0};
+
+  logic                               armed_q;
+  logic                               stall_q;
+  logic [SEGMENTS-1:0][SEGMENT_W-1:0] segment_q;
+  logic [SEGMENTS-1:0]                full_q;
+  logic [SEGMENTS-1:0]                carry;
+
+  // The stall of the reset sequence is held out: the pipeline's reset flop is 1 from after R3,
+  // so this flop is 1 from after R4. It needs no reset of its own: it is 0 after every edge
+  // from A4 to R3, and the count is in reset up to R2.
+  always_ff @(posedge clk) begin
+    armed_q <= pipe_rst_ni;
+  end
+
+  // Retiming flop beside the counter: the wire from the west stall flop gets a whole cycle,
+  // and the increment starts from a local flop. A stall cycle is counted one edge after it ends.
+  always_ff @(posedge clk) begin
+    stall_q <= stall_i & armed_q;
+  end
+
+  // Segments with a flag each that holds "all ones": the carry into a segment and the hold at the
+  // top value read flags, not a compare of the whole count, so no path runs through 32 bits
+  always_comb begin
+    carry[0] = stall_q & ~(&full_q);
+    for (int segment = 1; segment < SEGMENTS; segment++) begin
+      carry[segment] = carry[segment-1] & full_q[segment-1];
+    end
+  end
+
+  // A clear wins over a count at the same edge; the count holds at all ones
+  always_ff @(posedge clk) begin
+    if (!rst_ni || clear_i) begin
+      segment_q <= '0;
+      full_q    <= '0;
+    end else begin
+      for (int segment = 0; segment < SEGMENTS; segment++) begin
+        if (carry[segment]) begin
+          segment_q[segment] <= segment_q[segment] + SEGMENT_W'(1);
+          full_q[segment]    <= segment_q[segment] == NEXT_TO_LAST;
+        end
+      end
+    end
+  end
+
+  assign count_o = segment_q;
+
+endmodule

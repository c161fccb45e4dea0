diff -ru a/rtl/tia_ahb_bridge_fab.sv b/rtl/tia_ahb_bridge_fab.sv
--- a/rtl/tia_ahb_bridge_fab.sv
+++ b/rtl/tia_ahb_bridge_fab.sv
@@ -4,6 +4,7 @@
 (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      test_mode,
 
   // FROM THE AHB SLAVE
   input  logic                      start,
@@ -28,7 +29,7 @@
   localparam logic [1:0] REFUSE = 2'd3;
 
   logic [1:0] state;
-  logic [1:0] settle;
+  logic [3:0] settle;
   logic       settled;
   logic       response_sync;
   logic       ready_sync;
@@ -50,8 +51,11 @@
   );
 
   // The clk_meas side drops its handshake state within four clk_meas cycles of
-  // hresetn falling. Two cycles of settling make sure that response_sync shows it.
-  assign settled = settle[1];
+  // hresetn falling. With clk_meas more than twice as fast, two cycles of settling
+  // make sure that response_sync shows it. In the test modes both halves run on
+  // clk_shift0, and the dropped state reaches response_sync five edges after the
+  // first edge with hresetn low, so settling takes four cycles there.
+  assign settled = test_mode ? settle[3] : settle[1];
   assign matched = response_sync == request_toggle;
 
   assign issue = (state == IDLE && start && matched && settled && ready_sync)
@@ -60,7 +64,7 @@
   assign forwarded = state == WAIT && matched;
   assign done = forwarded
              || state == REFUSE
-             || (state == HOLD && settled && !ready_sync)
+             || (state == HOLD && settled && (!ready_sync || !matched))
              || (state == WAIT && !ready_sync);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -69,13 +73,13 @@
       settle <= '0;
       request_toggle <= 1'b0;
     end else begin
-      settle <= {settle[0], 1'b1};
+      settle <= {settle[2:0], 1'b1};
       if (issue) begin
         request_toggle <= ~request_toggle;
       end
       case (state)
         IDLE: begin
-          if (start && !matched) begin
+          if (start && settled && !matched) begin
             state <= REFUSE;
           end else if (issue) begin
             state <= WAIT;
@@ -103,13 +107,14 @@
   end
 
   // Loaded only while no request is outstanding, so the clk_meas side never
-  // sees these change under a pending toggle.
+  // sees these change under a pending toggle. Before settling, an unmatched
+  // toggle is only the clk_meas side's state that hresetn is about to drop.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       request_write <= 1'b0;
       request_address <= '0;
       request_wdata <= '0;
-    end else if (state == IDLE && start && matched) begin
+    end else if (state == IDLE && start && (matched || !settled)) begin
       request_write <= write;
       request_address <= address;
       request_wdata <= wdata;
diff -ru a/rtl/tia_top.sv b/rtl/tia_top.sv
--- a/rtl/tia_top.sv
+++ b/rtl/tia_top.sv
@@ -179,6 +179,7 @@
   tia_ahb_bridge_fab u_bridge_fab (
     .clk            (fab_clock),
     .rst_n          (hresetn),
+    .test_mode      (test_mode),
     .start          (slave_start),
     .write          (slave_write),
     .address        (slave_address),

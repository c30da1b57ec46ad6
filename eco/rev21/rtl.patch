diff -ru c/rtl/axi_registers.v d/rtl/axi_registers.v
--- c/rtl/axi_registers.v	2026-12-21 22:35:36.004349766 +0000
+++ d/rtl/axi_registers.v	2026-12-21 22:35:36.160772560 +0000
@@ -1,7 +1,7 @@
 // AXI4-Lite control and status registers in the host clock domain.
 module axi_registers #(
     parameter PAIRS = 2,
-    parameter REVISION = 8'h20   // major [7:4], minor [3:0]
+    parameter REVISION = 8'h21   // major [7:4], minor [3:0]
 ) (
     input             axi_aclk,
     input             axi_aresetn,
diff -ru c/rtl/neighbor_locate.v d/rtl/neighbor_locate.v
--- c/rtl/neighbor_locate.v	2026-12-21 22:35:36.003359439 +0000
+++ d/rtl/neighbor_locate.v	2026-12-21 22:35:36.160623410 +0000
@@ -65,7 +65,9 @@
         table_none = 1'b0;
         if (above && left) begin
             if (frame_bottom) begin
+                // Row 15 of a field pair A is row 7 of its bottom macroblock.
                 table_pair[PAIR_A] = 1'b1;
+                table_bottom = a_field;
                 if (a_field)
                     table_y = y_lifted;
             end else begin
diff -ru c/rtl/pair_queue.v d/rtl/pair_queue.v
--- c/rtl/pair_queue.v	2026-12-21 22:35:36.004304231 +0000
+++ d/rtl/pair_queue.v	2026-12-21 22:35:36.160978676 +0000
@@ -17,7 +17,10 @@
 );
 
     // A descriptor lands in the arrival register and moves to the head, where its position in the
-    // picture is decoded once for the scheduler.
+    // picture is decoded once for the scheduler. A row starts with the first descriptor after the core
+    // reset and after each one that ends a row, whatever its column, and ends at a column at or past
+    // width_m1. A row's first descriptor decides whether the row is the picture's first for the whole
+    // row, so that a malformed column or row never leaves the scheduler's window entries unbalanced.
     reg        ready;
     reg        arrival_valid;
     reg [26:0] arrival;
@@ -43,15 +46,27 @@
         end
     end
 
+    // POSITION
+    // started: a descriptor has reached the head since the core reset.
+    reg  started;
+    wire row_start = !started || head_last_column;
+
+    always @(posedge clock) begin
+        if (reset)
+            started <= 1'b0;
+        else if (move)
+            started <= 1'b1;
+    end
+
     // ENTRIES
     always @(posedge clock) begin
         if (accept)
             arrival <= pair_fields;
         if (move) begin
             head <= {arrival[26:15], arrival[7:0]};
-            head_first_row <= arrival[14:8] == 7'd0;
-            head_first_column <= arrival[7:0] == 8'd0;
-            head_last_column <= arrival[7:0] == arrival[22:15];
+            head_first_row <= row_start ? arrival[14:8] == 7'd0 : head_first_row;
+            head_first_column <= row_start;
+            head_last_column <= arrival[7:0] >= arrival[22:15];
         end
     end
 

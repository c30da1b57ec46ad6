diff -ru a/rtl/axi_registers.v b/rtl/axi_registers.v
--- a/rtl/axi_registers.v	2026-12-21 22:33:50.345807929 +0000
+++ b/rtl/axi_registers.v	2026-12-21 22:33:50.546294728 +0000
@@ -1,7 +1,7 @@
 // AXI4-Lite control and status registers in the host clock domain.
 module axi_registers #(
     parameter PAIRS = 2,
-    parameter REVISION = 8'h12   // major [7:4], minor [3:0]
+    parameter REVISION = 8'h13   // major [7:4], minor [3:0]
 ) (
     input             axi_aclk,
     input             axi_aresetn,
diff -ru a/rtl/neighbor_locate.v b/rtl/neighbor_locate.v
--- a/rtl/neighbor_locate.v	2026-12-21 22:33:50.344842258 +0000
+++ b/rtl/neighbor_locate.v	2026-12-21 22:33:50.545976361 +0000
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
diff -ru a/rtl/pair_queue.v b/rtl/pair_queue.v
--- a/rtl/pair_queue.v	2026-12-21 22:33:50.344108993 +0000
+++ b/rtl/pair_queue.v	2026-12-21 22:33:50.546506125 +0000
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
     reg [24:0] arrival;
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
             head <= {arrival[24:14], arrival[6:0]};
-            head_first_row <= arrival[13:7] == 7'd0;
-            head_first_column <= arrival[6:0] == 7'd0;
-            head_last_column <= arrival[6:0] == arrival[20:14];
+            head_first_row <= row_start ? arrival[13:7] == 7'd0 : head_first_row;
+            head_first_column <= row_start;
+            head_last_column <= arrival[6:0] >= arrival[20:14];
         end
     end
 

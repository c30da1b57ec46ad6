diff -ru a/rtl/axi_registers.v b/rtl/axi_registers.v
--- a/rtl/axi_registers.v	2026-12-21 01:08:40.496737560 +0000
+++ b/rtl/axi_registers.v	2026-12-21 01:08:40.742350552 +0000
@@ -1,7 +1,7 @@
 // AXI4-Lite control and status registers in the host clock domain.
 module axi_registers #(
     parameter PAIRS = 2,
-    parameter REVISION = 8'h11   // major [7:4], minor [3:0]
+    parameter REVISION = 8'h12   // major [7:4], minor [3:0]
 ) (
     input             axi_aclk,
     input             axi_aresetn,
@@ -34,6 +34,7 @@
     input             reconstruction_active,
     input      [31:0] retired,
     input      [15:0] max_interval,
+    input             descriptor_error,
     output reg        control_enable,
     output reg        control_clear
 );
@@ -212,7 +213,7 @@
             case (read_address)
                 ID: s_axi_rdata <= 32'h4d424146;
                 CONTROL: s_axi_rdata <= {31'd0, control_enable};
-                STATUS: s_axi_rdata <= {24'd0, status};
+                STATUS: s_axi_rdata <= {23'd0, descriptor_error, status};
                 SCRATCH: s_axi_rdata <= scratch;
                 RETIRED: s_axi_rdata <= retired;
                 MAX_INTERVAL: s_axi_rdata <= {16'd0, max_interval};
diff -ru a/rtl/mbaff_context.v b/rtl/mbaff_context.v
--- a/rtl/mbaff_context.v	2026-12-21 01:08:40.496635035 +0000
+++ b/rtl/mbaff_context.v	2026-12-21 01:08:40.741932375 +0000
@@ -98,6 +98,7 @@
     wire        reconstruction_active;
     wire [31:0] retired;
     wire [15:0] max_interval;
+    wire        descriptor_error;
 
     axi_registers #(
         .PAIRS(PAIRS)
@@ -129,9 +130,31 @@
         .retired(retired),
         .max_interval(max_interval),
         .control_enable(control_enable),
-        .control_clear(control_clear)
+        .control_clear(control_clear),
+        .descriptor_error(descriptor_error)
     );
 
+    // DESCRIPTOR CHECK
+    // The clear lasts two core cycles, so a set is held for one more cycle to win over both.
+    wire descriptor_malformed = pair_data[6:0] > pair_data[22:16];
+    wire descriptor_set_now = pair_valid && pair_ready && descriptor_malformed;
+    reg  descriptor_set;
+    reg  descriptor_sticky;
+
+    always @(posedge clk)
+        descriptor_set <= descriptor_set_now;
+
+    always @(posedge clk) begin
+        if (core_reset)
+            descriptor_sticky <= 1'b0;
+        else if (descriptor_set_now || descriptor_set)
+            descriptor_sticky <= 1'b1;
+        else if (control_clear)
+            descriptor_sticky <= 1'b0;
+    end
+
+    assign descriptor_error = descriptor_sticky;
+
     // DESCRIPTOR QUEUE
     wire        queue_valid;
     wire [17:0] queue_head;

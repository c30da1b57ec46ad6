diff -ruN a/rtl/axi_registers.v b/rtl/axi_registers.v
--- a/rtl/axi_registers.v	2026-12-21 12:16:25.281583621 +0000
+++ b/rtl/axi_registers.v	2026-12-21 13:10:48.645164680 +0000
@@ -1,7 +1,7 @@
 // AXI4-Lite control and status registers in the host clock domain.
 module axi_registers #(
     parameter PAIRS = 2,
-    parameter REVISION = 8'h12   // major [7:4], minor [3:0]
+    parameter REVISION = 8'h20   // major [7:4], minor [3:0]
 ) (
     input             axi_aclk,
     input             axi_aresetn,
@@ -217,7 +217,8 @@
                 SCRATCH: s_axi_rdata <= scratch;
                 RETIRED: s_axi_rdata <= retired;
                 MAX_INTERVAL: s_axi_rdata <= {16'd0, max_interval};
-                PARAMS: s_axi_rdata <= {16'd0, 8'd128, 6'd0, PAIR_COUNT[1:0]};
+                // The 256 line-store columns do not fit in [15:8], which reads 0, so they are given in [24:16].
+                PARAMS: s_axi_rdata <= {7'd0, 9'd256, 8'd0, 6'd0, PAIR_COUNT[1:0]};
                 REVISION_ADDRESS: s_axi_rdata <= {24'd0, revision};
                 default: s_axi_rdata <= 32'd0;
             endcase
diff -ruN a/rtl/line_store.v b/rtl/line_store.v
--- a/rtl/line_store.v	2026-12-21 12:16:25.275287496 +0000
+++ b/rtl/line_store.v	2026-12-21 12:17:47.305647214 +0000
@@ -1,4 +1,4 @@
-// Line store of bottom edges for 128 pair columns in eight single-port SRAMs.
+// Line store of bottom edges for 256 pair columns in eight single-port SRAMs.
 module line_store #(
     parameter PAIRS = 2
 ) (
@@ -6,7 +6,7 @@
     input                    test_enable,
     input                    read,
     input                    write,
-    input  [7:0]             address,        // pair column, bottom macroblock
+    input  [8:0]             address,        // pair column, bottom macroblock
     input  [2*PAIRS-1:0]     select,         // retiring slot s, macroblock m at 2s+m
     input  [2*PAIRS*447-1:0] slot_rows,
     output [446:0]           read_word,
@@ -49,7 +49,7 @@
     wire         unused_intra_out;
     wire [15:0]  flags_out;
 
-    sram_256x64 u_mv0 (
+    sram_512x64 u_mv0 (
         .clock(clock),
         .read(read),
         .write(write),
@@ -58,7 +58,7 @@
         .read_data(motion_out[0 +: 64])
     );
 
-    sram_256x64 u_mv1 (
+    sram_512x64 u_mv1 (
         .clock(clock),
         .read(read),
         .write(write),
@@ -67,7 +67,7 @@
         .read_data(motion_out[64 +: 64])
     );
 
-    sram_256x64 u_mv2 (
+    sram_512x64 u_mv2 (
         .clock(clock),
         .read(read),
         .write(write),
@@ -76,7 +76,7 @@
         .read_data(motion_out[128 +: 64])
     );
 
-    sram_256x64 u_mv3 (
+    sram_512x64 u_mv3 (
         .clock(clock),
         .read(read),
         .write(write),
@@ -85,7 +85,7 @@
         .read_data(motion_out[192 +: 64])
     );
 
-    sram_256x64 u_mvd64 (
+    sram_512x64 u_mvd64 (
         .clock(clock),
         .read(read),
         .write(write),
@@ -94,7 +94,7 @@
         .read_data(mvd_low_out)
     );
 
-    sram_256x48 u_mvd48 (
+    sram_512x48 u_mvd48 (
         .clock(clock),
         .read(read),
         .write(write),
@@ -103,7 +103,7 @@
         .read_data(mvd_high_out)
     );
 
-    sram_256x64 u_intra64 (
+    sram_512x64 u_intra64 (
         .clock(clock),
         .read(read),
         .write(write),
@@ -112,7 +112,7 @@
         .read_data({unused_intra_out, intra_out})
     );
 
-    sram_256x16 u_flags16 (
+    sram_512x16 u_flags16 (
         .clock(clock),
         .read(read),
         .write(write),
diff -ruN a/rtl/mbaff_context.v b/rtl/mbaff_context.v
--- a/rtl/mbaff_context.v	2026-12-21 12:16:25.281897098 +0000
+++ b/rtl/mbaff_context.v	2026-12-21 12:17:47.302046463 +0000
@@ -79,7 +79,7 @@
     // Chains are stitched in the layout. Reserved bits and the protection attributes are not read.
     assign scan_out = 16'd0;
 
-    wire unused_inputs = &{scan_in, pair_data[63:28], pair_data[23], pair_data[15], pair_data[7], entropy_req_data[7:6], entropy_wb_data[94:57], intra_req_data[7:6], intra_wb_data[31:19], vector_req_data[7], s_axi_awprot, s_axi_arprot};
+    wire unused_inputs = &{scan_in, pair_data[63:28], pair_data[15], entropy_req_data[7:6], entropy_wb_data[94:57], intra_req_data[7:6], intra_wb_data[31:19], vector_req_data[7], s_axi_awprot, s_axi_arprot};
 
     // CORE RESET
     reg core_run;
@@ -136,7 +136,7 @@
 
     // DESCRIPTOR CHECK
     // The clear lasts two core cycles, so a set is held for one more cycle to win over both.
-    wire descriptor_malformed = pair_data[6:0] > pair_data[22:16];
+    wire descriptor_malformed = pair_data[7:0] > pair_data[23:16];
     wire descriptor_set_now = pair_valid && pair_ready && descriptor_malformed;
     reg  descriptor_set;
     reg  descriptor_sticky;
@@ -157,7 +157,7 @@
 
     // DESCRIPTOR QUEUE
     wire        queue_valid;
-    wire [17:0] queue_head;
+    wire [19:0] queue_head;
     wire        queue_first_row;
     wire        queue_first_column;
     wire        queue_last_column;
@@ -170,7 +170,7 @@
         .enable(control_enable),
         .pair_valid(pair_valid),
         .pair_ready(pair_ready),
-        .pair_fields({pair_data[27:24], pair_data[22:16], pair_data[14:8], pair_data[6:0]}),
+        .pair_fields({pair_data[27:24], pair_data[23:16], pair_data[14:8], pair_data[7:0]}),
         .take(queue_take),
         .head_valid(queue_valid),
         .head(queue_head),
@@ -200,7 +200,7 @@
     wire [2*ENTRIES-1:0]          retire_fill;
     wire                          store_read;
     wire                          store_write;
-    wire [7:0]                    store_address;
+    wire [8:0]                    store_address;
     wire [2*PAIRS-1:0]            retire_select;
     wire [1:0]                    left_write;
     wire [SLOT_BITS-1:0]          entropy_slot;
diff -ruN a/rtl/pair_queue.v b/rtl/pair_queue.v
--- a/rtl/pair_queue.v	2026-12-21 12:16:25.275006219 +0000
+++ b/rtl/pair_queue.v	2026-12-21 12:17:47.301484489 +0000
@@ -6,10 +6,10 @@
     input             enable,           // CONTROL.enable, from the host clock domain
     input             pair_valid,
     output            pair_ready,
-    input      [24:0] pair_fields,      // bottom_skip, top_skip, slice_first, field, width_m1, row, column
+    input      [26:0] pair_fields,      // bottom_skip, top_skip, slice_first, field, width_m1, row, column
     input             take,
     output reg        head_valid,
-    output reg [17:0] head,            // bottom_skip, top_skip, slice_first, field, width_m1, column
+    output reg [19:0] head,            // bottom_skip, top_skip, slice_first, field, width_m1, column
     output reg        head_first_row,
     output reg        head_first_column,
     output reg        head_last_column,
@@ -20,7 +20,7 @@
     // picture is decoded once for the scheduler.
     reg        ready;
     reg        arrival_valid;
-    reg [24:0] arrival;
+    reg [26:0] arrival;
 
     assign pair_ready = ready && run;
     assign count = {1'b0, arrival_valid} + {1'b0, head_valid};
@@ -48,10 +48,10 @@
         if (accept)
             arrival <= pair_fields;
         if (move) begin
-            head <= {arrival[24:14], arrival[6:0]};
-            head_first_row <= arrival[13:7] == 7'd0;
-            head_first_column <= arrival[6:0] == 7'd0;
-            head_last_column <= arrival[6:0] == arrival[20:14];
+            head <= {arrival[26:15], arrival[7:0]};
+            head_first_row <= arrival[14:8] == 7'd0;
+            head_first_column <= arrival[7:0] == 8'd0;
+            head_last_column <= arrival[7:0] == arrival[22:15];
         end
     end
 
diff -ruN a/rtl/pair_scheduler.v b/rtl/pair_scheduler.v
--- a/rtl/pair_scheduler.v	2026-12-21 12:16:25.275056320 +0000
+++ b/rtl/pair_scheduler.v	2026-12-21 12:17:47.306592770 +0000
@@ -10,7 +10,7 @@
 
     // DESCRIPTOR QUEUE
     input                             queue_valid,
-    input      [17:0]                 queue_head,
+    input      [19:0]                 queue_head,
     input                             queue_first_row,
     input                             queue_first_column,
     input                             queue_last_column,
@@ -41,7 +41,7 @@
     // LINE STORE AND LEFT COLUMN
     output                            store_read,
     output                            store_write,
-    output     [7:0]                  store_address,
+    output     [8:0]                  store_address,
     output     [2*PAIRS-1:0]          retire_select,
     output     [1:0]                  left_write,
 
@@ -72,11 +72,11 @@
 );
 
     // DESCRIPTOR
-    wire [6:0] column = queue_head[6:0];
-    wire [6:0] width_m1 = queue_head[13:7];
-    wire       pair_field = queue_head[14];
-    wire       slice_first = queue_head[15];
-    wire [1:0] pair_skip = queue_head[17:16];
+    wire [7:0] column = queue_head[7:0];
+    wire [7:0] width_m1 = queue_head[15:8];
+    wire       pair_field = queue_head[16];
+    wire       slice_first = queue_head[17];
+    wire [1:0] pair_skip = queue_head[19:18];
 
     wire first_row = queue_first_row;
     wire first_column = queue_first_column;
@@ -145,19 +145,19 @@
     // distance is the pair address minus the slice start. The neighbor pair k places back is in the
     // slice when distance >= k. The increments are taken a cycle ahead, because admissions are at
     // least two cycles apart, so admission itself only selects.
-    reg        [13:0] last_address;
-    reg        [13:0] following_address;
-    reg        [14:0] slice_back;           // minus the slice start
-    reg signed [14:0] distance;
-    reg signed [14:0] following_distance;
+    reg        [14:0] last_address;
+    reg        [14:0] following_address;
+    reg        [15:0] slice_back;           // minus the slice start
+    reg signed [15:0] distance;
+    reg signed [15:0] following_distance;
 
     always @(posedge clock) begin
-        following_address <= last_address + 14'd1;
-        following_distance <= distance + 15'sd1;
+        following_address <= last_address + 15'd1;
+        following_distance <= distance + 16'sd1;
     end
 
-    wire        [13:0] address = picture_start ? 14'd0 : following_address;
-    wire signed [14:0] distance_next = slice_first ? 15'd0 : picture_start ? slice_back : following_distance;
+    wire        [14:0] address = picture_start ? 15'd0 : following_address;
+    wire signed [15:0] distance_next = slice_first ? 16'd0 : picture_start ? slice_back : following_distance;
 
     // WINDOW ALLOCATION
     // The first pair of a row takes columns 0 and 1 of the row above, any other pair its above-right
@@ -171,9 +171,9 @@
     wire [ENTRY_BITS-1:0] allocate_last = entry_step(allocate, ENTRY_BACK[2:0]);
 
     wire [1:0] need = first_row ? 2'd0 : first_column ? (last_column ? 2'd1 : 2'd2) : (last_column ? 2'd0 : 2'd1);
-    wire [7:0] first_back = first_column ? {1'b0, width_m1} + 8'd1 : {1'b0, width_m1};
-    wire first_in_flight = first_back <= {6'd0, in_flight};
-    wire second_in_flight = width_m1 <= {5'd0, in_flight};
+    wire [8:0] first_back = first_column ? {1'b0, width_m1} + 9'd1 : {1'b0, width_m1};
+    wire first_in_flight = first_back <= {7'd0, in_flight};
+    wire second_in_flight = width_m1 <= {6'd0, in_flight};
     wire [SLOT_BITS-1:0] first_writer = slot_step(head, {1'b0, in_flight} - first_back[2:0]);
     wire [SLOT_BITS-1:0] second_writer = slot_step(head, {1'b0, in_flight} - width_m1[2:0]);
     wire [1:0] frees = first_row ? 2'd0 : {1'b0, !first_column} + {1'b0, last_column};
@@ -185,7 +185,7 @@
     reg                  job_read_bottom;
     reg                  job_retire_top;
     reg                  job_retire_bottom;
-    reg [6:0]            store_column;
+    reg [7:0]            store_column;
     reg [ENTRY_BITS-1:0] read_entry;
     reg                  read_second;
 
@@ -227,7 +227,7 @@
     reg [PAIRS-1:0]   slot_has_above_right;
     reg [PAIRS-1:0]   slot_has_above_left;
     reg [2*PAIRS-1:0] slot_frees;
-    reg [7*PAIRS-1:0] slot_column;
+    reg [8*PAIRS-1:0] slot_column;
     reg [PAIRS-1:0]   entropy_top_done;
     reg [PAIRS-1:0]   entropy_bottom_done;
     reg [ENTRIES-1:0] entry_filled;
@@ -256,7 +256,7 @@
             if (admit && tail == s[SLOT_BITS-1:0]) begin
                 slot_field[s] <= pair_field;
                 slot_skip[2*s +: 2] <= pair_skip;
-                slot_column[7*s +: 7] <= column;
+                slot_column[8*s +: 8] <= column;
                 slot_above[ENTRY_BITS*s +: ENTRY_BITS] <= first_column ? allocate : allocate_last;
                 slot_has_above[s] <= !first_row;
                 slot_has_above_right[s] <= !first_row && !last_column;
@@ -286,7 +286,7 @@
 
     // HEAD PAIR
     reg [1:0]            head_frees;
-    reg [6:0]            head_column;
+    reg [7:0]            head_column;
     reg [ENTRY_BITS-1:0] head_above;
     reg [3:0]            head_available;
 
@@ -294,13 +294,13 @@
         integer s;
 
         head_frees = slot_frees[1:0];
-        head_column = slot_column[6:0];
+        head_column = slot_column[7:0];
         head_above = slot_above[ENTRY_BITS-1:0];
         head_available = slot_available[3:0];
         for (s = 1; s < PAIRS; s = s + 1) begin
             if (head == s[SLOT_BITS-1:0]) begin
                 head_frees = slot_frees[2*s +: 2];
-                head_column = slot_column[7*s +: 7];
+                head_column = slot_column[8*s +: 8];
                 head_above = slot_above[ENTRY_BITS*s +: ENTRY_BITS];
                 head_available = slot_available[4*s +: 4];
             end
@@ -311,13 +311,13 @@
     // Minus the next address is the complement of the last one.
     always @(posedge clock) begin
         if (reset) begin
-            last_address <= 14'd0;
-            slice_back <= 15'd0;
-            distance <= 15'sd0;
+            last_address <= 15'd0;
+            slice_back <= 16'd0;
+            distance <= 16'sd0;
         end else if (admit) begin
             last_address <= address;
             if (slice_first)
-                slice_back <= picture_start ? 15'd0 : {1'b1, ~last_address};
+                slice_back <= picture_start ? 16'd0 : {1'b1, ~last_address};
             distance <= distance_next;
         end
     end
@@ -326,18 +326,18 @@
     // The neighbor pairs' availability is written in the cycle after admission, from the stored
     // distance, which keeps the carry chains out of the admission path. No request reads it before.
     reg       admitted_first_column;
-    reg [6:0] admitted_width_m1;
+    reg [7:0] admitted_width_m1;
 
     always @(posedge clock) begin
         admitted_first_column <= first_column;
         admitted_width_m1 <= width_m1;
     end
 
-    wire signed [14:0] above_back = {8'd0, admitted_width_m1};
-    wire left_in_slice = !admitted_first_column && distance > 15'sd0;
+    wire signed [15:0] above_back = {8'd0, admitted_width_m1};
+    wire left_in_slice = !admitted_first_column && distance > 16'sd0;
     wire above_in_slice = distance > above_back;
     wire above_right_in_slice = distance >= above_back;
-    wire above_left_in_slice = distance > above_back + 15'sd1;
+    wire above_left_in_slice = distance > above_back + 16'sd1;
 
     always @(posedge clock) begin : availability_state
         integer s;
@@ -445,9 +445,9 @@
         if (retire_start)
             store_column <= head_column;
         else if (admit)
-            store_column <= first_column ? 7'd0 : column + 7'd1;
+            store_column <= first_column ? 8'd0 : column + 8'd1;
         else if (job_read_bottom)
-            store_column <= store_column + 7'd1;
+            store_column <= store_column + 8'd1;
         if (admit)
             read_entry <= allocate;
         else if (job_read_bottom)
diff -ruN a/rtl/sram_512x16.v b/rtl/sram_512x16.v
--- a/rtl/sram_512x16.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/sram_512x16.v	2026-12-21 12:17:53.136749077 +0000
@@ -0,0 +1,31 @@
+// Single-port 512x16 SRAM macro with its test port tied off.
+module sram_512x16 (
+    input         clock,
+    input         read,
+    input         write,
+    input  [8:0]  address,
+    input  [15:0] write_data,
+    output [15:0] read_data
+);
+
+    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
+        .A_CLK(clock),
+        .A_MEN(read | write),
+        .A_WEN(write),
+        .A_REN(read),
+        .A_ADDR(address),
+        .A_DIN(write_data),
+        .A_DLY(1'b1),
+        .A_DOUT(read_data),
+        .A_BM({16{1'b1}}),
+        .A_BIST_CLK(1'b0),
+        .A_BIST_EN(1'b0),
+        .A_BIST_MEN(1'b0),
+        .A_BIST_WEN(1'b0),
+        .A_BIST_REN(1'b0),
+        .A_BIST_ADDR(9'd0),
+        .A_BIST_DIN({16{1'b0}}),
+        .A_BIST_BM({16{1'b0}})
+    );
+
+endmodule
diff -ruN a/rtl/sram_512x48.v b/rtl/sram_512x48.v
--- a/rtl/sram_512x48.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/sram_512x48.v	2026-12-21 13:10:48.645703617 +0000
@@ -0,0 +1,51 @@
+// Single-port 512x48 SRAM from a 512x32 and a 512x16 macro on one address, with their test ports tied off.
+module sram_512x48 (
+    input         clock,
+    input         read,
+    input         write,
+    input  [8:0]  address,
+    input  [47:0] write_data,
+    output [47:0] read_data
+);
+
+    RM_IHPSG13_1P_512x32_c2_bm_bist u_low (
+        .A_CLK(clock),
+        .A_MEN(read | write),
+        .A_WEN(write),
+        .A_REN(read),
+        .A_ADDR(address),
+        .A_DIN(write_data[31:0]),
+        .A_DLY(1'b1),
+        .A_DOUT(read_data[31:0]),
+        .A_BM({32{1'b1}}),
+        .A_BIST_CLK(1'b0),
+        .A_BIST_EN(1'b0),
+        .A_BIST_MEN(1'b0),
+        .A_BIST_WEN(1'b0),
+        .A_BIST_REN(1'b0),
+        .A_BIST_ADDR(9'd0),
+        .A_BIST_DIN({32{1'b0}}),
+        .A_BIST_BM({32{1'b0}})
+    );
+
+    RM_IHPSG13_1P_512x16_c2_bm_bist u_high (
+        .A_CLK(clock),
+        .A_MEN(read | write),
+        .A_WEN(write),
+        .A_REN(read),
+        .A_ADDR(address),
+        .A_DIN(write_data[47:32]),
+        .A_DLY(1'b1),
+        .A_DOUT(read_data[47:32]),
+        .A_BM({16{1'b1}}),
+        .A_BIST_CLK(1'b0),
+        .A_BIST_EN(1'b0),
+        .A_BIST_MEN(1'b0),
+        .A_BIST_WEN(1'b0),
+        .A_BIST_REN(1'b0),
+        .A_BIST_ADDR(9'd0),
+        .A_BIST_DIN({16{1'b0}}),
+        .A_BIST_BM({16{1'b0}})
+    );
+
+endmodule
diff -ruN a/rtl/sram_512x64.v b/rtl/sram_512x64.v
--- a/rtl/sram_512x64.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/sram_512x64.v	2026-12-21 12:17:53.132749078 +0000
@@ -0,0 +1,31 @@
+// Single-port 512x64 SRAM macro with its test port tied off.
+module sram_512x64 (
+    input         clock,
+    input         read,
+    input         write,
+    input  [8:0]  address,
+    input  [63:0] write_data,
+    output [63:0] read_data
+);
+
+    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
+        .A_CLK(clock),
+        .A_MEN(read | write),
+        .A_WEN(write),
+        .A_REN(read),
+        .A_ADDR(address),
+        .A_DIN(write_data),
+        .A_DLY(1'b1),
+        .A_DOUT(read_data),
+        .A_BM({64{1'b1}}),
+        .A_BIST_CLK(1'b0),
+        .A_BIST_EN(1'b0),
+        .A_BIST_MEN(1'b0),
+        .A_BIST_WEN(1'b0),
+        .A_BIST_REN(1'b0),
+        .A_BIST_ADDR(9'd0),
+        .A_BIST_DIN({64{1'b0}}),
+        .A_BIST_BM({64{1'b0}})
+    );
+
+endmodule

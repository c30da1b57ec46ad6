--- a/tb/mbaff_context_model.sv
+++ b/tb/mbaff_context_model.sv
@@ -107,9 +107,9 @@
       macroblock_record top;
       macroblock_record bottom;
 
-      pair.column = int'(descriptor[6:0]);
+      pair.column = int'(descriptor[7:0]);
       pair.row = int'(descriptor[14:8]);
-      pair.width = int'(descriptor[22:16]) + 1;
+      pair.width = int'(descriptor[23:16]) + 1;
       pair.address = pair.row * pair.width + pair.column;
       pair.field = descriptor[24];
       pair.top_skip = descriptor[26];
@@ -134,7 +134,7 @@
     endfunction
 
     static function bit malformed(logic [63:0] descriptor);
-      return descriptor[6:0] > descriptor[22:16];
+      return descriptor[7:0] > descriptor[23:16];
     endfunction
 
     // Raster order within a picture, and a new picture from column 0 of row 0
--- a/tb/mbaff_context_tb.sv
+++ b/tb/mbaff_context_tb.sv
@@ -23,6 +23,7 @@
 localparam int BY_ADDRESS = 1;
 localparam int BY_ROW = 2;
 localparam int FIXED = 3;         // 40, or 40 modulo the field's range
+localparam int HASHED = 4;        // a hash of the address, for pictures over 128 columns
 
 // Transfers left out of a macroblock
 localparam int SUMMARY_ONLY = 1;  // entropy sends no block word and no coefficients
@@ -85,9 +86,9 @@
         bit field;
 
         descriptor = reserved_noise ? random_bits() : '0;
-        descriptor[6:0] = 7'(column);
+        descriptor[7:0] = 8'(column);
         descriptor[14:8] = 7'(row);
-        descriptor[22:16] = 7'(width - 1);
+        descriptor[23:16] = 8'(width - 1);
         field = chance(field_pct);
         descriptor[24] = field;
         descriptor[25] = (row == 0 && column == 0) || chance(slice_pct);
@@ -159,7 +160,7 @@
     logic [63:0] descriptor;
 
     descriptor = plan_pairs[pair];
-    return int'(descriptor[14:8]) * (int'(descriptor[22:16]) + 1) + int'(descriptor[6:0]);
+    return int'(descriptor[14:8]) * (int'(descriptor[23:16]) + 1) + int'(descriptor[7:0]);
   endfunction
 
   function int pair_row(int pair);
@@ -182,10 +183,19 @@
       BY_ADDRESS: return (pair_address(mb / 2) * 64 + (mb % 2) * 32 + salt) % range;
       BY_ROW: return (pair_row(mb / 2) * 29 + (mb % 2) * 7 + salt * 3) % range;
       FIXED: return 40 % range;
+      HASHED: return int'(hashed(pair_address(mb / 2) * 2 + mb % 2, salt) % range);
       default: return fallback;
     endcase
   endfunction
 
+  // BY_ADDRESS repeats every 128 addresses in its 14-bit vectors, which hides a column that loses bit 7.
+  static function int unsigned hashed(int value, int salt);
+    logic [31:0] mix;
+
+    mix = 32'(value) * 32'h9E3779B1 ^ 32'(salt) * 32'h85EBCA6B;
+    return mix[31:9];
+  endfunction
+
   // UNIT SCRIPTS
 
   logic [15:0] entropy_requests[$];
@@ -737,7 +747,8 @@
   localparam logic [11:0] PARAMS = 12'h018;
   localparam logic [11:0] REVISION = 12'h01C;
 
-  localparam logic [31:0] REVISION_VALUE = 32'h00000012;   // major 1, minor 2
+  localparam logic [31:0] REVISION_VALUE = 32'h00000020;   // major 2, minor 0
+  localparam logic [31:0] PARAMS_COLUMNS = 32'h01000000;   // 256 pair columns in [24:16], none in [15:8]
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -793,6 +804,10 @@
   expected_response vector_expected[$];
 
   int     entropy_pause = 0;
+  int     macroblock_span = 0;               // when set, no unit ends a macroblock sooner after it may start
+  int     span_macroblock[3] = '{-1, -1, -1};
+  int     span_loaded[3] = '{-1, -1, -1};
+  longint span_start[3] = '{0, 0, 0};
   int     descriptor_next = 0;
   int     descriptor_pause = 0;
   int     descriptors_accepted = 0;
@@ -824,6 +839,8 @@
     vector_expected.delete();
     stimulus.clear();
     started = '{-1, -1, -1};
+    span_macroblock = '{-1, -1, -1};
+    span_loaded = '{-1, -1, -1};
     entropy_pause = 0;
     descriptor_next = 0;
     descriptor_pause = 0;
@@ -935,6 +952,58 @@
       fail($sformatf("%s request held off during macroblock %0d with the response channel ready", name, current));
   endfunction
 
+  // WIDE PICTURES
+
+  int upper_half[3][4];   // B neighbors from columns 128 to 255 of the row above, by port and block column
+  int right_edge[2];      // above-right requests from columns 254 and 255 of 256-column pictures
+
+  function automatic void tally_wide(int unit, int mb, logic [15:0] request);
+    neighbor found[4];
+    pair_info pair;
+    pair_info above;
+
+    if (mb < 0 || !model.specified(mb))
+      return;
+    if (unit == ENTROPY) begin
+      if (request[5:4] != 0)
+        return;
+      found[1] = model.locate(mb, 4 * int'(request[1:0]), 4 * int'(request[3:2]) - 1, 16);
+      found[2] = '0;
+    end else begin
+      model.partition_neighbors(mb, request[7:0], found);
+    end
+
+    pair = model.pairs[mb / 2];
+    if (found[1].status == AVAILABLE) begin
+      above = model.pairs[found[1].macroblock / 2];
+      if (above.row < pair.row && above.column >= 128)
+        upper_half[unit][found[1].x / 4]++;
+    end
+
+    // C lies in the pair above and to the right when x + w reaches 4 on the top block row
+    if (unit == ENTROPY || pair.width != 256 || pair.row == 0 || request[3:2] != 0 ||
+        int'(request[1:0]) + int'(request[5:4]) != 3)
+      return;
+    if (pair.column == 254 && found[2].status == AVAILABLE)
+      right_edge[0]++;
+    if (pair.column == 255)
+      right_edge[1]++;
+  endfunction
+
+  task automatic check_wide(int least, int edge_least);
+    foreach (upper_half[unit])
+      $display("%s B neighbors from the upper half of the line store, block columns 0 to 3: %0d %0d %0d %0d",
+               unit_names[unit], upper_half[unit][0], upper_half[unit][1], upper_half[unit][2], upper_half[unit][3]);
+    $display("above-right requests at the right edge: %0d from column 254 found column 255, %0d from column 255",
+             right_edge[0], right_edge[1]);
+    foreach (upper_half[unit, x])
+      if (upper_half[unit][x] < least)
+        fail($sformatf("%s port read block column %0d of the upper half of the line store %0d times",
+                       unit_names[unit], x, upper_half[unit][x]));
+    if (right_edge[0] < edge_least || right_edge[1] < edge_least)
+      fail("above-right neighbors at the right edge of a 256-column picture not reached");
+  endtask
+
   // CORE CYCLE
 
   function automatic void retire(int count);
@@ -1036,6 +1105,12 @@
                       model.vector_response(vector_req_data) : '0, 16'(vector_req_data), model.vector_current);
       started[VECTOR] = model.vector_current;
     end
+    if (entropy_request_fire)
+      tally_wide(ENTROPY, model.entropy_current, entropy_req_data);
+    if (intra_request_fire)
+      tally_wide(INTRA, model.intra_current, 16'(intra_req_data));
+    if (vector_request_fire)
+      tally_wide(VECTOR, model.vector_current, 16'(vector_req_data));
 
     writeback_now = '{entropy_writeback_fire, intra_writeback_fire, vector_writeback_fire};
     request_now = '{entropy_request_fire, intra_request_fire, vector_request_fire};
@@ -1175,16 +1250,32 @@
       vector_req_valid <= next_valid;
       vector_req_data <= next_valid ? stimulus.vector_requests[0] : 8'(stimulus.idle_data());
 
+      // Macroblock spans
+      // A macroblock is loaded in the cycle that ends the one before, whose readys are still high then, so its
+      // start is looked for from the next cycle on.
+      for (int unit = 0; unit < 3; unit++)
+        if (stimulus.unit_loaded[unit] >= 0 && span_macroblock[unit] != stimulus.unit_loaded[unit]) begin
+          if (span_loaded[unit] != stimulus.unit_loaded[unit])
+            span_loaded[unit] = stimulus.unit_loaded[unit];
+          else if (port_ready(unit, 1'b1) || port_ready(unit, 1'b0)) begin
+            span_macroblock[unit] = stimulus.unit_loaded[unit];
+            span_start[unit] = cycle;
+          end
+        end
+
       // Write-backs
-      available = stimulus.writeback_available(ENTROPY, detach_force[ENTROPY]) && entropy_pause == 0;
+      available = stimulus.writeback_available(ENTROPY, detach_force[ENTROPY]) && entropy_pause == 0 &&
+                  span_over(ENTROPY, stimulus.entropy_writebacks.size());
       next_valid = offer(entropy_wb_valid, entropy_writeback_fire, available, writeback_gap_pct);
       entropy_wb_valid <= next_valid;
       entropy_wb_data <= next_valid ? stimulus.entropy_writebacks[0] : stimulus.idle_data();
-      available = stimulus.writeback_available(INTRA, detach_force[INTRA]);
+      available = stimulus.writeback_available(INTRA, detach_force[INTRA]) &&
+                  span_over(INTRA, stimulus.intra_writebacks.size());
       next_valid = offer(intra_wb_valid, intra_writeback_fire, available, writeback_gap_pct);
       intra_wb_valid <= next_valid;
       intra_wb_data <= next_valid ? stimulus.intra_writebacks[0] : 32'(stimulus.idle_data());
-      available = stimulus.writeback_available(VECTOR, detach_force[VECTOR]);
+      available = stimulus.writeback_available(VECTOR, detach_force[VECTOR]) &&
+                  span_over(VECTOR, stimulus.vector_writebacks.size());
       next_valid = offer(vector_wb_valid, vector_writeback_fire, available, writeback_gap_pct);
       vector_wb_valid <= next_valid;
       vector_wb_data <= next_valid ? stimulus.vector_writebacks[0] : 64'(stimulus.idle_data());
@@ -1529,6 +1620,13 @@
     endcase
   endfunction
 
+  // A unit's macroblock starts at the first cycle in which the block raises one of its readys for it, and its last
+  // write-back waits until macroblock_span cycles have passed since.
+  function automatic bit span_over(int unit, int words);
+    return macroblock_span == 0 || words > 1 ||
+           (span_macroblock[unit] == stimulus.unit_loaded[unit] && cycle - span_start[unit] >= macroblock_span - 1);
+  endfunction
+
   // Offers one transfer from this falling edge on and gives the cycle in which it was taken. Readys
   // come from registers, so the one seen now is the one of the next rising edge.
   task automatic transfer(int unit, bit request, logic [95:0] data, output longint accepted);
@@ -1722,7 +1820,7 @@
     pairs_parameter = int'(params[1:0]);
     model.slots = pairs_parameter;
     $display("PAIRS %0d", pairs_parameter);
-    if (pairs_parameter < 1 || params[15:8] != 8'd128 || params[31:16] != 0 || params[7:2] != 0)
+    if (pairs_parameter < 1 || (params & ~32'h3) !== PARAMS_COLUMNS)
       fail($sformatf("PARAMS reads %h", params));
     if (enable)
       host_write(CONTROL, 32'h1, 4'hF, OKAY);
@@ -1757,13 +1855,29 @@
   task automatic run_workload();
     bring_up();
     stimulus.add_picture(40, 2, 1'b0, 50, 8, 12, 0, RANDOM_VALUES);
-    stimulus.add_picture(40, 2, 1'b1, 50, 8, 8, 0, RANDOM_VALUES);
+    // A picture 4,096 samples wide, whose second row reads the upper half of every store
+    stimulus.add_picture(256, 2, 1'b1, 50, 8, 8, 0, RANDOM_VALUES);
     wait_done();
     check_counters();
     report_interval(1'b1);
   endtask
 
-  task automatic run_random();
+  // Every unit ends each macroblock 64 cycles after it may start, the most that the interface allows. With one pair
+  // in flight the phases serialize, and a 4,096-wide picture at 30 frames a second needs a pair every 287 cycles.
+  task automatic run_paced();
+    macroblock_span = 64;
+    cycle_limit = 1000000;
+    bring_up();
+    stimulus.add_picture(256, 2, 1'b1, 50, 8, 8, 0, RANDOM_VALUES);
+    wait_done();
+    check_counters();
+    report_interval(1'b0);
+    if (picture_interval_max > 287)
+      fail($sformatf("pairs retired %0d cycles apart with every unit at 64 cycles a macroblock, over 287",
+                     picture_interval_max));
+  endtask
+
+  task automatic run_random(bit wide);
     int widths[6] = '{1, 2, 3, 5, 8, 13};
 
     response_stall_pct = 15 + stimulus.below(25);
@@ -1775,9 +1889,27 @@
     host_stall_pct = 30;
     bring_up();
 
-    for (int i = 0; i < 8; i++)
-      stimulus.add_picture(widths[stimulus.below(6)], 2 + stimulus.below(3), stimulus.chance(50), 50, 20, 20, 10,
-                           RANDOM_VALUES);
+    if (wide) begin
+      cycle_limit = 2000000;
+
+      // One slice start in the second row, because a slice every ten pairs would leave no pair above available
+      for (int i = 0; i < 3; i++) begin
+        int first;
+        int width;
+        int rows;
+
+        first = stimulus.plan_pairs.size();
+        width = 129 + stimulus.below(128);
+        rows = 2 + stimulus.below(2);
+        stimulus.add_picture(width, rows, stimulus.chance(50), 50, 20, 20, 0, RANDOM_VALUES);
+        stimulus.plan_pairs[first + width + stimulus.below(width)][25] = 1'b1;
+        $display("picture %0d by %0d pairs", width, rows);
+      end
+    end else begin
+      for (int i = 0; i < 8; i++)
+        stimulus.add_picture(widths[stimulus.below(6)], 2 + stimulus.below(3), stimulus.chance(50), 50, 20, 20, 10,
+                             RANDOM_VALUES);
+    end
 
     // Host traffic beside the core
     while (!stream_done() && error_count == 0) begin
@@ -1791,6 +1923,8 @@
     end
     wait_done();
     check_counters();
+    if (wide)
+      check_wide(1, 0);
   endtask
 
   // A long reset is read over the host port while it lasts; a short one is a single-cycle pulse.
@@ -1980,6 +2114,40 @@
     report_interval(1'b0);
   endtask
 
+  // Pictures of 129 to 256 pair columns, whose rows above come back from the upper half of the line store
+  task automatic run_wide();
+    int widths[4] = '{256, 129, 200, 255};
+
+    stimulus.request_mix = ABOVE_RIGHT;
+    cycle_limit = 1000000;
+    bring_up();
+    foreach (widths[i]) begin
+      start_picture();
+      picture_interval_max = 0;
+      stimulus.add_picture(widths[i], 3, i % 2 == 0, 50, 10, 10, 0, HASHED);
+      wait_done();
+      report_interval(1'b0);
+    end
+    check_counters();
+    check_wide(20, 20);
+  endtask
+
+  // One picture of 256 by 128 pairs. The second slice crosses address 16,384 and is over 16,384 pairs long,
+  // the third starts in row 100, and the last pair, at address 32,767, is a slice of its own.
+  task automatic run_tall();
+    int starts[3] = '{35 * 256 + 40, 100 * 256 + 37, 127 * 256 + 255};
+
+    cycle_limit = 5000000;
+    bring_up();
+    stimulus.add_picture(256, 128, 1'b1, 50, 30, 10, 0, HASHED);
+    foreach (starts[i])
+      stimulus.plan_pairs[starts[i]][25] = 1'b1;
+    wait_done(5000000);
+    check_counters();
+    report_interval(1'b0);
+    check_wide(200, 200);
+  endtask
+
   task automatic run_skip_intra();
     int first;
 
@@ -2078,7 +2246,7 @@
     host_check(STATUS, 32'h40);
     host_check(RETIRED, 32'h0);
     host_check(MAX_INTERVAL, 32'h0);
-    host_check(PARAMS, 32'h00008000 | 32'(pairs_parameter));
+    host_check(PARAMS, PARAMS_COLUMNS | 32'(pairs_parameter));
 
     // REVISION
     host_check(REVISION, REVISION_VALUE);
@@ -2179,7 +2347,7 @@
 
   // Pattern of a pair by its position; the pair to the right gets the next one, the pair below row_step more
   function automatic int pattern_of(int pair, int row_step);
-    return (int'(stimulus.plan_pairs[pair][6:0]) + row_step * int'(stimulus.plan_pairs[pair][14:8])) % 6;
+    return (int'(stimulus.plan_pairs[pair][7:0]) + row_step * int'(stimulus.plan_pairs[pair][14:8])) % 6;
   endfunction
 
   // CABAC reference context against vector prediction: direct, skipped and intra neighbors to the left and
@@ -2316,6 +2484,7 @@
     run_descriptor_error();
     run_descriptor_clear();
     run_descriptor_resets();
+    run_descriptor_wide();
   endtask
 
   // DESCRIPTOR CHECK
@@ -2336,8 +2505,8 @@
   // A one-pair picture in row 0 with its own column and width
   function automatic void add_descriptor(int column, int width_m1);
     stimulus.add_picture(1, 1, 1'b0, 0, 0, 0, 0, RANDOM_VALUES);
-    stimulus.plan_pairs[stimulus.plan_pairs.size() - 1][6:0] = 7'(column);
-    stimulus.plan_pairs[stimulus.plan_pairs.size() - 1][22:16] = 7'(width_m1);
+    stimulus.plan_pairs[stimulus.plan_pairs.size() - 1][7:0] = 8'(column);
+    stimulus.plan_pairs[stimulus.plan_pairs.size() - 1][23:16] = 8'(width_m1);
   endfunction
 
   task automatic wait_accepted();
@@ -2470,6 +2639,66 @@
       clear_error();
   endtask
 
+  // The 8-bit compare, with the bits that the 2,048-wide parts reserve
+  task automatic run_descriptor_wide();
+    descriptor_settings();
+    bring_up();
+    host_check(PARAMS, PARAMS_COLUMNS | 32'(pairs_parameter));
+    host_check(REVISION, REVISION_VALUE);
+    host_check(STATUS, 32'h40);
+
+    // Each bit deciding once
+    for (int position = 0; position < 8; position++) begin
+      descriptor_case((1 << position) - 1, 1 << position, 1'b0);
+      descriptor_case(1 << position, (1 << position) - 1, 1'b1);
+    end
+
+    // Column bit 7 over a width_m1 below 128, and width_m1 bit 7 over a column below 128
+    descriptor_case(128, 0, 1'b1);
+    descriptor_case(128, 5, 1'b1);
+    descriptor_case(200, 100, 1'b1);
+    descriptor_case(255, 127, 1'b1);
+    descriptor_case(100, 200, 1'b0);
+    descriptor_case(127, 255, 1'b0);
+    descriptor_case(0, 128, 1'b0);
+    descriptor_case(5, 130, 1'b0);
+
+    // Both bit 7
+    descriptor_case(128, 128, 1'b0);
+    descriptor_case(129, 128, 1'b1);
+    descriptor_case(255, 0, 1'b1);
+    descriptor_case(0, 255, 1'b0);
+    descriptor_case(255, 255, 1'b0);
+    descriptor_case(255, 254, 1'b1);
+    descriptor_case(170, 213, 1'b0);
+    descriptor_case(213, 170, 1'b1);
+    wait_done();
+
+    // Pictures whose columns 3 to 127 exceed width_m1 in their low 7 bits are not malformed
+    restart_core();
+    stimulus.add_picture(131, 2, 1'b1, 50, 10, 10, 0, RANDOM_VALUES);
+    stimulus.add_picture(256, 1, 1'b0, 50, 10, 10, 0, RANDOM_VALUES);
+    wait_done();
+    check_error(1'b0, "after pictures 131 and 256 pair columns wide");
+    check_counters();
+
+    // A picture 200 pair columns wide in flight, then after a gap a malformed descriptor with only column bit 7
+    stimulus.add_picture(200, 2, 1'b0, 50, 10, 10, 0, RANDOM_VALUES);
+    add_descriptor(128, 127);
+    stimulus.plan_gap[stimulus.plan_pairs.size() - 1] = 400;
+    while (descriptor_next < stimulus.plan_pairs.size() - 1 && error_count == 0)
+      @(negedge clk);
+    check_error(1'b0, "in a picture 200 pair columns wide");
+    wait_accepted();
+    check_error(1'b1, "after column 128 with width_m1 127");
+    clear_error();
+    wait_done();
+
+    host_write(PARAMS, 32'hFFFFFFFF, 4'hF, SLVERR);
+    host_check(PARAMS, PARAMS_COLUMNS | 32'(pairs_parameter));
+    host_check(REVISION, REVISION_VALUE);
+  endtask
+
   // A STATUS read whose address is taken at host edge k returns the state after edge k + 1; a malformed
   // descriptor is taken at edge k + accept_at.
   task automatic read_against_accept(int accept_at, bit expected);
@@ -2822,12 +3051,22 @@
 
     case (test_name)
       "workload": run_workload();
-      "random": run_random();
+      "random": begin
+        run_random(1'b0);
+        run_random(1'b1);
+      end
+      "wide_random": run_random(1'b1);
+      "wide": run_wide();
+      "tall": run_tall();
+      "paced": run_paced();
       "core_reset": run_core_reset();
       "host_reset": run_host_reset();
       "narrow": run_narrow();
       "slices": run_slices();
-      "above_right": run_above_right();
+      "above_right": begin
+        run_above_right();
+        run_wide();
+      end
       "skip_intra": run_skip_intra();
       "ordering": run_ordering();
       "registers": run_registers();
@@ -2837,6 +3076,7 @@
       "descriptor_error": run_descriptor_error();
       "descriptor_clear": run_descriptor_clear();
       "descriptor_resets": run_descriptor_resets();
+      "descriptor_wide": run_descriptor_wide();
       "directed": run_directed();
       default: fail($sformatf("unknown test %s", test_name));
     endcase

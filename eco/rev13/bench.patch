--- a/tb/mbaff_context_model.sv
+++ b/tb/mbaff_context_model.sv
@@ -423,7 +423,8 @@
             part = 0;
             ym = yn;
           end else begin
-            part = 0;
+            // Pair row size - 1 is odd, so it lies in the bottom field macroblock
+            part = 1;
             ym = (yn + size) >> 1;
           end
         end else begin
--- a/tb/mbaff_context_tb.sv
+++ b/tb/mbaff_context_tb.sv
@@ -737,7 +737,7 @@
   localparam logic [11:0] PARAMS = 12'h018;
   localparam logic [11:0] REVISION = 12'h01C;
 
-  localparam logic [31:0] REVISION_VALUE = 32'h00000012;   // major 1, minor 2
+  localparam logic [31:0] REVISION_VALUE = 32'h00000013;   // major 1, minor 3
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -1529,6 +1529,22 @@
     endcase
   endfunction
 
+  function automatic bit response_taken(int unit);
+    case (unit)
+      ENTROPY: return entropy_rsp_valid && entropy_rsp_ready;
+      INTRA: return intra_rsp_valid && intra_rsp_ready;
+      default: return vector_rsp_valid && vector_rsp_ready;
+    endcase
+  endfunction
+
+  function automatic logic [191:0] response_data(int unit);
+    case (unit)
+      ENTROPY: return 192'(entropy_rsp_data);
+      INTRA: return 192'(intra_rsp_data);
+      default: return vector_rsp_data;
+    endcase
+  endfunction
+
   // Offers one transfer from this falling edge on and gives the cycle in which it was taken. Readys
   // come from registers, so the one seen now is the one of the next rising edge.
   task automatic transfer(int unit, bit request, logic [95:0] data, output longint accepted);
@@ -2308,14 +2324,120 @@
     check_counters();
   endtask
 
+  task automatic send(int unit, logic [95:0] word);
+    longint accepted;
+
+    transfer(unit, 1'b0, word, accepted);
+  endtask
+
+  // Every write-back word of one macroblock of the plan
+  task automatic send_macroblock(int unit, int mb);
+    logic [95:0] words[$];
+
+    macroblock_words(unit, mb, words);
+    foreach (words[i])
+      send(unit, words[i]);
+  endtask
+
+  // One request of macroblock mb, with the model's answer and the block's
+  task automatic ask(int unit, logic [7:0] request, int mb, output logic [191:0] predicted,
+                     output logic [191:0] answer);
+    expected_response entry;
+    longint accepted;
+    int waited;
+
+    transfer(unit, 1'b1, 96'(request), accepted);
+    entry = newest_expected(unit, 0);
+    if (entry.macroblock != mb)
+      fail($sformatf("%s request %h concerns macroblock %0d, not %0d", unit_names[unit], request, entry.macroblock,
+                     mb));
+    predicted = entry.data;
+    waited = 0;
+    while (!response_taken(unit) && waited < 100) begin
+      @(negedge clk);
+      waited++;
+    end
+    answer = response_data(unit);
+  endtask
+
+  // Neighbor D of a frame bottom macroblock beside a field pair. Its location, row 15 of the left pair, is row 7
+  // of that pair's bottom field macroblock, and the top macroblock's values tell a wrong pick apart.
+  task automatic run_beside_field();
+    logic [63:0] top_vector;
+    logic [63:0] bottom_vector;
+    logic [191:0] intra_predicted;
+    logic [191:0] intra_answer;
+    logic [191:0] vector_predicted;
+    logic [191:0] vector_answer;
+
+    directed_settings(1'b1, REALISTIC);
+    bring_up();
+    stimulus.add_picture(2, 1, 1'b0, 0, 0, 0, 0, BY_ADDRESS);
+    stimulus.shape(2, P16X16, 1, 0, 0, 0);
+    stimulus.shape(3, P16X16, 1, 0, 0, 0);
+
+    // Field pair at column 0 starting the slice, frame pair at column 1
+    stimulus.plan_pairs[0] = 64'h0000_0000_0301_0000;
+    stimulus.plan_pairs[1] = 64'h0000_0000_0001_0001;
+
+    // Intra only in both lists, L0 mvx 100 on top and -200 below
+    top_vector = {6'h3F, 26'd0, 6'h3F, 12'd0, 14'(100)};
+    bottom_vector = {6'h3F, 26'd0, 6'h3F, 12'd0, 14'(-200)};
+
+    fork
+      begin
+        // I_PCM on top, intra NxN below
+        send(ENTROPY, 96'h8000_0000_0000_0000_0000_0005);
+        send(ENTROPY, 96'h8000_0000_0000_0000_0000_0001);
+        send_macroblock(ENTROPY, 2);
+        send_macroblock(ENTROPY, 3);
+      end
+      begin
+        for (int row = 0; row < 4; row++)
+          send(INTRA, 96'({row == 3, 2'(row), 16'h5555}));
+        for (int row = 0; row < 4; row++)
+          send(INTRA, 96'({row == 3, 2'(row), 16'h9999}));
+        send_macroblock(INTRA, 2);
+        ask(INTRA, 8'h00, 3, intra_predicted, intra_answer);
+
+        // Block (3, 1) of pair 0's bottom macroblock: field, intra NxN, mode 9
+        if (intra_predicted[47:36] !== 12'h25D)
+          fail($sformatf("model gives intra D %h beside a field pair, not 25d", intra_predicted[47:36]));
+        if (intra_answer[47:36] !== 12'h25D)
+          fail($sformatf("intra D beside a field pair reads %h, not 25d", intra_answer[47:36]));
+        send_macroblock(INTRA, 3);
+      end
+      begin
+        repeat (16)
+          send(VECTOR, 96'(top_vector));
+        repeat (16)
+          send(VECTOR, 96'(bottom_vector));
+        send_macroblock(VECTOR, 2);
+        ask(VECTOR, 8'h00, 3, vector_predicted, vector_answer);
+
+        // Block 7 of pair 0's bottom macroblock: field, intra, ref -1, mvx -200
+        if (vector_predicted[191:144] !== 48'h7000_0FF3_8FFD)
+          fail($sformatf("model gives vector D %h beside a field pair, not 70000ff38ffd", vector_predicted[191:144]));
+        if (vector_answer[191:144] !== 48'h7000_0FF3_8FFD)
+          fail($sformatf("vector D beside a field pair reads %h, not 70000ff38ffd", vector_answer[191:144]));
+        send_macroblock(VECTOR, 3);
+      end
+    join
+
+    wait_done();
+    check_counters();
+  endtask
+
   // The directed runs in one, each from a reset of both domains
   task automatic run_directed();
     run_direct_ref();
     run_macroblock_end();
     run_unwritten();
+    run_beside_field();
     run_descriptor_error();
     run_descriptor_clear();
     run_descriptor_resets();
+    run_row_breaks();
   endtask
 
   // DESCRIPTOR CHECK
@@ -2798,6 +2920,91 @@
     host_check(REVISION, REVISION_VALUE);
   endtask
 
+  // DESCRIPTORS OUT OF PLACE
+  // A malformed or misplaced descriptor leaves the records open, but every pair it meets must still retire. Every
+  // pair is a frame pair, which keeps the field neighbor rules out of these runs.
+
+  // One descriptor at any column and row of a picture width_m1 + 1 pairs wide
+  function automatic void add_pair_at(int column, int row, int width_m1);
+    int last;
+
+    stimulus.add_picture(1, 1, 1'b0, 0, 0, 20, 0, RANDOM_VALUES);
+    last = stimulus.plan_pairs.size() - 1;
+    stimulus.plan_pairs[last][6:0] = 7'(column);
+    stimulus.plan_pairs[last][14:8] = 7'(row);
+    stimulus.plan_pairs[last][22:16] = 7'(width_m1);
+    stimulus.plan_pairs[last][25] = (row == 0 && column == 0);
+  endfunction
+
+  function automatic void add_row(int row, int width_m1, int columns[$]);
+    foreach (columns[i])
+      add_pair_at(columns[i], row, width_m1);
+  endfunction
+
+  task automatic check_breaks(bit malformed);
+    wait_done(12000);
+    check_counters();
+    check_error(malformed, "after descriptors out of place");
+    cycles(20);
+    host_check(STATUS, 32'h40, 32'hFF);
+  endtask
+
+  // Column 9 of a picture 4 pairs wide where a row starts
+  task automatic run_malformed_row_start();
+    descriptor_settings();
+    bring_up();
+    add_row(0, 3, '{0, 1, 2, 3});
+    add_row(1, 3, '{9, 1, 2, 3});
+    add_row(2, 3, '{0, 1, 2, 3});
+    check_breaks(1'b1);
+  endtask
+
+  // Column 9 where the last column of a row belongs
+  task automatic run_malformed_row_end();
+    descriptor_settings();
+    bring_up();
+    add_row(0, 3, '{0, 1, 2, 3});
+    add_row(1, 3, '{0, 1, 2, 9});
+    add_row(2, 3, '{0, 1});
+    check_breaks(1'b1);
+  endtask
+
+  // Column 0 in the middle of row 1
+  task automatic run_column_zero_mid_row();
+    descriptor_settings();
+    bring_up();
+    add_row(0, 3, '{0, 1, 2, 3});
+    add_row(1, 3, '{0, 1, 0, 3});
+    add_row(2, 3, '{0, 1, 2, 3});
+    add_row(3, 3, '{0, 1, 2, 3});
+    check_breaks(1'b0);
+  endtask
+
+  // Row 0 in place of row 1, at its start and at its end
+  task automatic run_row_zero_in_row();
+    descriptor_settings();
+    bring_up();
+    add_row(0, 3, '{0, 1, 2, 3});
+    add_pair_at(0, 0, 3);
+    add_row(1, 3, '{1, 2, 3});
+    add_row(2, 3, '{0, 1, 2, 3});
+    check_breaks(1'b0);
+
+    bring_up();
+    add_row(0, 3, '{0, 1, 2, 3});
+    add_row(1, 3, '{0, 1, 2});
+    add_pair_at(3, 0, 3);
+    add_row(2, 3, '{0, 1, 2, 3});
+    check_breaks(1'b0);
+  endtask
+
+  task automatic run_row_breaks();
+    run_malformed_row_start();
+    run_malformed_row_end();
+    run_column_zero_mid_row();
+    run_row_zero_in_row();
+  endtask
+
   // RUN
 
   task automatic finish_run();
@@ -2837,6 +3044,12 @@
       "descriptor_error": run_descriptor_error();
       "descriptor_clear": run_descriptor_clear();
       "descriptor_resets": run_descriptor_resets();
+      "beside_field": run_beside_field();
+      "malformed_row_start": run_malformed_row_start();
+      "malformed_row_end": run_malformed_row_end();
+      "column_zero_mid_row": run_column_zero_mid_row();
+      "row_zero_in_row": run_row_zero_in_row();
+      "row_breaks": run_row_breaks();
       "directed": run_directed();
       default: fail($sformatf("unknown test %s", test_name));
     endcase

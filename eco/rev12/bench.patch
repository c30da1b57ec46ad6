--- a/tb/mbaff_context_model.sv
+++ b/tb/mbaff_context_model.sv
@@ -64,6 +64,14 @@
     bit intra_ends;
     bit vector_ends;
 
+    // Pairs from this one on have records that the interface leaves open, up to the next core reset
+    int unspecified_from;
+
+    // STATUS.descriptor_error after the latest clk edge, and a set held for one more edge
+    bit descriptor_error = 1'b0;
+    bit descriptor_set = 1'b0;
+    bit error_open = 1'b0;          // the latest edge may have left either value
+
     string errors[$];
 
     function new();
@@ -85,6 +93,7 @@
       entropy_ends = 0;
       intra_ends = 0;
       vector_ends = 0;
+      unspecified_from = 1 << 30;
     endfunction
 
     function void error(string text);
@@ -105,6 +114,8 @@
       pair.field = descriptor[24];
       pair.top_skip = descriptor[26];
       pair.bottom_skip = descriptor[27];
+      if (unspecified_from > pairs.size() && (malformed(descriptor) || !in_order(pair)))
+        unspecified_from = pairs.size();
       if (descriptor[25])
         slice_start = pair.address;
       pair.slice_start = slice_start;
@@ -122,6 +133,30 @@
       settle_entropy();
     endfunction
 
+    static function bit malformed(logic [63:0] descriptor);
+      return descriptor[6:0] > descriptor[22:16];
+    endfunction
+
+    // Raster order within a picture, and a new picture from column 0 of row 0
+    function bit in_order(pair_info pair);
+      pair_info last;
+
+      if (pair.column == 0 && pair.row == 0)
+        return 1'b1;
+      if (pairs.size() == 0)
+        return 1'b0;
+      last = pairs[pairs.size() - 1];
+      if (pair.width != last.width)
+        return 1'b0;
+      if (last.column + 1 < last.width)
+        return pair.row == last.row && pair.column == last.column + 1;
+      return pair.row == last.row + 1 && pair.column == 0;
+    endfunction
+
+    function bit specified(int macroblock);
+      return macroblock < 0 || macroblock / 2 < unspecified_from;
+    endfunction
+
     function bit skipped(int macroblock);
       if (macroblock % 2 == 0)
         return pairs[macroblock / 2].top_skip;
@@ -189,6 +224,30 @@
       return count;
     endfunction
 
+    // DESCRIPTOR ERROR
+
+    // One clk edge. reset_held: rst_n was low at the edge before; reset_first: it is first low at this one.
+    function void error_edge(bit accepted, logic [63:0] descriptor, bit clearing, bit reset_held, bit reset_first);
+      bit set;
+      bit without_set;
+
+      set = accepted && malformed(descriptor);
+      error_open = 1'b0;
+      if (reset_held) begin
+        descriptor_error = 1'b0;
+        descriptor_set = 1'b0;
+        return;
+      end
+
+      // A set, held or new, wins over the clear
+      without_set = descriptor_set || (descriptor_error && !clearing);
+      descriptor_error = set || without_set;
+      descriptor_set = set;
+
+      // A malformed descriptor taken as rst_n is first sampled low may or may not set the bit
+      error_open = set && reset_first && !without_set;
+    endfunction
+
     // WRITE-BACKS
 
     static function bit edge_block(int block);
--- a/tb/mbaff_context_tb.sv
+++ b/tb/mbaff_context_tb.sv
@@ -737,7 +737,7 @@
   localparam logic [11:0] PARAMS = 12'h018;
   localparam logic [11:0] REVISION = 12'h01C;
 
-  localparam logic [31:0] REVISION_VALUE = 32'h00000011;   // major 1, minor 1
+  localparam logic [31:0] REVISION_VALUE = 32'h00000012;   // major 1, minor 2
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -770,6 +770,7 @@
   bit response_hold[3] = '{0, 0, 0};
   bit detach_force[3] = '{0, 0, 0};
   bit manual = 1'b0;              // the run drives the unit ports itself
+  bit descriptor_manual = 1'b0;   // the run drives the descriptor port itself
 
   int     quiet_limit = 3000;
   int     retire_limit = 3000;
@@ -853,7 +854,7 @@
         fail($sformatf("%s response with no request outstanding", name));
       end else begin
         head = queue.pop_front();
-        if (data !== head.data)
+        if (model.specified(head.macroblock) && data !== head.data)
           fail($sformatf("%s response to request %h of the %s (accepted in cycle %0d): %s", name, head.request,
                          model.describe(head.macroblock), head.accepted, difference(name, head.data, data)));
         if (head.due >= 0 && cycle != head.due)
@@ -1021,18 +1022,18 @@
 
     // Requests
     if (entropy_request_fire) begin
-      expect_response(entropy_expected, 192'(model.entropy_response(entropy_req_data)), entropy_req_data,
-                      model.entropy_current);
+      expect_response(entropy_expected, model.specified(model.entropy_current) ?
+                      192'(model.entropy_response(entropy_req_data)) : '0, entropy_req_data, model.entropy_current);
       started[ENTROPY] = model.entropy_current;
     end
     if (intra_request_fire) begin
-      expect_response(intra_expected, 192'(model.intra_response(intra_req_data)), 16'(intra_req_data),
-                      model.intra_current);
+      expect_response(intra_expected, model.specified(model.intra_current) ?
+                      192'(model.intra_response(intra_req_data)) : '0, 16'(intra_req_data), model.intra_current);
       started[INTRA] = model.intra_current;
     end
     if (vector_request_fire) begin
-      expect_response(vector_expected, model.vector_response(vector_req_data), 16'(vector_req_data),
-                      model.vector_current);
+      expect_response(vector_expected, model.specified(model.vector_current) ?
+                      model.vector_response(vector_req_data) : '0, 16'(vector_req_data), model.vector_current);
       started[VECTOR] = model.vector_current;
     end
 
@@ -1101,6 +1102,7 @@
     if (pair_fire || entropy_request_fire || entropy_writeback_fire || intra_request_fire ||
         intra_writeback_fire || vector_request_fire || vector_writeback_fire)
       last_transfer_cycle = cycle;
+    watch_descriptor_error(pair_fire);
 
     // Reset behaviour
     if (cycle > 1 && core_reset_sampled)
@@ -1150,13 +1152,15 @@
     stimulus.load_units();
 
     // Descriptor source
-    available = descriptor_next < stimulus.plan_pairs.size() && descriptor_pause == 0;
-    next_valid = offer(pair_valid, pair_fire, available, descriptor_gap_pct);
-    pair_valid <= next_valid;
-    if (next_valid)
-      pair_data <= stimulus.plan_pairs[descriptor_next];
-    else if (stimulus.reserved_noise)
-      pair_data <= stimulus.random_bits();
+    if (!descriptor_manual) begin
+      available = descriptor_next < stimulus.plan_pairs.size() && descriptor_pause == 0;
+      next_valid = offer(pair_valid, pair_fire, available, descriptor_gap_pct);
+      pair_valid <= next_valid;
+      if (next_valid)
+        pair_data <= stimulus.plan_pairs[descriptor_next];
+      else if (stimulus.reserved_noise)
+        pair_data <= stimulus.random_bits();
+    end
 
     if (!manual) begin
       // Requests
@@ -1364,6 +1368,78 @@
     s_axi_rready <= !hold_rready && !stimulus.chance(host_stall_pct);
   end
 
+  // DESCRIPTOR ERROR
+  // The model follows STATUS.descriptor_error edge by edge from the ports, and every STATUS read is checked
+  // against the state after the core edge that the read samples.
+
+  bit     clear_address = 1'b0;     // the write awaiting its response went to CONTROL
+  bit     clear_data = 1'b0;        // and sets clear in byte 0
+  bit     response_first = 1'b1;    // a response offered in this host cycle is offered for the first time
+  bit     clear_before = 1'b0;
+  bit     status_read = 1'b0;       // the read awaiting its data is of STATUS
+  longint status_sample = -1;
+  bit     status_expected = 1'b0;
+  bit     status_open = 1'b0;
+  longint clear_edge = -1;          // first core edge of the latest clear
+  longint malformed_edge = -1;      // latest malformed acceptance
+  longint reset_edge = -1;          // latest core edge at which rst_n was first sampled low
+  longint sample_edge = -1;         // core edge sampled by the latest STATUS read
+
+  function automatic void watch_descriptor_error(bit pair_fire);
+    bit clearing;
+
+    clearing = s_axi_bvalid && response_first && clear_address && clear_data && s_axi_bresp == OKAY;
+    if (clearing && !clear_before)
+      clear_edge = cycle;
+    clear_before = clearing;
+
+    model.error_edge(pair_fire, pair_data, clearing, core_reset_sampled, !rst_n && !core_reset_sampled);
+    if (pair_fire && mbaff_context_model::malformed(pair_data))
+      malformed_edge = cycle;
+    if (!rst_n && !core_reset_sampled)
+      reset_edge = cycle;
+    if (cycle == status_sample) begin
+      status_expected = model.descriptor_error;
+      status_open = model.error_open;
+    end
+
+    // Host side, at the core edges where axi_aclk rises
+    if (!axi_aclk)
+      return;
+    if (!axi_aresetn) begin
+      clear_address = 1'b0;
+      clear_data = 1'b0;
+      status_read = 1'b0;
+      response_first = 1'b1;
+      return;
+    end
+    if (s_axi_rvalid && s_axi_rready && status_read) begin
+      if (cycle <= status_sample)
+        fail("STATUS read data offered before the core edge that it samples");
+      else if (status_open)
+        $display("STATUS.descriptor_error reads %b in the first core cycle in reset", s_axi_rdata[8]);
+      else if (s_axi_rresp === OKAY && s_axi_rdata[8] !== status_expected)
+        fail($sformatf("STATUS.descriptor_error reads %b, expected %b as after core edge %0d", s_axi_rdata[8],
+                       status_expected, status_sample));
+      status_read = 1'b0;
+    end
+    if (s_axi_arvalid && s_axi_arready) begin
+      status_read = (s_axi_araddr == STATUS);
+      status_sample = cycle + 1;
+      if (status_read)
+        sample_edge = status_sample;
+    end
+    if (s_axi_awvalid && s_axi_awready)
+      clear_address = (s_axi_awaddr == CONTROL);
+    if (s_axi_wvalid && s_axi_wready)
+      clear_data = s_axi_wstrb[0] && s_axi_wdata[1];
+    if (s_axi_bvalid && s_axi_bready) begin
+      clear_address = 1'b0;
+      clear_data = 1'b0;
+    end
+    response_first = !s_axi_bvalid || s_axi_bready;
+  endfunction
+
   task automatic host_wait(int id);
     int waited;
 
@@ -2232,11 +2308,494 @@
     check_counters();
   endtask
 
-  // The three runs above in one, each from a reset of both domains
+  // The directed runs in one, each from a reset of both domains
   task automatic run_directed();
     run_direct_ref();
     run_macroblock_end();
     run_unwritten();
+    run_descriptor_error();
+    run_descriptor_clear();
+    run_descriptor_resets();
+  endtask
+
+  // DESCRIPTOR CHECK
+
+  localparam int NONE = 1 << 20;
+
+  int write_latency = 0;   // rising edges from a write posted at an aligned falling edge to its response
+
+  task automatic descriptor_settings();
+    directed_settings(1'b0, REALISTIC);
+    response_stall_pct = 0;
+    request_gap_pct = 0;
+    writeback_gap_pct = 0;
+    descriptor_gap_pct = 0;
+    descriptor_manual = 1'b0;
+  endtask
+
+  // A one-pair picture in row 0 with its own column and width
+  function automatic void add_descriptor(int column, int width_m1);
+    stimulus.add_picture(1, 1, 1'b0, 0, 0, 0, 0, RANDOM_VALUES);
+    stimulus.plan_pairs[stimulus.plan_pairs.size() - 1][6:0] = 7'(column);
+    stimulus.plan_pairs[stimulus.plan_pairs.size() - 1][22:16] = 7'(width_m1);
+  endfunction
+
+  task automatic wait_accepted();
+    int waited;
+
+    waited = 0;
+    while (descriptor_next < stimulus.plan_pairs.size() && waited < 5000 && error_count == 0) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (descriptor_next < stimulus.plan_pairs.size() && error_count == 0)
+      fail("descriptor not accepted in 5000 cycles");
+  endtask
+
+  task automatic check_error(bit expected, string when);
+    logic [31:0] status;
+
+    host_read(STATUS, status, OKAY);
+    if (status[8] !== expected)
+      fail($sformatf("STATUS.descriptor_error reads %b %s, expected %b", status[8], when, expected));
+  endtask
+
+  task automatic clear_error();
+    host_write(CONTROL, 32'h3, 4'h1, OKAY);
+    check_error(1'b0, "after a clear");
+  endtask
+
+  // Offers the plan's next descriptor at the coming rising edge alone
+  task automatic offer_descriptor_once();
+    if (!pair_ready)
+      fail("descriptor port not ready at the edge chosen for it");
+    pair_valid <= 1'b1;
+    pair_data <= stimulus.plan_pairs[descriptor_next];
+  endtask
+
+  // To a falling edge after which a host edge comes
+  task automatic align_host();
+    @(negedge clk);
+    if (axi_aclk)
+      @(negedge clk);
+  endtask
+
+  // To the falling edge before the host edge that takes the read address. Both handshake signals come from
+  // registers, so the handshake is known half a core cycle ahead.
+  task automatic wait_read_address();
+    int waited;
+
+    align_host();
+    waited = 0;
+    while (!(s_axi_arvalid && s_axi_arready) && waited < 100) begin
+      align_host();
+      waited++;
+    end
+    if (!(s_axi_arvalid && s_axi_arready))
+      fail("STATUS read address not taken in 100 host cycles");
+  endtask
+
+  task automatic measure_write();
+    int id;
+
+    align_host();
+    id = host_post(1'b1, CONTROL, 32'h1, 4'h1);
+    write_latency = 0;
+    while (!s_axi_bvalid && write_latency < 100) begin
+      @(negedge clk);
+      write_latency++;
+    end
+    host_wait(id);
+    $display("write response %0d core edges after the write is posted", write_latency);
+  endtask
+
+  // A clear posted at a known falling edge, with a malformed acceptance and a STATUS read placed at core edges
+  // counted from the clear's first edge (NONE for neither)
+  task automatic clear_meeting(int accept_at, int read_at, output logic [31:0] status);
+    int write_id;
+    int read_id;
+    int first;
+    longint start;
+
+    align_host();
+    start = cycle;
+    first = 4 + write_latency + 1;
+    for (int n = 0; n <= first + 8; n++) begin
+      if (n == 4)
+        write_id = host_post(1'b1, CONTROL, 32'h3, 4'h1);
+      if (n == first + accept_at - 1)
+        offer_descriptor_once();
+      if (n == first + accept_at)
+        pair_valid <= 1'b0;
+      if (n == first + read_at - 4)
+        read_id = host_post(1'b0, STATUS, '0, '0);
+      @(negedge clk);
+    end
+
+    host_wait(write_id);
+    if (host_response[write_id] !== OKAY)
+      fail("clear not answered OKAY");
+    if (clear_edge != start + first)
+      fail($sformatf("clear acted from core edge %0d, not %0d", clear_edge - start, first));
+    if (accept_at != NONE && malformed_edge != start + first + accept_at)
+      fail($sformatf("malformed descriptor taken at core edge %0d of the clear, not %0d",
+                     malformed_edge - start - first, accept_at));
+    status = 'x;
+    if (read_at != NONE) begin
+      host_wait(read_id);
+      status = host_data[read_id];
+      if (sample_edge != start + first + read_at)
+        fail($sformatf("STATUS read sampled core edge %0d of the clear, not %0d", sample_edge - start - first,
+                       read_at));
+    end
+  endtask
+
+  // Units leave the pairs added from now on alone
+  task automatic stop_units();
+    int last;
+
+    last = 2 * stimulus.plan_pairs.size();
+    stimulus.unit_stop = '{last, last, last};
+  endtask
+
+  task automatic start_units();
+    stimulus.unit_stop = '{1 << 30, 1 << 30, 1 << 30};
+  endtask
+
+  task automatic descriptor_case(int column, int width_m1, bit flagged);
+    add_descriptor(column, width_m1);
+    wait_accepted();
+    check_error(flagged, $sformatf("after column %0d with width_m1 %0d", column, width_m1));
+    if (flagged)
+      clear_error();
+  endtask
+
+  // A STATUS read whose address is taken at host edge k returns the state after edge k + 1; a malformed
+  // descriptor is taken at edge k + accept_at.
+  task automatic read_against_accept(int accept_at, bit expected);
+    int id;
+    longint taken;
+
+    add_descriptor(64 + accept_at, 63);
+    descriptor_manual = 1'b1;
+    id = host_post(1'b0, STATUS, '0, '0);
+    wait_read_address();
+    taken = cycle + 1;
+    for (int n = 0; n <= accept_at; n++) begin
+      if (n == accept_at)
+        offer_descriptor_once();
+      @(negedge clk);
+    end
+    pair_valid <= 1'b0;
+    descriptor_manual = 1'b0;
+    host_wait(id);
+    if (sample_edge != taken + 1 || malformed_edge != taken + accept_at)
+      fail("read against a malformed acceptance missed its edges");
+    if (host_data[id][8] !== expected)
+      fail($sformatf("STATUS.descriptor_error reads %b, expected %b, with the acceptance %0d edges after the address",
+                     host_data[id][8], expected, accept_at));
+    check_error(1'b1, "after the read");
+    clear_error();
+  endtask
+
+  task automatic restart_core();
+    @(negedge clk);
+    rst_n = 1'b0;
+    cycles(4);
+    host_check(STATUS, 32'h80, 32'h180);
+    rst_n = 1'b1;
+    cycles(4);
+  endtask
+
+  task automatic run_descriptor_error();
+    int first;
+    int id;
+    int waited;
+
+    descriptor_settings();
+    bring_up();
+    host_check(REVISION, REVISION_VALUE);
+    host_check(STATUS, 32'h40);
+
+    // Order breaks that go unreported: the first pair after a reset off column 0, a width changed in a picture
+    add_descriptor(2, 3);
+    add_descriptor(3, 3);
+    add_descriptor(4, 6);
+    wait_accepted();
+    check_error(1'b0, "after descriptors out of order");
+    wait_done();
+
+    // Column against width_m1, each bit deciding once
+    for (int position = 0; position < 7; position++) begin
+      descriptor_case((1 << position) - 1, 1 << position, 1'b0);
+      descriptor_case(1 << position, (1 << position) - 1, 1'b1);
+    end
+    descriptor_case(127, 0, 1'b1);
+    descriptor_case(0, 127, 1'b0);
+    descriptor_case(127, 127, 1'b0);
+    descriptor_case(127, 126, 1'b1);
+    descriptor_case(85, 42, 1'b1);
+    descriptor_case(42, 85, 1'b0);
+    wait_done();
+
+    // A malformed descriptor in mid-traffic, read before and after; the records are specified after a core reset
+    restart_core();
+    response_stall_pct = 10;
+    request_gap_pct = 10;
+    writeback_gap_pct = 10;
+    stimulus.add_picture(6, 2, 1'b1, 50, 10, 10, 0, RANDOM_VALUES);
+    first = stimulus.plan_pairs.size();
+    add_descriptor(9, 5);
+    stimulus.plan_gap[first] = 400;
+    stimulus.add_picture(4, 2, 1'b0, 50, 10, 10, 0, RANDOM_VALUES);
+    while (descriptor_next < first && error_count == 0)
+      @(negedge clk);
+    cycles(20);
+    check_error(1'b0, "before the malformed descriptor");
+    while (descriptor_next <= first && error_count == 0)
+      @(negedge clk);
+    check_error(1'b1, "after the malformed descriptor");
+    wait_done();
+    check_counters();
+    clear_error();
+    response_stall_pct = 0;
+    request_gap_pct = 0;
+    writeback_gap_pct = 0;
+
+    // Read data wait for RREADY and keep the state that they sampled
+    hold_rready = 1'b1;
+    id = host_post(1'b0, STATUS, '0, '0);
+    waited = 0;
+    while (!s_axi_rvalid && waited < 200) begin
+      @(negedge clk);
+      waited++;
+    end
+    add_descriptor(100, 99);
+    wait_accepted();
+    cycles(12);
+    hold_rready = 1'b0;
+    host_wait(id);
+    if (host_data[id][8] !== 1'b0)
+      fail("STATUS read data changed while RREADY was low");
+    check_error(1'b1, "after the read held by RREADY");
+    clear_error();
+
+    // The core edge that a read samples
+    read_against_accept(0, 1'b1);
+    read_against_accept(1, 1'b1);
+    read_against_accept(2, 1'b0);
+
+    host_check(REVISION, REVISION_VALUE);
+    wait_done();
+  endtask
+
+  task automatic run_descriptor_clear();
+    logic [31:0] interval;
+    logic [31:0] status;
+    int accepts[5] = '{0, -1, 1, 2, -2};
+    int reads[4] = '{-2, 0, 2, 4};
+
+    descriptor_settings();
+    bring_up();
+    stimulus.add_picture(4, 2, 1'b1, 50, 10, 10, 0, RANDOM_VALUES);
+    wait_done();
+    check_counters();
+    host_read(MAX_INTERVAL, interval, OKAY);
+    if (interval == 0)
+      fail("no interval to clear");
+    measure_write();
+
+    // A malformed acceptance at each core edge around a clear; the set wins from the clear's first edge on
+    foreach (accepts[i]) begin
+      stop_units();
+      add_descriptor(100 + accepts[i], 9);
+      descriptor_manual = 1'b1;
+      clear_meeting(accepts[i], NONE, status);
+      descriptor_manual = 1'b0;
+      check_error(accepts[i] >= 0, $sformatf("after a clear met by an acceptance at its core edge %0d", accepts[i]));
+      if (i == 0)
+        host_check(MAX_INTERVAL, 32'h0);
+      start_units();
+      if (accepts[i] >= 0)
+        clear_error();
+      wait_done();
+    end
+
+    // A clear discards an error that no read has seen
+    add_descriptor(20, 3);
+    wait_accepted();
+    cycles(20);
+    host_write(CONTROL, 32'h3, 4'h1, OKAY);
+    check_error(1'b0, "after a clear with no read since the malformed descriptor");
+    wait_done();
+
+    // Reads around the clear; the last is issued in the cycle after the write response
+    foreach (reads[i]) begin
+      add_descriptor(30 + i, 2);
+      wait_accepted();
+      cycles(4);
+      clear_meeting(NONE, reads[i], status);
+      if (status[8] !== (reads[i] < 0))
+        fail($sformatf("STATUS.descriptor_error reads %b at core edge %0d of a clear", status[8], reads[i]));
+      check_error(1'b0, "after the clear");
+      wait_done();
+    end
+  endtask
+
+  // A STATUS read whose address is taken at host edge k samples edge k + 1; rst_n is first sampled low at edge
+  // k + reset_at and a malformed descriptor is taken at edge k + accept_at.
+  task automatic reset_against_accept(int reset_at, int accept_at);
+    int id;
+    longint taken;
+    logic [31:0] status;
+
+    add_descriptor(90, 1);
+    descriptor_manual = 1'b1;
+    id = host_post(1'b0, STATUS, '0, '0);
+    wait_read_address();
+    taken = cycle + 1;
+    for (int n = 0; n <= 1; n++) begin
+      if (n == accept_at)
+        offer_descriptor_once();
+      else
+        pair_valid <= 1'b0;
+      if (n == reset_at)
+        rst_n = 1'b0;
+      @(negedge clk);
+    end
+    pair_valid <= 1'b0;
+    descriptor_manual = 1'b0;
+    host_wait(id);
+    status = host_data[id];
+    if (reset_edge != taken + reset_at || malformed_edge != taken + accept_at || sample_edge != taken + 1)
+      fail("reset against a malformed acceptance missed its edges");
+    if (status[7] !== 1'b1)
+      fail($sformatf("STATUS reads %h in core cycle %0d in reset", status, 2 - reset_at));
+    if (reset_at == 0 && status[8] !== 1'b0)
+      fail("STATUS.descriptor_error set in the second core cycle in reset");
+    if (accept_at < reset_at && status[8] !== 1'b1)
+      fail("STATUS.descriptor_error not set in the first core cycle in reset after a malformed descriptor");
+
+    // A malformed descriptor offered through the reset, taken once the port is ready after it
+    add_descriptor(90, 1);
+    cycles(6);
+    host_check(STATUS, 32'h80, 32'h180);
+    id = host_post(1'b0, STATUS, '0, '0);
+    rst_n = 1'b1;
+    host_wait(id);
+    wait_accepted();
+    check_error(1'b1, "after a malformed descriptor offered from the first cycle after the core reset");
+    clear_error();
+    wait_done();
+  endtask
+
+  // A malformed descriptor offered from core edge s + offset, where the host reset is first sampled at s
+  task automatic host_reset_against_offer(int offset);
+    int id;
+    bit taken;
+    string outcome;
+
+    add_descriptor(33, 2);
+    descriptor_manual = 1'b1;
+    align_host();
+    for (int n = 0; n < 12; n++) begin
+      if (n == 0)
+        axi_aresetn = 1'b0;
+      if (n == offset)
+        pair_data <= stimulus.plan_pairs[descriptor_next];
+      pair_valid <= n >= offset && descriptor_next < stimulus.plan_pairs.size();
+      if (n == 10 && descriptor_next < stimulus.plan_pairs.size())
+        descriptor_blocked = 1'b1;
+      @(negedge clk);
+    end
+    taken = descriptor_next == stimulus.plan_pairs.size();
+    outcome = taken ? "taken" : "held";
+    $display("malformed descriptor offered from core edge %0d of a host reset %s", offset, outcome);
+
+    // The read is offered from the first host cycle after the reset
+    id = host_post(1'b0, STATUS, '0, '0);
+    axi_aresetn = 1'b1;
+    host_wait(id);
+    if (host_response[id] !== OKAY || host_data[id][8] !== taken)
+      fail($sformatf("STATUS.descriptor_error reads %b after the host reset with the descriptor %s",
+                     host_data[id][8], outcome));
+    host_check(CONTROL, 32'h0);
+
+    descriptor_blocked = 1'b0;
+    host_write(CONTROL, 32'h1, 4'hF, OKAY);
+    while (descriptor_next < stimulus.plan_pairs.size() && error_count == 0)
+      @(negedge clk);
+    pair_valid <= 1'b0;
+    descriptor_manual = 1'b0;
+    check_error(1'b1, "after the held descriptor is taken");
+    clear_error();
+    wait_done();
+  endtask
+
+  task automatic run_descriptor_resets();
+    int first;
+    int id;
+
+    descriptor_settings();
+    response_stall_pct = 10;
+    request_gap_pct = 10;
+    writeback_gap_pct = 10;
+    bring_up();
+
+    // Kept through a host reset in mid-traffic
+    stimulus.add_picture(5, 2, 1'b1, 50, 10, 10, 0, RANDOM_VALUES);
+    first = stimulus.plan_pairs.size();
+    add_descriptor(7, 4);
+    stimulus.add_picture(5, 3, 1'b0, 50, 10, 10, 0, RANDOM_VALUES);
+    while (descriptor_next <= first + 2 && error_count == 0)
+      @(negedge clk);
+    check_error(1'b1, "in mid-traffic after a malformed descriptor");
+    @(negedge clk);
+    axi_aresetn = 1'b0;
+    id = host_post(1'b0, STATUS, '0, '0);
+    cycles(10);
+    descriptor_blocked = 1'b1;
+    @(negedge clk);
+    axi_aresetn = 1'b1;
+    host_wait(id);
+    if (host_response[id] !== OKAY || host_data[id][8] !== 1'b1)
+      fail("STATUS.descriptor_error not kept through the host reset");
+    host_check(CONTROL, 32'h0);
+    descriptor_blocked = 1'b0;
+    host_write(CONTROL, 32'h1, 4'hF, OKAY);
+
+    // Cleared by a core reset in mid-traffic; a descriptor and a STATUS read are offered from the first cycles
+    // after it
+    while (model.retired < first + 4 && error_count == 0)
+      @(negedge clk);
+    if (model.retired >= model.pairs.size())
+      fail("core reset not in mid-traffic");
+    @(negedge clk);
+    rst_n = 1'b0;
+    cycles(4);
+    host_check(STATUS, 32'h80, 32'h180);
+    stimulus.add_picture(4, 3, 1'b1, 50, 10, 10, 0, RANDOM_VALUES);
+    cycles(2);
+    id = host_post(1'b0, STATUS, '0, '0);
+    rst_n = 1'b1;
+    host_wait(id);
+    if (host_response[id] !== OKAY || host_data[id][8] !== 1'b0)
+      fail("STATUS.descriptor_error not cleared by the core reset");
+    wait_done();
+    check_counters();
+    response_stall_pct = 0;
+    request_gap_pct = 0;
+    writeback_gap_pct = 0;
+
+    // rst_n first sampled low at a malformed acceptance, read in the first and the second core cycle in reset
+    reset_against_accept(1, 1);
+    reset_against_accept(0, 0);
+    reset_against_accept(1, 0);
+
+    // A malformed descriptor offered across the start of a host reset
+    for (int offset = 0; offset < 7; offset++)
+      host_reset_against_offer(offset);
+    host_check(REVISION, REVISION_VALUE);
   endtask
 
   // RUN
@@ -2275,6 +2834,9 @@
       "direct_ref": run_direct_ref();
       "macroblock_end": run_macroblock_end();
       "unwritten": run_unwritten();
+      "descriptor_error": run_descriptor_error();
+      "descriptor_clear": run_descriptor_clear();
+      "descriptor_resets": run_descriptor_resets();
       "directed": run_directed();
       default: fail($sformatf("unknown test %s", test_name));
     endcase

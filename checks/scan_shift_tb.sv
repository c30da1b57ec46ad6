`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;     // pattern bits beyond the longest chain
  localparam int MOST = 4096;     // cycles that a shift can record

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // Every input but the scan ports is held at a known value, and both resets are released.
  mbaff_context dut (
    .clk(clk),
    .rst_n(1'b1),
    .axi_aclk(axi_aclk),
    .axi_aresetn(1'b1),
    .pair_valid(1'b0),
    .pair_ready(),
    .pair_data(64'd0),
    .entropy_req_valid(1'b0),
    .entropy_req_ready(),
    .entropy_req_data(16'd0),
    .entropy_rsp_valid(),
    .entropy_rsp_ready(1'b1),
    .entropy_rsp_data(),
    .entropy_wb_valid(1'b0),
    .entropy_wb_ready(),
    .entropy_wb_data(96'd0),
    .intra_req_valid(1'b0),
    .intra_req_ready(),
    .intra_req_data(8'd0),
    .intra_rsp_valid(),
    .intra_rsp_ready(1'b1),
    .intra_rsp_data(),
    .intra_wb_valid(1'b0),
    .intra_wb_ready(),
    .intra_wb_data(32'd0),
    .vector_req_valid(1'b0),
    .vector_req_ready(),
    .vector_req_data(8'd0),
    .vector_rsp_valid(),
    .vector_rsp_ready(1'b1),
    .vector_rsp_data(),
    .vector_wb_valid(1'b0),
    .vector_wb_ready(),
    .vector_wb_data(64'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_awprot(3'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b1),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b1),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN LENGTHS
  real period_ns = 20.0;
  int  length[CHAINS];
  int  cycles = 0;
  int  given;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int i = 0; i < CHAINS; i++) begin
      given = 0;
      void'($value$plusargs($sformatf("length_%0d=%%d", i), given));
      if (given <= 0) begin
        $display("SCAN FAIL chain %0d: no length given", i);
        $fatal(1);
      end
      length[i] = given;
      cycles = length[i] + MARGIN > cycles ? length[i] + MARGIN : cycles;
    end
    if (cycles > MOST) begin
      $display("SCAN FAIL chains longer than %0d flops", MOST - MARGIN);
      $fatal(1);
    end
  end

  // SHIFT
  // Each pattern starts with random bits, which fix the delay, and ends with alternating bits, so that every flop
  // holds the opposite of its neighbour. Inputs change and outputs are read at mid-period, where no edge falls.
  logic [MOST-1:0] sent[3][CHAINS];
  logic [MOST-1:0] received[3][CHAINS];

  task automatic shift(input int phase, input bit core, input bit host);
    for (int i = 0; i < CHAINS; i++) begin
      for (int k = 0; k < cycles; k++) begin
        sent[phase][i][k] = k < MARGIN ? 1'($urandom_range(1)) : 1'(k % 2);
      end
    end
    for (int k = 0; k < cycles; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        received[phase][i][k] = scan_out[i];
        scan_in[i] = sent[phase][i][k];
      end
      #(period_ns / 2);
      clk = core;
      axi_aclk = host;
      #(period_ns / 2);
      clk = 1'b0;
      axi_aclk = 1'b0;
    end
  endtask

  // The smallest delay at which every bit read equals the bit sent that many cycles before, or -1.
  function automatic int delay_of(int phase, int i);
    for (int d = 1; d <= cycles - MARGIN / 2; d++) begin
      bit same = 1'b1;
      for (int k = d; k < cycles && same; k++) begin
        same = received[phase][i][k] === sent[phase][i][k - d];
      end
      if (same) begin
        return d;
      end
    end
    return -1;
  endfunction

  function automatic bit frozen(int phase, int i);
    for (int k = 1; k < cycles; k++) begin
      if (received[phase][i][k] !== received[phase][i][0] || $isunknown(received[phase][i][k])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The last shift first empties what the chain held: the bits of the phase that last moved it.
  function automatic bit kept(int i, int last);
    for (int k = 0; k < cycles; k++) begin
      logic expected;
      expected = k < length[i] ? sent[last][i][cycles - length[i] + k] : sent[2][i][k - length[i]];
      if (received[2][i][k] !== expected) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int unknown_bits(int i);
    int count = 0;
    for (int k = length[i]; k < cycles; k++) begin
      count += $isunknown(received[0][i][k]);
    end
    return count;
  endfunction

  // RUN
  // Both clocks shift first. Then only the core clock runs, which moves the core chains and must leave the AXI
  // chains as they stand, so each chain's domain is read from what it does. A last shift on both clocks reads
  // every chain out, which shows a flop on the wrong clock anywhere in a chain.
  int both[CHAINS];
  int core[CHAINS];
  bit held[CHAINS];
  int failures = 0;

  initial begin
    #1;
    shift(0, 1'b1, 1'b1);
    shift(1, 1'b1, 1'b0);
    shift(2, 1'b1, 1'b1);

    $display("chain  length  stitched    domain  unknown");
    for (int i = 0; i < CHAINS; i++) begin
      string domain;
      string verdict;
      int unknown;

      both[i] = delay_of(0, i);
      core[i] = delay_of(1, i);
      held[i] = frozen(1, i);
      unknown = unknown_bits(i);
      verdict = "";
      if (core[i] == both[i] && both[i] > 0) begin
        domain = "clk";
      end else if (held[i] && both[i] > 0) begin
        domain = "axi_aclk";
      end else begin
        domain = "none";
      end

      if (both[i] < 0) begin
        verdict = unknown > 0 ? "FAIL unknown bits at scan_out" : "FAIL scan_out does not repeat scan_in";
      end else if (both[i] != length[i]) begin
        verdict = "FAIL length differs from the stitch";
      end else if (domain == "none") begin
        verdict = "FAIL does not shift on exactly one clock";
      end else if (!kept(i, domain == "clk" ? 1 : 0)) begin
        verdict = "FAIL contents changed on the other clock";
      end
      $display("%5d  %6d  %8d  %8s  %7d  %s", i, both[i], length[i], domain, unknown, verdict);
      failures += verdict != "";
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles at %.1f ns", CHAINS, 3 * cycles, period_ns);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module reset_tb;

  localparam int OUTPUTS = 19;
  localparam int RESET_CYCLES = 8;

  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  wire pair_ready;
  wire entropy_req_ready;
  wire entropy_rsp_valid;
  wire entropy_wb_ready;
  wire intra_req_ready;
  wire intra_rsp_valid;
  wire intra_wb_ready;
  wire vector_req_ready;
  wire vector_rsp_valid;
  wire vector_wb_ready;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [1:0] s_axi_rresp;

  // DESIGN
  // Every input holds a known idle value: no valid, every response channel ready, no scan.
  mbaff_context dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .pair_valid(1'b0),
    .pair_ready(pair_ready),
    .pair_data(64'd0),
    .entropy_req_valid(1'b0),
    .entropy_req_ready(entropy_req_ready),
    .entropy_req_data(16'd0),
    .entropy_rsp_valid(entropy_rsp_valid),
    .entropy_rsp_ready(1'b1),
    .entropy_rsp_data(),
    .entropy_wb_valid(1'b0),
    .entropy_wb_ready(entropy_wb_ready),
    .entropy_wb_data(96'd0),
    .intra_req_valid(1'b0),
    .intra_req_ready(intra_req_ready),
    .intra_req_data(8'd0),
    .intra_rsp_valid(intra_rsp_valid),
    .intra_rsp_ready(1'b1),
    .intra_rsp_data(),
    .intra_wb_valid(1'b0),
    .intra_wb_ready(intra_wb_ready),
    .intra_wb_data(32'd0),
    .vector_req_valid(1'b0),
    .vector_req_ready(vector_req_ready),
    .vector_req_data(8'd0),
    .vector_rsp_valid(vector_rsp_valid),
    .vector_rsp_ready(1'b1),
    .vector_rsp_data(),
    .vector_wb_valid(1'b0),
    .vector_wb_ready(vector_wb_ready),
    .vector_wb_data(64'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_awprot(3'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'd0),
    .s_axi_arprot(3'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  // CONTROL OUTPUTS
  // Listed from the highest bit down, in the order of the names.
  wire [OUTPUTS-1:0] watched = {
    pair_ready, entropy_req_ready, entropy_rsp_valid, entropy_wb_ready, intra_req_ready, intra_rsp_valid,
    intra_wb_ready, vector_req_ready, vector_rsp_valid, vector_wb_ready, s_axi_awready, s_axi_wready,
    s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp
  };
  string names[OUTPUTS] = '{
    "pair_ready", "entropy_req_ready", "entropy_rsp_valid", "entropy_wb_ready", "intra_req_ready",
    "intra_rsp_valid", "intra_wb_ready", "vector_req_ready", "vector_rsp_valid", "vector_wb_ready",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp[1]", "s_axi_bresp[0]", "s_axi_arready",
    "s_axi_rvalid", "s_axi_rresp[1]", "s_axi_rresp[0]"
  };

  // CLOCKS
  // axi_aclk has twice the core period and rises with every other core edge.
  real period_ns = 7.8;
  int  cycles = 300;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", cycles));
    forever begin
      #(period_ns / 2);
      clk = ~clk;
      if (clk) begin
        axi_aclk = ~axi_aclk;
      end
    end
  end

  // RUN
  // Outputs are read at mid-cycle, after the falling core edge.
  int unknown[OUTPUTS];
  int first[OUTPUTS];
  int failures = 0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first[i] = -1;
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;

    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(watched[OUTPUTS - 1 - i])) begin
          unknown[i] += 1;
          if (first[i] < 0) begin
            first[i] = k;
          end
        end
      end
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] > 0) begin
        $display("RESET FAIL %s unknown in %0d of %0d cycles, first in cycle %0d after reset", names[i], unknown[i],
                 cycles, first[i]);
        failures += 1;
      end
    end
    if (failures == 0) begin
      $display("RESET PASS %0d control outputs known in all %0d cycles after reset", OUTPUTS, cycles);
    end else begin
      $display("RESET FAIL %0d of %0d control outputs", failures, OUTPUTS);
    end
    $finish;
  end

endmodule

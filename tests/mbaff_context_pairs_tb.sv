`timescale 1ns/1ps

module mbaff_context_pairs_tb;
  parameter int PAIRS = 1;

  mbaff_context_tb bench ();
  defparam bench.dut.PAIRS = PAIRS;
endmodule

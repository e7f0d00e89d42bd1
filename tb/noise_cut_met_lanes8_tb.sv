// Testbench at L = 8, the other lane count that the specification accepts
`timescale 1ns/1ps

module noise_cut_met_lanes8_tb;

  noise_cut_met_tb bench ();

  defparam bench.dut.LANES = 8;

endmodule

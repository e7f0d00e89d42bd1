// Reset pin to a synchronous, active-high domain reset
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset
);

  // No flop has an asynchronous pin, so assertion is synchronous too and the
  // pin must stay low for several clock periods.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_pin;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule

// Integrated clock gate of the kit
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  // The domain's reset opens the gate, so that a synchronous reset reaches
  // every gated register even when its enable is low.
  logic open_request;

  assign open_request = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

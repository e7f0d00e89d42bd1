// K factor and tag of the event held in each buffer
module event_context (
  input  logic       clk,

  input  logic       capture_valid,
  input  logic       capture_buffer,
  input  logic [7:0] capture_k_factor,
  input  logic [7:0] capture_tag,

  input  logic       k_factor_buffer,
  output logic [7:0] k_factor,
  input  logic       tag_buffer,
  output logic [7:0] tag
);

  logic [1:0][7:0] k_factors;
  logic [1:0][7:0] tags;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_slot
    always_ff @(posedge clk) begin
      if (capture_valid && capture_buffer == 1'(buffer)) begin
        k_factors[buffer] <= capture_k_factor;
        tags[buffer]      <= capture_tag;
      end
    end
  end

  assign k_factor = k_factors[k_factor_buffer];
  assign tag      = tags[tag_buffer];

endmodule

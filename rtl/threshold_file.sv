// Region thresholds, one bank of 32 for each event buffer
module threshold_file (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic [4:0]  write_region,
  input  logic [14:0] write_value,

  input  logic        read_buffer,
  input  logic [4:0]  read_region,
  output logic [14:0] read_value
);

  // Write clock
  // Synthesis gives every entry a gate of its own. They all sit behind this one, so that
  // between the 32 writes of an event only this gate sees the clock.
  logic write_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (write_clock)
  );

  // Entries
  logic [63:0][14:0] thresholds;

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    always_ff @(posedge write_clock) begin
      if (write_valid && {write_buffer, write_region} == 6'(entry)) begin
        thresholds[entry] <= write_value;
      end
    end
  end

  assign read_value = thresholds[{read_buffer, read_region}];

endmodule

// Region thresholds, one bank of 32 for each event buffer
module threshold_file (
  input  logic        clk,

  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic [4:0]  write_region,
  input  logic [14:0] write_value,

  input  logic        read_buffer,
  input  logic [4:0]  read_region,
  output logic [14:0] read_value
);

  logic [63:0][14:0] thresholds;

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_valid && {write_buffer, write_region} == 6'(entry)) begin
        thresholds[entry] <= write_value;
      end
    end
  end

  assign read_value = thresholds[{read_buffer, read_region}];

endmodule

// Result words with their clk_core cycle, bound to the top for the result stream comparison
`timescale 1ns/1ps

module result_stream_logger (
  input logic        clk_core,
  input logic        result_valid,
  input logic [87:0] result_data
);

  longint cycle = 0;
  int     file = 0;
  int     words = 0;

  initial begin
    string path;
    if (!$value$plusargs("stream_log=%s", path)) begin
      $fatal(1, "STREAM LOG ERROR: no +stream_log=FILE given");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "STREAM LOG ERROR: cannot write %s", path);
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Sampled in the low phase, where the bench samples it too. Once the first reset has cleared
  // result_valid, an unknown valid is logged as such, so that it shows as a difference.
  bit settled = 1'b0;

  always @(negedge clk_core) begin
    if (result_valid === 1'b1) begin
      $fwrite(file, "%0d %022h\n", cycle, result_data);
      words++;
    end else if (result_valid === 1'b0) begin
      settled = 1'b1;
    end else if (settled) begin
      $fwrite(file, "%0d valid=%b %022h\n", cycle, result_valid, result_data);
      words++;
    end
  end

  final begin
    $fwrite(file, "end %0d %0d\n", cycle, words);
    $fclose(file);
  end

endmodule

bind noise_cut_met result_stream_logger u_stream_logger (
  .clk_core     (clk_core),
  .result_valid (result_valid),
  .result_data  (result_data)
);

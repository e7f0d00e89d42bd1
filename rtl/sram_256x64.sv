// One 256x64 tower-buffer macro
module sram_256x64 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic        scan_en,
  output logic [63:0] read_data
);

  // Chip enable is held low during scan shift so that shifting never writes
  logic macro_enable;

  assign macro_enable = chip_enable & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

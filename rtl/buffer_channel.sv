// Tower buffer channel of one macro pair. Macro A belongs to buffer 0 and macro B to
// buffer 1, so one of them can take a beat of the arriving event while the other is
// read for pass 2. Address, enable and write data are registered in front of the
// macros, and the read register behind them takes the 13 useful bits of each of the
// four towers of the macro that was read.
module buffer_channel (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data,

  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic [7:0]  read_row,

  output logic [51:0] read_data
);

  // Access decode
  logic write_a;
  logic write_b;
  logic read_a;
  logic read_b;

  assign write_a = write_valid & ~write_buffer;
  assign write_b = write_valid & write_buffer;
  assign read_a  = read_valid & ~read_buffer;
  assign read_b  = read_valid & read_buffer;

  // Address and enable registers
  logic       control_clk;
  logic       chip_enable_a;
  logic       chip_enable_b;
  logic       write_enable_a;
  logic       write_enable_b;
  logic [7:0] address_a;
  logic [7:0] address_b;
  logic       read_pending;
  logic       read_pending_buffer;
  logic       read_capture;
  logic       read_select;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_valid | read_valid | chip_enable_a | chip_enable_b | read_capture),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      chip_enable_a  <= 1'b0;
      chip_enable_b  <= 1'b0;
      write_enable_a <= 1'b0;
      write_enable_b <= 1'b0;
      read_pending   <= 1'b0;
      read_capture   <= 1'b0;
    end else begin
      chip_enable_a  <= write_a | read_a;
      chip_enable_b  <= write_b | read_b;
      write_enable_a <= write_a;
      write_enable_b <= write_b;
      read_pending   <= read_valid;
      read_capture   <= read_pending;
    end
  end

  always_ff @(posedge control_clk) begin
    address_a <= read_a ? read_row : write_row;
    address_b <= read_b ? read_row : write_row;
    if (read_valid) begin
      read_pending_buffer <= read_buffer;
    end
    if (read_pending) begin
      read_select <= read_pending_buffer;
    end
  end

  // Write data
  logic        write_clk;
  logic [63:0] write_word;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= write_data;
  end

  // Macros
  logic [63:0] macro_data_a;
  logic [63:0] macro_data_b;

  sram_256x64 u_macro_a (
    .clk          (clk),
    .chip_enable  (chip_enable_a),
    .write_enable (write_enable_a),
    .address      (address_a),
    .write_data   (write_word),
    .scan_en      (scan_en),
    .read_data    (macro_data_a)
  );

  sram_256x64 u_macro_b (
    .clk          (clk),
    .chip_enable  (chip_enable_b),
    .write_enable (write_enable_b),
    .address      (address_b),
    .write_data   (write_word),
    .scan_en      (scan_en),
    .read_data    (macro_data_b)
  );

  // Read multiplexer and register
  // Bits 15:13 of each tower are reserved and are dropped here.
  logic        read_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [51:0] read_towers;

  assign macro_data = read_select ? macro_data_b : macro_data_a;

  for (genvar tower = 0; tower < 4; tower++) begin : g_tower
    assign read_towers[13 * tower +: 13] = macro_data[16 * tower +: 13];
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_towers;
  end

endmodule

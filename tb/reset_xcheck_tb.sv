// Unknown-value check of the control outputs after minimum-length resets from an unknown start
`timescale 1ns/1ps

module reset_xcheck_tb #(
  parameter int LANES = 16,
  parameter int SYNC_EDGES = 3
);

  // Register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_PARAMS       = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h010;
  localparam logic [11:0] ADDR_EVENT_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h018;
  localparam logic [11:0] ADDR_LAST_RESULT0 = 12'h020;
  localparam logic [11:0] ADDR_LAST_RESULT1 = 12'h024;
  localparam logic [11:0] ADDR_LAST_RESULT2 = 12'h028;
  localparam logic [31:0] ID_VALUE          = 32'h4E43_4D01;

  // Timing
  localparam real CORE_HALF_NS  = 0.337;
  localparam real PCLK_HALF_NS  = 5.0;
  localparam real PCLK_START_NS = 2.3;
  localparam real RESET_NS      = 40.0;
  localparam int  READY_POLLS   = 40;
  localparam int  IDLE_PCLKS    = 20;
  localparam int  REPORT_LIMIT  = 8;

  // Ports
  // Qualified inputs are driven unknown while their qualifier is low, because the
  // interface leaves them undefined then and the design must not pass them on.
  logic         clk_core = 1'b0;
  logic         core_reset_n = 1'b1;
  logic         tower_valid = 1'b0;
  logic         tower_start = 1'bx;
  logic [127:0] tower_data = 'x;
  logic         result_valid;
  logic [87:0]  result_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'bx;
  logic [11:0]  apb_addr = 'x;
  logic [31:0]  apb_wdata = 'x;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  noise_cut_met #(
    .LANES (LANES)
  ) dut (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .tower_valid  (tower_valid),
    .tower_start  (tower_start),
    .tower_data   (tower_data),
    .result_valid (result_valid),
    .result_data  (result_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks
  initial begin
    forever #(CORE_HALF_NS) clk_core = ~clk_core;
  end

  initial begin
    #(PCLK_START_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Failures
  string phase = "power-up";
  int    error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 4 * REPORT_LIMIT) begin
      $error("%s [%s]", message, phase);
    end
  endfunction

  // Per-cycle checks
  // A domain is armed once its first reset has ended and its synchronizer has let
  // go, and it stays armed through every later reset of either domain.
  longint core_cycle = 0;
  longint pclk_cycle = 0;
  bit     core_armed = 1'b0;
  bit     pclk_armed = 1'b0;
  int     core_reports = 0;
  int     pclk_reports = 0;

  always @(negedge clk_core) begin
    core_cycle++;
    if (core_armed && core_reports < REPORT_LIMIT) begin
      if ($isunknown({result_valid, result_data, scan_out})) begin
        core_reports++;
        fail($sformatf("unknown core output in clk_core cycle %0d: result_valid %b result_data %h scan_out %b",
                       core_cycle, result_valid, result_data, scan_out));
      end else if (result_valid || result_data != '0 || scan_out != '0) begin
        core_reports++;
        fail($sformatf("core output not at rest in clk_core cycle %0d: result_valid %b result_data %h scan_out %b",
                       core_cycle, result_valid, result_data, scan_out));
      end
    end
  end

  always @(negedge pclk) begin
    pclk_cycle++;
    if (pclk_armed && pclk_reports < REPORT_LIMIT) begin
      if ($isunknown({apb_ready, apb_slverr, apb_rdata})) begin
        pclk_reports++;
        fail($sformatf("unknown APB output in pclk cycle %0d: apb_ready %b apb_slverr %b apb_rdata %h (sel %b enable %b addr %h)",
                       pclk_cycle, apb_ready, apb_slverr, apb_rdata, apb_sel, apb_enable, apb_addr));
      end
    end
  end

  // APB reads
  int read_waits = 0;

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output logic error);
    int waits = 0;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_write = 1'b0;
    apb_addr = addr;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    @(posedge pclk);
    while (apb_ready !== 1'b1 && waits < 20) begin
      waits++;
      @(posedge pclk);
    end
    data = apb_rdata;
    error = apb_slverr;
    read_waits = waits;
    if (apb_ready !== 1'b1) begin
      fail($sformatf("read of %h never completed, apb_ready %b", addr, apb_ready));
    end
    if ($isunknown({data, error})) begin
      fail($sformatf("read of %h in pclk cycle %0d returned rdata %h slverr %b", addr, pclk_cycle, data, error));
    end
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'bx;
    apb_addr = 'x;
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic expected_error);
    logic [31:0] data;
    logic        error;
    apb_read(addr, data, error);
    if (data !== expected || error !== expected_error) begin
      fail($sformatf("read of %h gave %h slverr %b, expected %h slverr %b",
                     addr, data, error, expected, expected_error));
    end
  endtask

  // The mirror becomes valid within a few handshake rounds after a reset. Until
  // then STATUS reads 0, and after it core_ready is 1 with the core idle.
  task automatic wait_core_ready();
    logic [31:0] data;
    logic        error;
    int          polls = 0;
    do begin
      apb_read(ADDR_STATUS, data, error);
      polls++;
      if (error !== 1'b0 || data[31:1] !== '0 || data[0] === 1'bx) begin
        fail($sformatf("STATUS read %0d gave %h slverr %b", polls, data, error));
      end
    end while (data[0] !== 1'b1 && polls < READY_POLLS);
    if (data[0] !== 1'b1) begin
      fail($sformatf("core_ready not shown after %0d STATUS reads", polls));
    end
  endtask

  task automatic read_registers();
    read_expect(ADDR_ID, ID_VALUE, 1'b0);
    read_expect(ADDR_PARAMS, 32'(LANES), 1'b0);
    wait_core_ready();
    read_expect(ADDR_EVENT_COUNT, 32'd0, 1'b0);
    read_expect(ADDR_RESULT_COUNT, 32'd0, 1'b0);
    read_expect(ADDR_LAST_RESULT0, 32'd0, 1'b0);
    read_expect(ADDR_LAST_RESULT1, 32'd0, 1'b0);
    read_expect(ADDR_LAST_RESULT2, 32'd0, 1'b0);
    repeat (IDLE_PCLKS) @(posedge pclk);
  endtask

  // Resets
  // Each pin falls away from the clock edges and stays low for exactly the
  // minimum length. The checks of a domain arm SYNC_EDGES of its edges later.
  task automatic apply_reset(input bit core, input bit apb, input real offset_ns);
    @(posedge pclk);
    #(offset_ns);
    if (core) core_reset_n = 1'b0;
    if (apb) presetn = 1'b0;
    #(RESET_NS);
    core_reset_n = 1'b1;
    presetn = 1'b1;
    fork
      begin
        if (core) begin
          repeat (SYNC_EDGES) @(posedge clk_core);
          core_armed = 1'b1;
        end
      end
      begin
        if (apb) begin
          repeat (SYNC_EDGES) @(posedge pclk);
          pclk_armed = 1'b1;
        end
      end
    join
  endtask

  // A read started inside a pclk reset must wait for its end and then complete.
  task automatic read_through_reset();
    fork
      apply_reset(1'b0, 1'b1, 1.3);
      begin
        repeat (2) @(posedge pclk);
        read_expect(ADDR_ID, ID_VALUE, 1'b0);
        if (read_waits == 0) begin
          fail("read inside the pclk reset completed without waiting");
        end
      end
    join
  endtask

  // Sequence
  initial begin
    repeat (5) @(posedge pclk);

    phase = "both resets from the unknown start";
    apply_reset(1'b1, 1'b1, 3.7);
    read_registers();

    phase = "core reset alone";
    apply_reset(1'b1, 1'b0, 6.1);
    read_registers();

    phase = "pclk reset alone";
    read_through_reset();
    read_registers();

    phase = "both resets again";
    apply_reset(1'b1, 1'b1, 8.9);
    read_registers();

    phase = "end";
    if (!core_armed || !pclk_armed) begin
      fail("a domain was never checked");
    end
    if (error_count == 0) begin
      $display("XCHECK PASS (%0d clk_core and %0d pclk cycles)", core_cycle, pclk_cycle);
    end else begin
      $error("XCHECK FAIL (%0d errors)", error_count);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $error("XCHECK FAIL (time limit)");
    $finish;
  end

endmodule

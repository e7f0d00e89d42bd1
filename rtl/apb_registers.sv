// APB3 register file and the two clock crossings. CONTROL and K_FACTOR live
// on pclk and reach the core through config_crossing. The event and result
// counters live on clk_core and, with the rest of the status, come back through
// status_crossing into a mirror. The mirror reads as valid once it holds a
// status round that began after both domains had left reset.
module apb_registers #(
  parameter int LANES = 16
) (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  // Bits [31:11] of write data select nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        core_reset_n,
  input  logic        scan_en,
  output logic        core_enable,
  output logic [7:0]  core_k_factor,
  output logic        core_ready,
  input  logic        core_busy,
  input  logic        core_event_accepted,
  input  logic        core_result_valid,
  input  logic [87:0] core_result_data,
  input  logic        core_short_event,
  input  logic        core_stray_beat,
  input  logic        core_overrun
);

  localparam logic [11:0] ID_ADDRESS           = 12'h000;
  localparam logic [11:0] PARAMS_ADDRESS       = 12'h004;
  localparam logic [11:0] CONTROL_ADDRESS      = 12'h008;
  localparam logic [11:0] K_FACTOR_ADDRESS     = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS       = 12'h010;
  localparam logic [11:0] EVENT_COUNT_ADDRESS  = 12'h014;
  localparam logic [11:0] RESULT_COUNT_ADDRESS = 12'h018;
  localparam logic [11:0] LAST_RESULT0_ADDRESS = 12'h020;
  localparam logic [11:0] LAST_RESULT1_ADDRESS = 12'h024;
  localparam logic [11:0] LAST_RESULT2_ADDRESS = 12'h028;

  localparam logic [31:0] BLOCK_ID   = 32'h4E43_4D01;
  localparam logic [4:0]  LANE_COUNT = 5'(LANES);

  logic        event_pulse;
  logic        result_pulse;
  logic [2:0]  error_pulses;
  logic [1:0]  count_pulses;
  logic [31:0] counts [2];
  logic [31:0] event_count;
  logic [31:0] result_count;
  logic        core_reset_seen;
  logic        control_enable;
  logic [7:0]  k_factor;
  logic        mirror_ready;
  logic        mirror_busy;
  logic [31:0] mirror_event_count;
  logic [31:0] mirror_result_count;
  logic [87:0] mirror_result_data;
  logic [2:0]  mirror_errors;
  logic        mirror_loaded;
  logic        mirror_current;
  logic        mirror_valid;
  logic [2:0]  error_flags;
  logic        snapshot_clock;
  logic [55:0] result_snapshot;
  logic        access;
  logic        read_access;
  logic        write_access;
  logic [31:0] read_value;
  logic        read_error;
  logic        write_error;
  logic        write_done;
  logic        snapshot_load;
  logic [2:0]  flag_clear;

  // Core input pulses
  // Registered first, so that the counter gates and the pending errors see a
  // flop rather than the tail of the sequencer's input logic.
  always_ff @(posedge clk_core) begin
    event_pulse <= core_event_accepted;
    result_pulse <= core_result_valid;
    error_pulses <= {core_overrun, core_stray_beat, core_short_event};
  end

  // Event and result counters
  // Each counter is split into 16-bit halves to keep the increment shallow at
  // 674 ps. The upper half steps on a flag registered one count ahead, so both
  // halves change on the same edge and a sampled count is never torn.
  assign count_pulses = {result_pulse, event_pulse};

  for (genvar index = 0; index < 2; index++) begin : g_counter
    logic        lower_clock;
    logic        upper_clock;
    logic [15:0] lower_count;
    logic [15:0] upper_count;
    logic        lower_full;

    clock_gate u_lower_gate (
      .clk         (clk_core),
      .enable      (count_pulses[index]),
      .test_enable (scan_en),
      .reset       (core_reset),
      .gated_clk   (lower_clock)
    );

    always_ff @(posedge lower_clock) begin
      if (core_reset) begin
        lower_count <= 16'd0;
        lower_full <= 1'b0;
      end else begin
        lower_count <= lower_count + 16'd1;
        lower_full <= lower_count == 16'hFFFE;
      end
    end

    clock_gate u_upper_gate (
      .clk         (clk_core),
      .enable      (count_pulses[index] & lower_full),
      .test_enable (scan_en),
      .reset       (core_reset),
      .gated_clk   (upper_clock)
    );

    always_ff @(posedge upper_clock) begin
      if (core_reset) begin
        upper_count <= 16'd0;
      end else begin
        upper_count <= upper_count + 16'd1;
      end
    end

    assign counts[index] = {upper_count, lower_count};
  end

  assign event_count = counts[0];
  assign result_count = counts[1];

  // Core reset as seen by pclk
  reset_synchronizer u_core_reset_sync (
    .clk         (pclk),
    .reset_n_pin (core_reset_n),
    .reset       (core_reset_seen)
  );

  // Crossings
  config_crossing u_config_crossing (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .config_enable   (control_enable),
    .config_k_factor (k_factor),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .core_enable     (core_enable),
    .core_k_factor   (core_k_factor),
    .core_ready      (core_ready)
  );

  status_crossing u_status_crossing (
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .core_busy           (core_busy),
    .core_event_count    (event_count),
    .core_result_count   (result_count),
    .core_result_data    (core_result_data),
    .core_short_event    (error_pulses[0]),
    .core_stray_beat     (error_pulses[1]),
    .core_overrun        (error_pulses[2]),
    .pclk                (pclk),
    .apb_reset           (apb_reset),
    .core_reset_seen     (core_reset_seen),
    .mirror_ready        (mirror_ready),
    .mirror_busy         (mirror_busy),
    .mirror_event_count  (mirror_event_count),
    .mirror_result_count (mirror_result_count),
    .mirror_result_data  (mirror_result_data),
    .mirror_errors       (mirror_errors),
    .mirror_loaded       (mirror_loaded),
    .mirror_current      (mirror_current)
  );

  // Mirror validity
  // A stale word still sets the error flags but never validates the mirror.
  always_ff @(posedge pclk) begin
    if (apb_reset | core_reset_seen) begin
      mirror_valid <= 1'b0;
    end else if (mirror_current) begin
      mirror_valid <= 1'b1;
    end
  end

  // APB access decode
  assign apb_ready = ~apb_reset;
  assign access = apb_sel & apb_enable & apb_ready;
  assign read_access = access & ~apb_write;
  assign write_access = access & apb_write;

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (apb_addr)
      ID_ADDRESS: begin
        read_value = BLOCK_ID;
      end
      PARAMS_ADDRESS: begin
        read_value[4:0] = LANE_COUNT;
      end
      CONTROL_ADDRESS: begin
        read_value[0] = control_enable;
      end
      K_FACTOR_ADDRESS: begin
        read_value[7:0] = k_factor;
      end
      STATUS_ADDRESS: begin
        read_value[0] = mirror_valid & mirror_ready;
        read_value[1] = mirror_valid & mirror_busy;
        read_value[10:8] = error_flags;
      end
      EVENT_COUNT_ADDRESS: begin
        read_value = mirror_valid ? mirror_event_count : 32'd0;
        read_error = ~mirror_valid;
      end
      RESULT_COUNT_ADDRESS: begin
        read_value = mirror_valid ? mirror_result_count : 32'd0;
        read_error = ~mirror_valid;
      end
      LAST_RESULT0_ADDRESS: begin
        read_value = mirror_valid ? mirror_result_data[31:0] : 32'd0;
        read_error = ~mirror_valid;
      end
      LAST_RESULT1_ADDRESS: begin
        read_value = mirror_valid ? result_snapshot[31:0] : 32'd0;
        read_error = ~mirror_valid;
      end
      LAST_RESULT2_ADDRESS: begin
        read_value[23:0] = mirror_valid ? result_snapshot[55:32] : 24'd0;
        read_error = ~mirror_valid;
      end
      default: begin
        read_error = 1'b1;
      end
    endcase
  end

  always_comb begin
    case (apb_addr)
      CONTROL_ADDRESS, K_FACTOR_ADDRESS, STATUS_ADDRESS: begin
        write_error = 1'b0;
      end
      default: begin
        write_error = 1'b1;
      end
    endcase
  end

  assign apb_rdata = read_access ? read_value : 32'd0;
  assign apb_slverr = apb_write ? write_access & write_error : read_access & read_error;

  // Register writes
  assign write_done = write_access & ~write_error;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      control_enable <= 1'b0;
    end else if (write_done && apb_addr == CONTROL_ADDRESS) begin
      control_enable <= apb_wdata[0];
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      k_factor <= 8'd0;
    end else if (write_done && apb_addr == K_FACTOR_ADDRESS) begin
      k_factor <= apb_wdata[7:0];
    end
  end

  // Sticky error flags
  // A clear and a new error in the same cycle leave the flag set.
  assign flag_clear = (write_done && apb_addr == STATUS_ADDRESS) ? apb_wdata[10:8] : 3'b000;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      error_flags <= 3'b000;
    end else if (mirror_loaded || flag_clear != 3'b000) begin
      error_flags <= (error_flags & ~flag_clear) | (mirror_loaded ? mirror_errors : 3'b000);
    end
  end

  // LAST_RESULT snapshot
  // A read of LAST_RESULT0 copies the upper 56 mirror bits, so that the two
  // words read after it belong to the same result.
  assign snapshot_load = read_access & ~read_error & (apb_addr == LAST_RESULT0_ADDRESS);

  clock_gate u_snapshot_gate (
    .clk         (pclk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .reset       (apb_reset),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (apb_reset) begin
      result_snapshot <= '0;
    end else begin
      result_snapshot <= mirror_result_data[87:32];
    end
  end

endmodule

// Status handshake from clk_core to pclk. Whenever the previous round has
// closed, the core half loads the whole status word into a gated holding
// register, moving its pending error bits into the word, and raises request.
// The pclk half copies the word into a gated mirror on the first cycle its
// synchronized request is high, and stays idle while either domain is in reset.
// A word whose round began during that idle time is marked stale, because the
// core may have been holding it for the whole of a long pclk reset.
module status_crossing (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        core_busy,
  input  logic [31:0] core_event_count,
  input  logic [31:0] core_result_count,
  input  logic [87:0] core_result_data,
  input  logic        core_short_event,
  input  logic        core_stray_beat,
  input  logic        core_overrun,
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        core_reset_seen,
  output logic        mirror_ready,
  output logic        mirror_busy,
  output logic [31:0] mirror_event_count,
  output logic [31:0] mirror_result_count,
  output logic [87:0] mirror_result_data,
  output logic [2:0]  mirror_errors,
  output logic        mirror_loaded,
  output logic        mirror_current
);

  localparam int WORD_WIDTH = 3 + 1 + 1 + 32 + 32 + 88;

  logic                  request;
  logic                  acknowledge_seen;
  logic                  round_start;
  logic [2:0]            error_pulses;
  logic [2:0]            pending_errors;
  logic [WORD_WIDTH-1:0] status_word;
  logic                  hold_clock;
  logic [WORD_WIDTH-1:0] hold_word;
  logic                  request_seen;
  logic                  receiver_idle;
  logic                  acknowledge;
  logic                  stale_request;
  logic                  capture;
  logic                  mirror_clock;
  logic [WORD_WIDTH-1:0] mirror_word;

  // Sender on clk_core
  assign round_start = ~request & ~acknowledge_seen & ~core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      request <= 1'b0;
    end else if (round_start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Pending errors
  assign error_pulses = {core_overrun, core_stray_beat, core_short_event};

  // A pulse in the cycle of a round start stays pending for the next round.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pending_errors <= 3'b000;
    end else if (round_start) begin
      pending_errors <= error_pulses;
    end else if (error_pulses != 3'b000) begin
      pending_errors <= pending_errors | error_pulses;
    end
  end

  // Holding register
  assign status_word = {
    pending_errors,
    core_ready,
    core_busy,
    core_event_count,
    core_result_count,
    core_result_data
  };

  clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (round_start),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (hold_clock)
  );

  // The gate also opens during reset, and the word must then stay as it was
  // because pclk can still be capturing it.
  always_ff @(posedge hold_clock) begin
    if (round_start) begin
      hold_word <= status_word;
    end
  end

  bit_synchronizer u_acknowledge_sync (
    .clk      (clk_core),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // Receiver on pclk
  bit_synchronizer u_request_sync (
    .clk      (pclk),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign receiver_idle = apb_reset | core_reset_seen;
  assign capture = request_seen & ~acknowledge & ~receiver_idle;

  always_ff @(posedge pclk) begin
    if (receiver_idle) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge pclk) begin
    if (receiver_idle) begin
      stale_request <= request_seen;
    end else if (!request_seen) begin
      stale_request <= 1'b0;
    end
  end

  // Mirror
  clock_gate u_mirror_gate (
    .clk         (pclk),
    .enable      (capture),
    .test_enable (scan_en),
    .reset       (apb_reset),
    .gated_clk   (mirror_clock)
  );

  always_ff @(posedge mirror_clock) begin
    if (capture) begin
      mirror_word <= hold_word;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      mirror_loaded <= 1'b0;
      mirror_current <= 1'b0;
    end else begin
      mirror_loaded <= capture;
      mirror_current <= capture & ~stale_request;
    end
  end

  assign {
    mirror_errors,
    mirror_ready,
    mirror_busy,
    mirror_event_count,
    mirror_result_count,
    mirror_result_data
  } = mirror_word;

endmodule

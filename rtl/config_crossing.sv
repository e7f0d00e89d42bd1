// Configuration handshake from pclk to clk_core. The pclk half loads
// {enable, K} into its holding register whenever the previous round has fully
// closed and raises request, so a fresh word crosses every round without being
// asked for. The core half captures it on the first cycle its synchronized
// request is high and answers with acknowledge. Either half returns to idle on
// a reset of its domain, with no help from the other.
module config_crossing (
  input  logic       pclk,
  input  logic       apb_reset,
  input  logic       config_enable,
  input  logic [7:0] config_k_factor,
  input  logic       clk_core,
  input  logic       core_reset,
  output logic       core_enable,
  output logic [7:0] core_k_factor,
  output logic       core_ready
);

  logic       request;
  logic       acknowledge_seen;
  logic       round_start;
  logic       hold_enable;
  logic [7:0] hold_k_factor;
  logic       request_seen;
  logic       acknowledge;
  logic       capture;

  // Sender on pclk
  assign round_start = ~request & ~acknowledge_seen & ~apb_reset;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
    end else if (round_start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Loaded only at a round start, never during reset, because the core may
  // still be capturing the word of a request that the reset has just dropped.
  always_ff @(posedge pclk) begin
    if (round_start) begin
      hold_enable <= config_enable;
      hold_k_factor <= config_k_factor;
    end
  end

  bit_synchronizer u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // Receiver on clk_core
  bit_synchronizer u_request_sync (
    .clk      (clk_core),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign capture = request_seen & ~acknowledge & ~core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // Captured word
  always_ff @(posedge clk_core) begin
    if (capture) begin
      core_k_factor <= hold_k_factor;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      core_enable <= hold_enable;
    end else if (core_reset) begin
      core_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_ready <= 1'b0;
    end else if (capture) begin
      core_ready <= 1'b1;
    end
  end

endmodule

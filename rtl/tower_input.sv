// Tower input registers and event framing. Every start opens a frame of 512 beats,
// accepted or not, and the beats without a start that follow belong to that frame.
// The start decision and the error conditions are formed in the cycle after the input
// registers. Beats of an event that is being written go to the statistics and to the
// channels, even beats to channels 0 and 1 and odd beats to channels 2 and 3. The input
// registers run on clk, and the framing on datapath_clk, whose gate passes the edge after
// every beat in the input registers.
module tower_input (
  input  logic         clk,
  input  logic         datapath_clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         tower_valid,
  input  logic         tower_start,
  input  logic [127:0] tower_data,

  input  logic         core_enable,
  input  logic         core_ready,
  input  logic         write_buffer,
  input  logic         write_buffer_busy,

  output logic         beat_valid,
  output logic [8:0]   beat_index,
  output logic         beat_buffer,
  output logic [127:0] beat_data,

  output logic [3:0]   channel_write,
  output logic [7:0]   channel_row,

  output logic         start_accepted,
  output logic         start_written,
  output logic         event_complete,
  output logic         event_open,
  output logic         short_event,
  output logic         stray_beat,
  output logic         overrun
);

  localparam logic [8:0] LAST_BEAT = 9'd511;

  // Input registers
  logic input_clk;
  logic valid_q;
  logic start_q;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (tower_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= tower_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    start_q   <= tower_start;
    beat_data <= tower_data;
  end

  // Frame state
  logic       seen_start;
  logic       frame_open;
  logic       frame_accepted;
  logic       frame_written;
  logic [8:0] beat_count;

  // Beat classification
  logic start;
  logic continuation;
  logic frame_end;

  assign start          = valid_q & start_q;
  assign continuation   = valid_q & ~start_q & frame_open;
  assign frame_end      = continuation & (beat_count == LAST_BEAT);

  assign start_accepted = start & core_enable & core_ready;
  assign start_written  = start_accepted & ~write_buffer_busy;
  assign overrun        = start_accepted & write_buffer_busy;
  assign short_event    = start & frame_open & frame_written;
  assign stray_beat     = valid_q & ~start_q & ~frame_open & seen_start;

  assign beat_valid     = start_written | (continuation & frame_written);
  assign beat_index     = start ? 9'd0 : beat_count;
  assign beat_buffer    = write_buffer;
  assign event_complete = frame_end & frame_written;
  assign event_open     = frame_open & frame_accepted;

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      seen_start     <= 1'b0;
      frame_open     <= 1'b0;
      frame_accepted <= 1'b0;
      frame_written  <= 1'b0;
    end else if (start) begin
      seen_start     <= 1'b1;
      frame_open     <= 1'b1;
      frame_accepted <= start_accepted;
      frame_written  <= start_written;
    end else if (frame_end) begin
      frame_open     <= 1'b0;
      frame_accepted <= 1'b0;
      frame_written  <= 1'b0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      beat_count <= 9'd0;
    end else if (start) begin
      beat_count <= 9'd1;
    end else if (continuation) begin
      beat_count <= beat_count + 9'd1;
    end
  end

  // Channel writes
  assign channel_write[0] = beat_valid & ~beat_index[0];
  assign channel_write[1] = beat_valid & ~beat_index[0];
  assign channel_write[2] = beat_valid & beat_index[0];
  assign channel_write[3] = beat_valid & beat_index[0];
  assign channel_row      = beat_index[8:1];

endmodule

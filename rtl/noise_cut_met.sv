// Noise-cut MET unit. Pass 1 writes each event into one of two tower buffers while
// the region statistics and thresholds are formed. Pass 2 reads the other, completed
// buffer one row (or half a row with eight lanes) a cycle into the projection lanes,
// whose group sums move east to the result unit. Configuration and status cross to
// the APB clock in apb_registers. The datapath past the tower input registers runs on
// a gated clock that stops while no event is under way.
module noise_cut_met #(
  parameter int LANES = 16
) (
  input  logic         clk_core,
  input  logic         core_reset_n,

  input  logic         tower_valid,
  input  logic         tower_start,
  input  logic [127:0] tower_data,

  output logic         result_valid,
  output logic [87:0]  result_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int GROUPS       = LANES / 4;
  localparam int INDEX_WIDTH  = $clog2(4096 / LANES);
  localparam int PHASE_WIDTH  = $clog2(64 / LANES);
  localparam int ACC_WIDTH    = 27 + INDEX_WIDTH;
  localparam int SCALAR_WIDTH = 12 + INDEX_WIDTH;

  if (LANES != 8 && LANES != 16) begin : g_lanes_check
    $error("LANES must be 8 or 16");
  end

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Resets
  logic core_reset;
  logic apb_reset;

  reset_synchronizer u_core_reset (
    .clk         (clk_core),
    .reset_n_pin (core_reset_n),
    .reset       (core_reset)
  );

  reset_synchronizer u_apb_reset (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .reset       (apb_reset)
  );

  // Registers and clock crossings
  logic       core_enable;
  logic [7:0] core_k_factor;
  logic       core_ready;
  logic       core_busy;
  logic       event_accepted;
  logic       short_event;
  logic       stray_beat;
  logic       overrun;

  apb_registers #(
    .LANES (LANES)
  ) u_registers (
    .pclk                (pclk),
    .apb_reset           (apb_reset),
    .apb_sel             (apb_sel),
    .apb_enable          (apb_enable),
    .apb_write           (apb_write),
    .apb_addr            (apb_addr),
    .apb_wdata           (apb_wdata),
    .apb_rdata           (apb_rdata),
    .apb_ready           (apb_ready),
    .apb_slverr          (apb_slverr),
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .core_enable         (core_enable),
    .core_k_factor       (core_k_factor),
    .core_ready          (core_ready),
    .core_busy           (core_busy),
    .core_event_accepted (event_accepted),
    .core_result_valid   (result_valid),
    .core_result_data    (result_data),
    .core_short_event    (short_event),
    .core_stray_beat     (stray_beat),
    .core_overrun        (overrun)
  );

  // Datapath clock
  // The gate opens for the edge after a beat reaches the tower input registers and stays
  // open while busy is set and for DRAIN_CYCLES edges after both have ended. The drain lets
  // the statistics of a dropped event run out and every one-cycle pulse to apb_registers
  // and to result_valid fall again, because a pulse flop whose clock stops stays high.
  // The enable is a flop, so its path to the gate has a whole cycle.
  localparam int DRAIN_CYCLES = 64;
  localparam int DRAIN_WIDTH  = $clog2(DRAIN_CYCLES + 1);

  logic                   datapath_clock;
  logic                   datapath_activity;
  logic                   datapath_enable;
  logic [DRAIN_WIDTH-1:0] drain_count;

  assign datapath_activity = tower_valid | core_busy;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      drain_count <= '0;
    end else if (datapath_activity) begin
      drain_count <= DRAIN_WIDTH'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      datapath_enable <= 1'b0;
    end else begin
      datapath_enable <= datapath_activity | (drain_count != '0);
    end
  end

  clock_gate u_datapath_gate (
    .clk         (clk_core),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (datapath_clock)
  );

  // Tower input and framing
  logic         write_buffer;
  logic         write_buffer_busy;
  logic         beat_valid;
  logic [8:0]   beat_index;
  logic         beat_buffer;
  logic [127:0] beat_data;
  logic [3:0]   channel_write;
  logic [7:0]   channel_row;
  logic         start_accepted;
  logic         start_written;
  logic         event_complete;
  logic         event_open;
  logic         short_event_seen;
  logic         stray_beat_seen;
  logic         overrun_seen;

  tower_input u_input (
    .clk               (clk_core),
    .datapath_clk      (datapath_clock),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .tower_valid       (tower_valid),
    .tower_start       (tower_start),
    .tower_data        (tower_data),
    .core_enable       (core_enable),
    .core_ready        (core_ready),
    .write_buffer      (write_buffer),
    .write_buffer_busy (write_buffer_busy),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_buffer       (beat_buffer),
    .beat_data         (beat_data),
    .channel_write     (channel_write),
    .channel_row       (channel_row),
    .start_accepted    (start_accepted),
    .start_written     (start_written),
    .event_complete    (event_complete),
    .event_open        (event_open),
    .short_event       (short_event_seen),
    .stray_beat        (stray_beat_seen),
    .overrun           (overrun_seen)
  );

  // Sequencer and event context
  logic                   issue_valid;
  logic                   issue_buffer;
  logic [INDEX_WIDTH-1:0] issue_index;
  logic                   issue_first;
  logic                   issue_last;
  logic [7:0]             next_tag;
  logic                   tag_buffer;
  logic [7:0]             tag;
  logic [7:0]             total_tag;
  logic                   region_buffer;
  logic [7:0]             region_k_factor;

  event_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (datapath_clock),
    .reset             (core_reset),
    .start_accepted    (start_accepted),
    .event_complete    (event_complete),
    .event_open        (event_open),
    .short_event_seen  (short_event_seen),
    .stray_beat_seen   (stray_beat_seen),
    .overrun_seen      (overrun_seen),
    .result_valid      (result_valid),
    .write_buffer      (write_buffer),
    .write_buffer_busy (write_buffer_busy),
    .next_tag          (next_tag),
    .issue_valid       (issue_valid),
    .issue_buffer      (issue_buffer),
    .issue_index       (issue_index),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .tag_buffer        (tag_buffer),
    .tag               (tag),
    .total_tag         (total_tag),
    .core_busy         (core_busy),
    .event_accepted    (event_accepted),
    .short_event       (short_event),
    .stray_beat        (stray_beat),
    .overrun           (overrun)
  );

  event_context u_context (
    .clk              (datapath_clock),
    .capture_valid    (start_written),
    .capture_buffer   (write_buffer),
    .capture_k_factor (core_k_factor),
    .capture_tag      (next_tag),
    .k_factor_buffer  (region_buffer),
    .k_factor         (region_k_factor),
    .tag_buffer       (tag_buffer),
    .tag              (tag)
  );

  // Statistics and thresholds
  logic        region_valid;
  logic [4:0]  region_index;
  logic [18:0] region_s1;
  logic [33:0] region_s2;
  logic        threshold_valid;
  logic [4:0]  threshold_region;
  logic        threshold_buffer;
  logic [14:0] threshold_value;
  logic        threshold_read_buffer;
  logic [4:0]  threshold_read_region;
  logic [14:0] threshold_read_value;

  region_statistics u_statistics (
    .clk           (datapath_clock),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_buffer   (beat_buffer),
    .beat_data     (beat_data),
    .region_valid  (region_valid),
    .region_index  (region_index),
    .region_buffer (region_buffer),
    .region_s1     (region_s1),
    .region_s2     (region_s2)
  );

  threshold_unit u_threshold (
    .clk              (datapath_clock),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .region_valid     (region_valid),
    .region_index     (region_index),
    .region_buffer    (region_buffer),
    .region_s1        (region_s1),
    .region_s2        (region_s2),
    .k_factor         (region_k_factor),
    .threshold_valid  (threshold_valid),
    .threshold_region (threshold_region),
    .threshold_buffer (threshold_buffer),
    .threshold_value  (threshold_value)
  );

  // The threshold file has a write gate of its own in front of its entry gates, so it takes
  // clk_core to keep every clock path at two gates. Writes come only from the threshold
  // unit, so the file's gate is closed whenever the datapath clock is.
  threshold_file u_threshold_file (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .write_valid  (threshold_valid),
    .write_buffer (threshold_buffer),
    .write_region (threshold_region),
    .write_value  (threshold_value),
    .read_buffer  (threshold_read_buffer),
    .read_region  (threshold_read_region),
    .read_value   (threshold_read_value)
  );

  // Lane group command chain
  // Group g takes the read command of group g - 1 one cycle later. Its own registered
  // copy is the command of group g + 1.
  logic                   command_valid  [GROUPS + 1];
  logic                   command_buffer [GROUPS + 1];
  logic [INDEX_WIDTH-1:0] command_index  [GROUPS + 1];
  logic                   command_first  [GROUPS + 1];
  logic                   command_last   [GROUPS + 1];

  assign command_valid[0]  = issue_valid;
  assign command_buffer[0] = issue_buffer;
  assign command_index[0]  = issue_index;
  assign command_first[0]  = issue_first;
  assign command_last[0]   = issue_last;

  // Buffer channels
  logic [51:0] channel_read_data [4];

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    localparam int GROUP = channel % GROUPS;

    logic       read_valid;
    logic [7:0] read_row;

    if (LANES == 8) begin : g_half_rows
      assign read_valid = command_valid[GROUP] & (command_index[GROUP][0] == (channel >= 2));
      assign read_row   = command_index[GROUP][8:1];
    end else begin : g_whole_rows
      assign read_valid = command_valid[GROUP];
      assign read_row   = command_index[GROUP];
    end

    buffer_channel u_channel (
      .clk          (datapath_clock),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .write_valid  (channel_write[channel]),
      .write_buffer (write_buffer),
      .write_row    (channel_row),
      .write_data   (beat_data[64 * (channel % 2) +: 64]),
      .read_valid   (read_valid),
      .read_buffer  (command_buffer[GROUP]),
      .read_row     (read_row),
      .read_data    (channel_read_data[channel])
    );
  end

  // Lane groups and lanes
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    group_threshold_buffer [GROUPS];
  logic [4:0]              group_threshold_region [GROUPS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0]             group_threshold [GROUPS + 1];
  logic                    sum_valid       [GROUPS + 1];
  logic signed [39:0]      sum_ex          [GROUPS + 1];
  logic signed [39:0]      sum_ey          [GROUPS + 1];
  logic        [23:0]      sum_scalar      [GROUPS + 1];

  assign threshold_read_buffer = group_threshold_buffer[0];
  assign threshold_read_region = group_threshold_region[0];
  assign group_threshold[0]    = threshold_read_value;
  assign sum_valid[0]          = 1'b0;
  assign sum_ex[0]             = '0;
  assign sum_ey[0]             = '0;
  assign sum_scalar[0]         = '0;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [4*13-1:0]           lane_tower;
    logic                      lane_input_enable;
    logic                      valid_p3;
    logic [PHASE_WIDTH-1:0]    phase_p4;
    logic                      first_p7;
    logic                      last_p7;
    logic [4*ACC_WIDTH-1:0]    lane_ex;
    logic [4*ACC_WIDTH-1:0]    lane_ey;
    logic [4*SCALAR_WIDTH-1:0] lane_scalar;

    lane_group_sum #(
      .LANES       (LANES),
      .GROUP_INDEX (group)
    ) u_group (
      .clk               (datapath_clock),
      .reset             (core_reset),
      .command_valid     (command_valid[group]),
      .command_buffer    (command_buffer[group]),
      .command_index     (command_index[group]),
      .command_first     (command_first[group]),
      .command_last      (command_last[group]),
      .command_valid_p0  (command_valid[group + 1]),
      .command_buffer_p0 (command_buffer[group + 1]),
      .command_index_p0  (command_index[group + 1]),
      .command_first_p0  (command_first[group + 1]),
      .command_last_p0   (command_last[group + 1]),
      .read_data_low     (channel_read_data[group]),
      .read_data_high    (channel_read_data[(group + 2) % 4]),
      .threshold_buffer  (group_threshold_buffer[group]),
      .threshold_region  (group_threshold_region[group]),
      .threshold_in      (group_threshold[group]),
      .threshold_p3      (group_threshold[group + 1]),
      .lane_tower        (lane_tower),
      .lane_input_enable (lane_input_enable),
      .valid_p3          (valid_p3),
      .phase_p4          (phase_p4),
      .first_p7          (first_p7),
      .last_p7           (last_p7),
      .lane_ex           (lane_ex),
      .lane_ey           (lane_ey),
      .lane_scalar       (lane_scalar),
      .west_ex           (sum_ex[group]),
      .west_ey           (sum_ey[group]),
      .west_scalar       (sum_scalar[group]),
      .sum_valid         (sum_valid[group + 1]),
      .sum_ex            (sum_ex[group + 1]),
      .sum_ey            (sum_ey[group + 1]),
      .sum_scalar        (sum_scalar[group + 1])
    );

    for (genvar slot = 0; slot < 4; slot++) begin : g_lane
      projection_lane #(
        .LANES      (LANES),
        .LANE_INDEX (4 * group + slot)
      ) u_lane (
        .clk          (datapath_clock),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .tower        (lane_tower[13 * slot +: 13]),
        .input_enable (lane_input_enable),
        .valid_p3     (valid_p3),
        .threshold_p3 (group_threshold[group + 1]),
        .phase_p4     (phase_p4),
        .first_p7     (first_p7),
        .last_p7      (last_p7),
        .total_ex     (lane_ex[ACC_WIDTH * slot +: ACC_WIDTH]),
        .total_ey     (lane_ey[ACC_WIDTH * slot +: ACC_WIDTH]),
        .total_scalar (lane_scalar[SCALAR_WIDTH * slot +: SCALAR_WIDTH])
      );
    end
  end

  // Result
  result_unit u_result (
    .clk          (datapath_clock),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .total_valid  (sum_valid[GROUPS]),
    .total_ex     (sum_ex[GROUPS]),
    .total_ey     (sum_ey[GROUPS]),
    .total_scalar (sum_scalar[GROUPS]),
    .total_tag    (total_tag),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

endmodule

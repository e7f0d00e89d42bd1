// Control, threshold and sum of one group of four projection lanes. Group m runs m
// cycles behind group 0, because its read command, its region threshold and its
// running sum each come from the group to its west through one register. After a pass
// the four lane totals are added in one cycle and the west group's sum in the next,
// so the last group delivers the totals of the whole event.
module lane_group_sum #(
  parameter  int LANES        = 16,
  parameter  int GROUP_INDEX  = 0,
  localparam int INDEX_WIDTH  = $clog2(4096 / LANES),
  localparam int PHASE_WIDTH  = $clog2(64 / LANES),
  localparam int ACC_WIDTH    = 27 + INDEX_WIDTH,
  localparam int SCALAR_WIDTH = 12 + INDEX_WIDTH
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        command_valid,
  input  logic                        command_buffer,
  input  logic [INDEX_WIDTH-1:0]      command_index,
  input  logic                        command_first,
  input  logic                        command_last,

  output logic                        command_valid_p0,
  output logic                        command_buffer_p0,
  output logic [INDEX_WIDTH-1:0]      command_index_p0,
  output logic                        command_first_p0,
  output logic                        command_last_p0,

  input  logic [51:0]                 read_data_low,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [51:0]                 read_data_high,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                        threshold_buffer,
  output logic [4:0]                  threshold_region,
  input  logic [14:0]                 threshold_in,
  output logic [14:0]                 threshold_p3,

  output logic [4*13-1:0]             lane_tower,
  output logic                        lane_input_enable,
  output logic                        valid_p3,
  output logic [PHASE_WIDTH-1:0]      phase_p4,
  output logic                        first_p7,
  output logic                        last_p7,

  input  logic [4*ACC_WIDTH-1:0]      lane_ex,
  input  logic [4*ACC_WIDTH-1:0]      lane_ey,
  input  logic [4*SCALAR_WIDTH-1:0]   lane_scalar,

  input  logic signed [39:0]          west_ex,
  input  logic signed [39:0]          west_ey,
  input  logic        [23:0]          west_scalar,

  output logic                        sum_valid,
  output logic signed [39:0]          sum_ex,
  output logic signed [39:0]          sum_ey,
  output logic        [23:0]          sum_scalar
);

  // Read command, passed east
  // A suffix _pN marks a register whose output belongs to stage N of the row.
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid_p0 <= 1'b0;
      command_first_p0 <= 1'b0;
      command_last_p0  <= 1'b0;
    end else begin
      command_valid_p0 <= command_valid;
      command_first_p0 <= command_valid & command_first;
      command_last_p0  <= command_valid & command_last;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      command_buffer_p0 <= command_buffer;
      command_index_p0  <= command_index;
    end
  end

  // Row control through the lanes
  logic                   valid_p1;
  logic                   valid_p2;
  logic                   first_p1;
  logic                   first_p2;
  logic                   first_p3;
  logic                   first_p4;
  logic                   first_p5;
  logic                   first_p6;
  logic                   last_p1;
  logic                   last_p2;
  logic                   last_p3;
  logic                   last_p4;
  logic                   last_p5;
  logic                   last_p6;
  logic [PHASE_WIDTH-1:0] phase_p1;
  logic [PHASE_WIDTH-1:0] phase_p2;
  logic [PHASE_WIDTH-1:0] phase_p3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_p1 <= 1'b0;
      valid_p2 <= 1'b0;
      valid_p3 <= 1'b0;
      first_p1 <= 1'b0;
      first_p2 <= 1'b0;
      first_p3 <= 1'b0;
      first_p4 <= 1'b0;
      first_p5 <= 1'b0;
      first_p6 <= 1'b0;
      first_p7 <= 1'b0;
      last_p1  <= 1'b0;
      last_p2  <= 1'b0;
      last_p3  <= 1'b0;
      last_p4  <= 1'b0;
      last_p5  <= 1'b0;
      last_p6  <= 1'b0;
      last_p7  <= 1'b0;
    end else begin
      valid_p1 <= command_valid_p0;
      valid_p2 <= valid_p1;
      valid_p3 <= valid_p2;
      first_p1 <= command_first_p0;
      first_p2 <= first_p1;
      first_p3 <= first_p2;
      first_p4 <= first_p3;
      first_p5 <= first_p4;
      first_p6 <= first_p5;
      first_p7 <= first_p6;
      last_p1  <= command_last_p0;
      last_p2  <= last_p1;
      last_p3  <= last_p2;
      last_p4  <= last_p3;
      last_p5  <= last_p4;
      last_p6  <= last_p5;
      last_p7  <= last_p6;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid_p0) begin
      phase_p1 <= command_index_p0[PHASE_WIDTH-1:0];
    end
    if (valid_p1) begin
      phase_p2 <= phase_p1;
    end
    if (valid_p2) begin
      phase_p3 <= phase_p2;
    end
    if (valid_p3) begin
      phase_p4 <= phase_p3;
    end
  end

  assign lane_input_enable = valid_p2 | valid_p3;

  // Threshold file address, used by the first group only
  if (GROUP_INDEX == 0) begin : g_file_address
    logic       buffer_p1;
    logic       buffer_p2;
    logic [4:0] region_p1;
    logic [4:0] region_p2;

    always_ff @(posedge clk) begin
      if (command_valid_p0) begin
        buffer_p1 <= command_buffer_p0;
        region_p1 <= command_index_p0[INDEX_WIDTH-1 -: 5];
      end
      if (valid_p1) begin
        buffer_p2 <= buffer_p1;
        region_p2 <= region_p1;
      end
    end

    assign threshold_buffer = buffer_p2;
    assign threshold_region = region_p2;
  end else begin : g_no_file_address
    assign threshold_buffer = 1'b0;
    assign threshold_region = 5'd0;
  end

  // Group threshold
  always_ff @(posedge clk) begin
    if (valid_p2) begin
      threshold_p3 <= threshold_in;
    end
  end

  // Lane towers
  // With eight lanes a row is read in two halves, from channel g and then from
  // channel g + 2.
  if (LANES == 8) begin : g_half_rows
    logic half_p1;
    logic half_p2;

    always_ff @(posedge clk) begin
      if (command_valid_p0) begin
        half_p1 <= command_index_p0[0];
      end
      if (valid_p1) begin
        half_p2 <= half_p1;
      end
    end

    assign lane_tower = half_p2 ? read_data_high : read_data_low;
  end else begin : g_whole_rows
    assign lane_tower = read_data_low;
  end

  // Four lane totals
  localparam int PARTIAL_WIDTH        = ACC_WIDTH + 2;
  localparam int PARTIAL_SCALAR_WIDTH = SCALAR_WIDTH + 2;

  logic                                   totals_ready;
  logic                                   partial_valid;
  logic signed [PARTIAL_WIDTH-1:0]        partial_ex;
  logic signed [PARTIAL_WIDTH-1:0]        partial_ey;
  logic        [PARTIAL_SCALAR_WIDTH-1:0] partial_scalar;
  logic signed [PARTIAL_WIDTH-1:0]        lanes_ex;
  logic signed [PARTIAL_WIDTH-1:0]        lanes_ey;
  logic        [PARTIAL_SCALAR_WIDTH-1:0] lanes_scalar;

  // One carry-save step ahead of a single carry chain keeps the four-way add within
  // a cycle.
  function automatic logic [PARTIAL_WIDTH-1:0] add_four(
    input logic [PARTIAL_WIDTH-1:0] first,
    input logic [PARTIAL_WIDTH-1:0] second,
    input logic [PARTIAL_WIDTH-1:0] third,
    input logic [PARTIAL_WIDTH-1:0] fourth
  );
    logic [PARTIAL_WIDTH-1:0] sum_a;
    logic [PARTIAL_WIDTH-1:0] carry_a;
    logic [PARTIAL_WIDTH-1:0] sum_b;
    logic [PARTIAL_WIDTH-1:0] carry_b;

    sum_a   = first ^ second ^ third;
    carry_a = ((first & second) | (first & third) | (second & third)) << 1;
    sum_b   = sum_a ^ carry_a ^ fourth;
    carry_b = ((sum_a & carry_a) | (sum_a & fourth) | (carry_a & fourth)) << 1;
    return sum_b + carry_b;
  endfunction

  logic [PARTIAL_WIDTH-1:0]        lane_ex_wide     [4];
  logic [PARTIAL_WIDTH-1:0]        lane_ey_wide     [4];
  logic [PARTIAL_SCALAR_WIDTH-1:0] lane_scalar_wide [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_ex_wide[lane]     = PARTIAL_WIDTH'($signed(lane_ex[ACC_WIDTH * lane +: ACC_WIDTH]));
    assign lane_ey_wide[lane]     = PARTIAL_WIDTH'($signed(lane_ey[ACC_WIDTH * lane +: ACC_WIDTH]));
    assign lane_scalar_wide[lane] = PARTIAL_SCALAR_WIDTH'(lane_scalar[SCALAR_WIDTH * lane +: SCALAR_WIDTH]);
  end

  assign lanes_ex     = add_four(lane_ex_wide[0], lane_ex_wide[1], lane_ex_wide[2], lane_ex_wide[3]);
  assign lanes_ey     = add_four(lane_ey_wide[0], lane_ey_wide[1], lane_ey_wide[2], lane_ey_wide[3]);
  assign lanes_scalar = (lane_scalar_wide[0] + lane_scalar_wide[1]) + (lane_scalar_wide[2] + lane_scalar_wide[3]);

  always_ff @(posedge clk) begin
    if (reset) begin
      totals_ready  <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      totals_ready  <= last_p7;
      partial_valid <= totals_ready;
      sum_valid     <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (totals_ready) begin
      partial_ex     <= lanes_ex;
      partial_ey     <= lanes_ey;
      partial_scalar <= lanes_scalar;
    end
  end

  // Add the west group's sum
  always_ff @(posedge clk) begin
    if (partial_valid) begin
      sum_ex     <= west_ex + 40'(partial_ex);
      sum_ey     <= west_ey + 40'(partial_ey);
      sum_scalar <= west_scalar + 24'(partial_scalar);
    end
  end

endmodule

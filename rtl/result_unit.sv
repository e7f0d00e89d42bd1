// Result word of an event from its projection totals.
// The sums Ex and Ey are negated, rounded half up to units of 16384 and saturated to 20 bits. Their
// squares are built from 10-bit halves and added, and the floor square root of the 40-bit sum (MET)
// is found one bit a cycle. The last root step writes the result register, which holds the word
// until the next event's result.
module result_unit (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               total_valid,
  input  logic signed [39:0] total_ex,
  input  logic signed [39:0] total_ey,
  input  logic [23:0]        total_scalar,
  input  logic [7:0]         total_tag,
  output logic               result_valid,
  output logic [87:0]        result_data
);

  localparam int TOTAL_WIDTH = 40;
  localparam int FIELD_WIDTH = 20;
  localparam int HALF_WIDTH = FIELD_WIDTH / 2;
  localparam int QUARTER_WIDTH = HALF_WIDTH / 2;
  localparam int CROSS_WIDTH = HALF_WIDTH + QUARTER_WIDTH + 1;
  localparam int ROUND_SHIFT = 14;
  localparam int ROUNDED_WIDTH = TOTAL_WIDTH + 1;
  localparam int SQUARE_WIDTH = 2 * FIELD_WIDTH;
  localparam int REMAINDER_WIDTH = FIELD_WIDTH + 1;
  localparam int TRIAL_WIDTH = REMAINDER_WIDTH + 3;
  localparam int LAST_STEP = FIELD_WIDTH - 1;
  localparam logic [FIELD_WIDTH-1:0] FIELD_MAX = {1'b0, {(FIELD_WIDTH-1){1'b1}}};
  localparam logic [FIELD_WIDTH-1:0] FIELD_MIN = {1'b1, {(FIELD_WIDTH-1){1'b0}}};
  localparam logic [FIELD_WIDTH-1:0] SCALAR_MAX = '1;

  // Negate, round half up and saturate one projection total
  function automatic logic [FIELD_WIDTH-1:0] round_field(input logic [TOTAL_WIDTH-1:0] total);
    logic [ROUNDED_WIDTH-1:0] rounded;
    logic                     negative;
    logic                     high_ones;
    logic                     high_zeros;
    rounded = ROUNDED_WIDTH'(1 << (ROUND_SHIFT - 1)) - {total[TOTAL_WIDTH-1], total};
    negative = rounded[ROUNDED_WIDTH-1];
    high_ones = &rounded[ROUNDED_WIDTH-2:ROUND_SHIFT+FIELD_WIDTH-1];
    high_zeros = ~|rounded[ROUNDED_WIDTH-2:ROUND_SHIFT+FIELD_WIDTH-1];
    if (!negative && !high_zeros) begin
      return FIELD_MAX;
    end
    if (negative && !high_ones) begin
      return FIELD_MIN;
    end
    return rounded[ROUND_SHIFT +: FIELD_WIDTH];
  endfunction

  // Capture
  logic                   capture_clock;
  logic                   capture_valid;
  logic [TOTAL_WIDTH-1:0] capture_ex;
  logic [TOTAL_WIDTH-1:0] capture_ey;
  logic [FIELD_WIDTH-1:0] scalar;
  logic [7:0]             tag;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_ex <= total_ex;
    capture_ey <= total_ey;
    scalar <= (|total_scalar[23:FIELD_WIDTH]) ? SCALAR_MAX : total_scalar[FIELD_WIDTH-1:0];
    tag <= total_tag;
  end

  // Rounded fields, held until the result is written
  logic                   field_clock;
  logic                   field_valid;
  logic [FIELD_WIDTH-1:0] ex;
  logic [FIELD_WIDTH-1:0] ey;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (field_clock)
  );

  always_ff @(posedge field_clock) begin
    ex <= round_field(capture_ex);
    ey <= round_field(capture_ey);
  end

  // Partial squares
  // A field v is split into a signed upper half h and an unsigned lower half l = 32 * a + b, so that
  // v^2 = {h^2, l^2} + h * a * 2^16 + h * b * 2^11.
  logic                          partial_clock;
  logic                          partial_valid;
  logic signed [HALF_WIDTH-1:0]  ex_high;
  logic signed [HALF_WIDTH-1:0]  ey_high;
  logic        [HALF_WIDTH-1:0]  ex_low;
  logic        [HALF_WIDTH-1:0]  ey_low;
  logic signed [QUARTER_WIDTH:0] ex_upper;
  logic signed [QUARTER_WIDTH:0] ex_lower;
  logic signed [QUARTER_WIDTH:0] ey_upper;
  logic signed [QUARTER_WIDTH:0] ey_lower;
  logic [FIELD_WIDTH-1:0]        ex_high_square;
  logic [FIELD_WIDTH-1:0]        ex_low_square;
  logic signed [CROSS_WIDTH-1:0] ex_cross_upper;
  logic signed [CROSS_WIDTH-1:0] ex_cross_lower;
  logic [FIELD_WIDTH-1:0]        ey_high_square;
  logic [FIELD_WIDTH-1:0]        ey_low_square;
  logic signed [CROSS_WIDTH-1:0] ey_cross_upper;
  logic signed [CROSS_WIDTH-1:0] ey_cross_lower;

  assign ex_high = ex[FIELD_WIDTH-1:HALF_WIDTH];
  assign ey_high = ey[FIELD_WIDTH-1:HALF_WIDTH];
  assign ex_low = ex[HALF_WIDTH-1:0];
  assign ey_low = ey[HALF_WIDTH-1:0];
  assign ex_upper = {1'b0, ex_low[HALF_WIDTH-1:QUARTER_WIDTH]};
  assign ex_lower = {1'b0, ex_low[QUARTER_WIDTH-1:0]};
  assign ey_upper = {1'b0, ey_low[HALF_WIDTH-1:QUARTER_WIDTH]};
  assign ey_lower = {1'b0, ey_low[QUARTER_WIDTH-1:0]};

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (field_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    ex_high_square <= FIELD_WIDTH'(ex_high * ex_high);
    ex_low_square <= FIELD_WIDTH'(ex_low) * FIELD_WIDTH'(ex_low);
    ex_cross_upper <= ex_high * ex_upper;
    ex_cross_lower <= ex_high * ex_lower;
    ey_high_square <= FIELD_WIDTH'(ey_high * ey_high);
    ey_low_square <= FIELD_WIDTH'(ey_low) * FIELD_WIDTH'(ey_low);
    ey_cross_upper <= ey_high * ey_upper;
    ey_cross_lower <= ey_high * ey_lower;
  end

  // Squares
  logic                    square_clock;
  logic                    square_valid;
  logic [SQUARE_WIDTH-1:0] ex_square;
  logic [SQUARE_WIDTH-1:0] ey_square;

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (square_clock)
  );

  always_ff @(posedge square_clock) begin
    ex_square <= {ex_high_square, ex_low_square}
               + SQUARE_WIDTH'(ex_cross_upper <<< (HALF_WIDTH + QUARTER_WIDTH + 1))
               + SQUARE_WIDTH'(ex_cross_lower <<< (HALF_WIDTH + 1));
    ey_square <= {ey_high_square, ey_low_square}
               + SQUARE_WIDTH'(ey_cross_upper <<< (HALF_WIDTH + QUARTER_WIDTH + 1))
               + SQUARE_WIDTH'(ey_cross_lower <<< (HALF_WIDTH + 1));
  end

  // Square root of ex^2 + ey^2, one bit a cycle
  logic                       root_clock;
  logic                       root_busy;
  logic                       root_last;
  logic [4:0]                 root_step;
  logic [SQUARE_WIDTH-1:0]    radicand;
  logic [REMAINDER_WIDTH-1:0] remainder;
  logic [FIELD_WIDTH-1:0]     root;
  logic [TRIAL_WIDTH-1:0]     shifted_remainder;
  logic [TRIAL_WIDTH-1:0]     trial;
  logic                       root_bit;
  logic [FIELD_WIDTH-1:0]     root_next;

  assign shifted_remainder = TRIAL_WIDTH'({remainder, radicand[SQUARE_WIDTH-1 -: 2]});
  assign trial = shifted_remainder - TRIAL_WIDTH'({root, 2'b01});
  assign root_bit = ~trial[TRIAL_WIDTH-1];
  assign root_next = {root[FIELD_WIDTH-2:0], root_bit};
  assign root_last = root_busy & (root_step == 5'(LAST_STEP));

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (square_valid | root_busy),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (root_clock)
  );

  always_ff @(posedge root_clock) begin
    if (square_valid) begin
      radicand <= ex_square + ey_square;
      remainder <= '0;
      root <= '0;
      root_step <= '0;
    end else begin
      radicand <= radicand << 2;
      remainder <= REMAINDER_WIDTH'(root_bit ? trial : shifted_remainder);
      root <= root_next;
      root_step <= root_step + 5'd1;
    end
  end

  // Result register
  logic result_clock;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (root_last),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (reset) begin
      result_data <= '0;
    end else begin
      result_data <= {tag, scalar, root_next, ey, ex};
    end
  end

  // Valids
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      field_valid <= 1'b0;
      partial_valid <= 1'b0;
      square_valid <= 1'b0;
      root_busy <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      capture_valid <= total_valid;
      field_valid <= capture_valid;
      partial_valid <= field_valid;
      square_valid <= partial_valid;
      root_busy <= square_valid | (root_busy & ~root_last);
      result_valid <= root_last;
    end
  end

endmodule

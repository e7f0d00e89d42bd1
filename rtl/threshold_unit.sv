// Tower threshold of a region from its statistics S1 and S2.
// The square of the mean is built from 7-bit halves in one stage and the variance follows in the
// next. The floor square root of the variance is then found one bit a cycle, with K * RMS built
// alongside, and one last stage forms the threshold (32 * mean + K * RMS) / 128.
module threshold_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        region_valid,
  input  logic [4:0]  region_index,
  input  logic        region_buffer,
  input  logic [18:0] region_s1,
  input  logic [33:0] region_s2,
  input  logic [7:0]  k_factor,
  output logic        threshold_valid,
  output logic [4:0]  threshold_region,
  output logic        threshold_buffer,
  output logic [14:0] threshold_value
);

  localparam int BLOCK_SHIFT = 5;
  localparam int MEAN_WIDTH = 19 - BLOCK_SHIFT;
  localparam int SCALED_S2_WIDTH = 34 - BLOCK_SHIFT;
  localparam int HALF_WIDTH = MEAN_WIDTH / 2;
  localparam int HALF_SQUARE = 2 * HALF_WIDTH;
  localparam int DIFFERENCE_WIDTH = SCALED_S2_WIDTH + 1;
  localparam int VARIANCE_WIDTH = 26;
  localparam int RMS_WIDTH = VARIANCE_WIDTH / 2;
  localparam int REMAINDER_WIDTH = RMS_WIDTH + 1;
  localparam int TRIAL_WIDTH = REMAINDER_WIDTH + 3;
  localparam int PRODUCT_WIDTH = RMS_WIDTH + 8;
  localparam int WEIGHTED_WIDTH = PRODUCT_WIDTH + 1;
  localparam int THRESHOLD_SHIFT = 7;
  localparam int LAST_STEP = RMS_WIDTH - 1;

  // Capture
  logic                       capture_clock;
  logic                       capture_valid;
  logic [MEAN_WIDTH-1:0]      capture_mean;
  logic [SCALED_S2_WIDTH-1:0] capture_s2;
  logic [7:0]                 capture_k;
  logic [4:0]                 capture_region;
  logic                       capture_buffer;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (region_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_mean <= region_s1[18:BLOCK_SHIFT];
    capture_s2 <= region_s2[33:BLOCK_SHIFT];
    capture_k <= k_factor;
    capture_region <= region_index;
    capture_buffer <= region_buffer;
  end

  // Partial squares of the mean
  // The mean m is split into 7-bit halves h and l, so that m^2 = {h^2, l^2} + h * l * 2^8.
  logic                   square_clock;
  logic                   square_valid;
  logic [HALF_SQUARE-1:0] mean_high;
  logic [HALF_SQUARE-1:0] mean_low;
  logic [HALF_SQUARE-1:0] high_square;
  logic [HALF_SQUARE-1:0] low_square;
  logic [HALF_SQUARE-1:0] cross_product;

  assign mean_high = HALF_SQUARE'(capture_mean[MEAN_WIDTH-1:HALF_WIDTH]);
  assign mean_low = HALF_SQUARE'(capture_mean[HALF_WIDTH-1:0]);

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (square_clock)
  );

  always_ff @(posedge square_clock) begin
    high_square <= mean_high * mean_high;
    low_square <= mean_low * mean_low;
    cross_product <= mean_high * mean_low;
  end

  // Variance
  // The difference is never negative and never reaches 2^26 for block sums of 14 bits, so the
  // clamp is kept only as the defined behaviour and the upper bits are dropped.
  logic [DIFFERENCE_WIDTH-1:0] difference;
  logic [VARIANCE_WIDTH-1:0]   variance;

  assign difference = DIFFERENCE_WIDTH'(capture_s2)
                    - DIFFERENCE_WIDTH'({high_square, low_square})
                    - DIFFERENCE_WIDTH'({cross_product, 8'd0});
  assign variance = difference[DIFFERENCE_WIDTH-1] ? '0 : difference[VARIANCE_WIDTH-1:0];

  // Root context, held from the root's start to the threshold
  logic                  context_clock;
  logic [MEAN_WIDTH-1:0] root_mean;
  logic [7:0]            root_k;
  logic [4:0]            root_region;
  logic                  root_buffer;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock) begin
    root_mean <= capture_mean;
    root_k <= capture_k;
    root_region <= capture_region;
    root_buffer <= capture_buffer;
  end

  // Square root, one bit a cycle
  // K * RMS is built alongside by Horner's rule from the root bits, most significant first. It takes
  // each bit one cycle late, from the root register, to keep the subtraction out of its path.
  logic                       root_clock;
  logic                       root_busy;
  logic                       root_done;
  logic [3:0]                 root_step;
  logic [VARIANCE_WIDTH-1:0]  radicand;
  logic [REMAINDER_WIDTH-1:0] remainder;
  logic [RMS_WIDTH-1:0]       root;
  logic [TRIAL_WIDTH-1:0]     shifted_remainder;
  logic [TRIAL_WIDTH-1:0]     trial;
  logic                       root_bit;
  logic [PRODUCT_WIDTH-2:0]   product;
  logic [PRODUCT_WIDTH-1:0]   product_next;

  assign shifted_remainder = TRIAL_WIDTH'({remainder, radicand[VARIANCE_WIDTH-1 -: 2]});
  assign trial = shifted_remainder - TRIAL_WIDTH'({root, 2'b01});
  assign root_bit = ~trial[TRIAL_WIDTH-1];
  assign product_next = {product, 1'b0} + (root[0] ? PRODUCT_WIDTH'(root_k) : '0);

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (square_valid | root_busy),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (root_clock)
  );

  always_ff @(posedge root_clock) begin
    if (square_valid) begin
      radicand <= variance;
      remainder <= '0;
      root <= '0;
      product <= '0;
      root_step <= '0;
    end else begin
      radicand <= radicand << 2;
      remainder <= REMAINDER_WIDTH'(root_bit ? trial : shifted_remainder);
      root <= {root[RMS_WIDTH-2:0], root_bit};
      product <= product_next[PRODUCT_WIDTH-2:0];
      root_step <= root_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      root_busy <= 1'b0;
      root_done <= 1'b0;
    end else begin
      root_busy <= square_valid | (root_busy & (root_step != 4'(LAST_STEP)));
      root_done <= root_busy & (root_step == 4'(LAST_STEP));
    end
  end

  // Threshold, with the last Horner step
  logic                      threshold_clock;
  logic [WEIGHTED_WIDTH-1:0] weighted_sum;

  assign weighted_sum = WEIGHTED_WIDTH'({root_mean, 5'b00000}) + WEIGHTED_WIDTH'(product_next);

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (root_done),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    threshold_value <= weighted_sum[WEIGHTED_WIDTH-1:THRESHOLD_SHIFT];
    threshold_region <= root_region;
    threshold_buffer <= root_buffer;
  end

  // Valids
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      square_valid <= 1'b0;
      threshold_valid <= 1'b0;
    end else begin
      capture_valid <= region_valid;
      square_valid <= capture_valid;
      threshold_valid <= root_done;
    end
  end

endmodule

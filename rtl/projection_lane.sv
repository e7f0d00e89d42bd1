// Projection lane. Each pass-2 cycle the lane takes one tower, and the tower survives
// when it is unmasked and its ET is at or above the region threshold. A survivor is
// multiplied by the cosine and sine of its phi and added to the lane's sums, while the
// operand, multiplier and accumulator registers of a rejected tower keep their clocks
// stopped. The last row of a pass copies the sums into the total registers and the first
// row of the next pass reloads the accumulators, so passes may follow without a gap.
module projection_lane #(
  parameter  int LANES        = 16,
  parameter  int LANE_INDEX   = 0,
  localparam int PHASES       = 64 / LANES,
  localparam int PHASE_WIDTH  = $clog2(PHASES),
  localparam int INDEX_WIDTH  = $clog2(4096 / LANES),
  localparam int ACC_WIDTH    = 27 + INDEX_WIDTH,
  localparam int SCALAR_WIDTH = 12 + INDEX_WIDTH
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic [12:0]                    tower,
  input  logic                           input_enable,
  input  logic                           valid_p3,
  input  logic [14:0]                    threshold_p3,
  input  logic [PHASE_WIDTH-1:0]         phase_p4,
  input  logic                           first_p7,
  input  logic                           last_p7,

  output logic signed [ACC_WIDTH-1:0]    total_ex,
  output logic signed [ACC_WIDTH-1:0]    total_ey,
  output logic        [SCALAR_WIDTH-1:0] total_scalar
);

  localparam int HALF_WIDTH    = 21;
  localparam int PRODUCT_WIDTH = 27;

  // coefficient tables begin, written by coefficient_table.py
  localparam logic signed [15:0] COSINE [64] = '{
     16'sd16364,  16'sd16207,  16'sd15893,  16'sd15426,  16'sd14811,  16'sd14053,  16'sd13160,  16'sd12140,
     16'sd11003,   16'sd9760,   16'sd8423,   16'sd7005,   16'sd5520,   16'sd3981,   16'sd2404,    16'sd804,
      -16'sd804,  -16'sd2404,  -16'sd3981,  -16'sd5520,  -16'sd7005,  -16'sd8423,  -16'sd9760, -16'sd11003,
    -16'sd12140, -16'sd13160, -16'sd14053, -16'sd14811, -16'sd15426, -16'sd15893, -16'sd16207, -16'sd16364,
    -16'sd16364, -16'sd16207, -16'sd15893, -16'sd15426, -16'sd14811, -16'sd14053, -16'sd13160, -16'sd12140,
    -16'sd11003,  -16'sd9760,  -16'sd8423,  -16'sd7005,  -16'sd5520,  -16'sd3981,  -16'sd2404,   -16'sd804,
       16'sd804,   16'sd2404,   16'sd3981,   16'sd5520,   16'sd7005,   16'sd8423,   16'sd9760,  16'sd11003,
     16'sd12140,  16'sd13160,  16'sd14053,  16'sd14811,  16'sd15426,  16'sd15893,  16'sd16207,  16'sd16364
  };

  localparam logic signed [15:0] SINE [64] = '{
       16'sd804,   16'sd2404,   16'sd3981,   16'sd5520,   16'sd7005,   16'sd8423,   16'sd9760,  16'sd11003,
     16'sd12140,  16'sd13160,  16'sd14053,  16'sd14811,  16'sd15426,  16'sd15893,  16'sd16207,  16'sd16364,
     16'sd16364,  16'sd16207,  16'sd15893,  16'sd15426,  16'sd14811,  16'sd14053,  16'sd13160,  16'sd12140,
     16'sd11003,   16'sd9760,   16'sd8423,   16'sd7005,   16'sd5520,   16'sd3981,   16'sd2404,    16'sd804,
      -16'sd804,  -16'sd2404,  -16'sd3981,  -16'sd5520,  -16'sd7005,  -16'sd8423,  -16'sd9760, -16'sd11003,
    -16'sd12140, -16'sd13160, -16'sd14053, -16'sd14811, -16'sd15426, -16'sd15893, -16'sd16207, -16'sd16364,
    -16'sd16364, -16'sd16207, -16'sd15893, -16'sd15426, -16'sd14811, -16'sd14053, -16'sd13160, -16'sd12140,
    -16'sd11003,  -16'sd9760,  -16'sd8423,  -16'sd7005,  -16'sd5520,  -16'sd3981,  -16'sd2404,   -16'sd804
  };
  // coefficient tables end

  // Lane coefficients by phase
  logic signed [15:0] lane_cosine [PHASES];
  logic signed [15:0] lane_sine   [PHASES];

  for (genvar phase = 0; phase < PHASES; phase++) begin : g_table
    assign lane_cosine[phase] = COSINE[LANES * phase + LANE_INDEX];
    assign lane_sine[phase]   = SINE[LANES * phase + LANE_INDEX];
  end

  // Input and compare stage
  logic        input_clk;
  logic [12:0] tower_p3;
  logic [11:0] et_p4;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    tower_p3 <= tower;
    et_p4    <= tower_p3[11:0];
  end

  logic survivor;
  logic survivor_p4;
  logic survivor_p5;
  logic survivor_p6;
  logic survivor_p7;

  assign survivor = valid_p3 & ~tower_p3[12] & ({3'b000, tower_p3[11:0]} >= threshold_p3);

  always_ff @(posedge clk) begin
    if (reset) begin
      survivor_p4 <= 1'b0;
      survivor_p5 <= 1'b0;
      survivor_p6 <= 1'b0;
      survivor_p7 <= 1'b0;
    end else begin
      survivor_p4 <= survivor;
      survivor_p5 <= survivor_p4;
      survivor_p6 <= survivor_p5;
      survivor_p7 <= survivor_p6;
    end
  end

  // Operands, held for a rejected tower
  logic               operand_clk;
  logic [11:0]        et_p5;
  logic signed [15:0] cosine_p5;
  logic signed [15:0] sine_p5;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (survivor_p4),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    et_p5     <= et_p4;
    cosine_p5 <= lane_cosine[phase_p4];
    sine_p5   <= lane_sine[phase_p4];
  end

  // Multiply, low and high halves of ET
  logic                         partial_clk;
  logic signed [HALF_WIDTH-1:0] cosine_low_p6;
  logic signed [HALF_WIDTH-1:0] cosine_high_p6;
  logic signed [HALF_WIDTH-1:0] sine_low_p6;
  logic signed [HALF_WIDTH-1:0] sine_high_p6;
  logic [11:0]                  et_p6;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (survivor_p5),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    cosine_low_p6  <= $signed({1'b0, et_p5[5:0]}) * cosine_p5;
    cosine_high_p6 <= $signed({1'b0, et_p5[11:6]}) * cosine_p5;
    sine_low_p6    <= $signed({1'b0, et_p5[5:0]}) * sine_p5;
    sine_high_p6   <= $signed({1'b0, et_p5[11:6]}) * sine_p5;
    et_p6          <= et_p5;
  end

  // Multiply, sum of halves
  logic                            product_clk;
  logic signed [PRODUCT_WIDTH-1:0] cosine_product_p7;
  logic signed [PRODUCT_WIDTH-1:0] sine_product_p7;
  logic [11:0]                     et_p7;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (survivor_p6),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    cosine_product_p7 <= (PRODUCT_WIDTH'(cosine_high_p6) <<< 6) + PRODUCT_WIDTH'(cosine_low_p6);
    sine_product_p7   <= (PRODUCT_WIDTH'(sine_high_p6) <<< 6) + PRODUCT_WIDTH'(sine_low_p6);
    et_p7             <= et_p6;
  end

  // Accumulate
  // The first row of a pass must clock the accumulators even for a rejected tower,
  // because it clears what the previous pass left in them.
  logic                           sum_clk;
  logic                           total_clk;
  logic signed [ACC_WIDTH-1:0]    sum_ex;
  logic signed [ACC_WIDTH-1:0]    sum_ey;
  logic        [SCALAR_WIDTH-1:0] sum_scalar;
  logic signed [ACC_WIDTH-1:0]    base_ex;
  logic signed [ACC_WIDTH-1:0]    base_ey;
  logic        [SCALAR_WIDTH-1:0] base_scalar;
  logic signed [ACC_WIDTH-1:0]    addend_ex;
  logic signed [ACC_WIDTH-1:0]    addend_ey;
  logic        [SCALAR_WIDTH-1:0] addend_scalar;
  logic signed [ACC_WIDTH-1:0]    next_ex;
  logic signed [ACC_WIDTH-1:0]    next_ey;
  logic        [SCALAR_WIDTH-1:0] next_scalar;

  always_comb begin
    base_ex       = sum_ex;
    base_ey       = sum_ey;
    base_scalar   = sum_scalar;
    addend_ex     = '0;
    addend_ey     = '0;
    addend_scalar = '0;

    if (first_p7) begin
      base_ex     = '0;
      base_ey     = '0;
      base_scalar = '0;
    end

    if (survivor_p7) begin
      addend_ex     = ACC_WIDTH'(cosine_product_p7);
      addend_ey     = ACC_WIDTH'(sine_product_p7);
      addend_scalar = SCALAR_WIDTH'(et_p7);
    end
  end

  assign next_ex     = base_ex + addend_ex;
  assign next_ey     = base_ey + addend_ey;
  assign next_scalar = base_scalar + addend_scalar;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (survivor_p7 | first_p7),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_ex     <= next_ex;
    sum_ey     <= next_ey;
    sum_scalar <= next_scalar;
  end

  // Pass totals
  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (last_p7),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_ex     <= next_ex;
    total_ey     <= next_ey;
    total_scalar <= next_scalar;
  end

endmodule

// Noise statistics S1 and S2 of every region, gathered while the event arrives.
// Each first-ring beat leaves its four tower pair sums in a small store, and each second-ring beat
// adds its own pairs to the stored ones to form four block sums. Three more stages square the block
// sums and add both into S1 and S2, which are presented with a one-cycle pulse and held until the
// next region is complete.
module region_statistics (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [8:0]   beat_index,
  input  logic         beat_buffer,
  input  logic [127:0] beat_data,
  output logic         region_valid,
  output logic [4:0]   region_index,
  output logic         region_buffer,
  output logic [18:0]  region_s1,
  output logic [33:0]  region_s2
);

  localparam int TOWERS = 8;
  localparam int TOWER_WIDTH = 16;
  localparam int ET_WIDTH = 12;
  localparam int BLOCKS = TOWERS / 2;
  localparam int RING_BEATS = 8;
  localparam int PAIR_WIDTH = ET_WIDTH + 1;
  localparam int BLOCK_WIDTH = ET_WIDTH + 2;
  localparam int HALF_WIDTH = BLOCK_WIDTH / 2;
  localparam int HALF_SQUARE = 2 * HALF_WIDTH;
  localparam int PAIR_SQUARE_WIDTH = 2 * BLOCK_WIDTH + 1;
  localparam int BEAT_SUM_WIDTH = BLOCK_WIDTH + 2;
  localparam int S1_WIDTH = 19;
  localparam int S2_WIDTH = 34;
  localparam int STORE_WIDTH = BLOCKS * PAIR_WIDTH;

  // Beat decode
  logic [2:0] ring_beat;
  logic       second_ring;
  logic       first_ring_beat;
  logic       second_ring_beat;

  assign ring_beat = beat_index[2:0];
  assign second_ring = beat_index[3];
  assign first_ring_beat = beat_valid & ~second_ring;
  assign second_ring_beat = beat_valid & second_ring;

  // Tower ET and pair sums
  logic [ET_WIDTH-1:0]    tower_et [TOWERS];
  logic [STORE_WIDTH-1:0] pair_word;

  always_comb begin
    for (int t = 0; t < TOWERS; t++) begin
      tower_et[t] = beat_data[TOWER_WIDTH*t +: ET_WIDTH];
    end
    for (int j = 0; j < BLOCKS; j++) begin
      pair_word[PAIR_WIDTH*j +: PAIR_WIDTH] = PAIR_WIDTH'(tower_et[2*j]) + PAIR_WIDTH'(tower_et[2*j+1]);
    end
  end

  // Pair store, one word per beat of the first ring
  logic [RING_BEATS-1:0][STORE_WIDTH-1:0] store_word;

  for (genvar q = 0; q < RING_BEATS; q++) begin : g_store
    logic                   write_enable;
    logic                   store_clock;
    logic [STORE_WIDTH-1:0] pairs;

    assign write_enable = first_ring_beat & (ring_beat == 3'(q));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (store_clock)
    );

    always_ff @(posedge store_clock) begin
      pairs <= pair_word;
    end

    assign store_word[q] = pairs;
  end

  // Pairs of the next second-ring beat
  // The stored pairs are fetched one beat ahead, at the previous beat of the region, so that the
  // store multiplexer stays out of the path from the tower inputs.
  logic                   fetch_enable;
  logic                   fetch_clock;
  logic [2:0]             fetch_beat;
  logic [STORE_WIDTH-1:0] stored_pairs;

  assign fetch_enable = beat_valid & (second_ring ^ (ring_beat == 3'd7));
  assign fetch_beat = ring_beat + 3'd1;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    stored_pairs <= store_word[fetch_beat];
  end

  // Block sums
  logic [BLOCK_WIDTH-1:0] block_next [BLOCKS];

  always_comb begin
    for (int j = 0; j < BLOCKS; j++) begin
      block_next[j] = BLOCK_WIDTH'(tower_et[2*j])
                    + BLOCK_WIDTH'(tower_et[2*j+1])
                    + BLOCK_WIDTH'(stored_pairs[PAIR_WIDTH*j +: PAIR_WIDTH]);
    end
  end

  // Stage 1: block sums
  logic                   block_clock;
  logic                   block_valid;
  logic [BLOCK_WIDTH-1:0] block_sum [BLOCKS];
  logic                   block_first;
  logic                   block_last;
  logic [4:0]             block_region;
  logic                   block_buffer;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (second_ring_beat),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (block_clock)
  );

  always_ff @(posedge block_clock) begin
    block_sum <= block_next;
    block_first <= ring_beat == 3'd0;
    block_last <= ring_beat == 3'd7;
    block_region <= beat_index[8:4];
    block_buffer <= beat_buffer;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= second_ring_beat;
    end
  end

  // Stage 2: partial squares and the beat's block total
  // A block sum b is split into 7-bit halves h and l, so that b^2 = {h^2, l^2} + h * l * 2^8.
  logic [HALF_SQUARE-1:0] block_high [BLOCKS];
  logic [HALF_SQUARE-1:0] block_low [BLOCKS];

  always_comb begin
    for (int j = 0; j < BLOCKS; j++) begin
      block_high[j] = HALF_SQUARE'(block_sum[j][BLOCK_WIDTH-1:HALF_WIDTH]);
      block_low[j] = HALF_SQUARE'(block_sum[j][HALF_WIDTH-1:0]);
    end
  end

  logic                      square_clock;
  logic                      square_valid;
  logic [HALF_SQUARE-1:0]    high_square [BLOCKS];
  logic [HALF_SQUARE-1:0]    low_square [BLOCKS];
  logic [HALF_SQUARE-1:0]    cross_product [BLOCKS];
  logic [BEAT_SUM_WIDTH-1:0] square_block_total;
  logic                      square_first;
  logic                      square_last;
  logic [4:0]                square_region;
  logic                      square_buffer;

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (block_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (square_clock)
  );

  always_ff @(posedge square_clock) begin
    for (int j = 0; j < BLOCKS; j++) begin
      high_square[j] <= block_high[j] * block_high[j];
      low_square[j] <= block_low[j] * block_low[j];
      cross_product[j] <= block_high[j] * block_low[j];
    end
    square_block_total <= BEAT_SUM_WIDTH'(block_sum[0])
                        + BEAT_SUM_WIDTH'(block_sum[1])
                        + BEAT_SUM_WIDTH'(block_sum[2])
                        + BEAT_SUM_WIDTH'(block_sum[3]);
    square_first <= block_first;
    square_last <= block_last;
    square_region <= block_region;
    square_buffer <= block_buffer;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= block_valid;
    end
  end

  // Stage 3: squares of two blocks at a time
  logic [PAIR_SQUARE_WIDTH-1:0] pair_square_next [BLOCKS/2];

  always_comb begin
    for (int k = 0; k < BLOCKS / 2; k++) begin
      pair_square_next[k] = PAIR_SQUARE_WIDTH'({high_square[2*k], low_square[2*k]})
                          + PAIR_SQUARE_WIDTH'({cross_product[2*k], 8'd0})
                          + PAIR_SQUARE_WIDTH'({high_square[2*k+1], low_square[2*k+1]})
                          + PAIR_SQUARE_WIDTH'({cross_product[2*k+1], 8'd0});
    end
  end

  logic                         sum_clock;
  logic                         sum_valid;
  logic [PAIR_SQUARE_WIDTH-1:0] sum_pair_square [BLOCKS/2];
  logic [BEAT_SUM_WIDTH-1:0]    sum_block_total;
  logic                         sum_first;
  logic                         sum_last;
  logic [4:0]                   sum_region;
  logic                         sum_buffer;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_pair_square <= pair_square_next;
    sum_block_total <= square_block_total;
    sum_first <= square_first;
    sum_last <= square_last;
    sum_region <= square_region;
    sum_buffer <= square_buffer;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= square_valid;
    end
  end

  // Stage 4: accumulate
  // The first beat of the second ring loads instead of adding, so that a region never inherits the
  // sums of a dropped partial event.
  logic [S1_WIDTH-1:0] s1_accumulator;
  logic [S2_WIDTH-1:0] s2_accumulator;
  logic [S1_WIDTH-1:0] s1_next;
  logic [S2_WIDTH-1:0] s2_next;
  logic                accumulate_clock;
  logic                output_clock;

  assign s1_next = (sum_first ? '0 : s1_accumulator) + S1_WIDTH'(sum_block_total);
  assign s2_next = (sum_first ? '0 : s2_accumulator)
                 + S2_WIDTH'(sum_pair_square[0])
                 + S2_WIDTH'(sum_pair_square[1]);

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (sum_valid & ~sum_last),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    s1_accumulator <= s1_next;
    s2_accumulator <= s2_next;
  end

  // Region output
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sum_valid & sum_last),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    region_s1 <= s1_next;
    region_s2 <= s2_next;
    region_index <= sum_region;
    region_buffer <= sum_buffer;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      region_valid <= 1'b0;
    end else begin
      region_valid <= sum_valid & sum_last;
    end
  end

endmodule

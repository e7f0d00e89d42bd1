// Scan shift through every chain of the stitched netlist

// Chip enable watch, bound into every macro model
module macro_enable_monitor (
  input logic clk,
  input logic ce_in
);

  initial scan_shift_tb.macros_watched++;

  // Sampled on both bench clocks too, because a gated macro clock may stand still.
  always @(posedge clk or posedge scan_shift_tb.clk_core or posedge scan_shift_tb.pclk or ce_in) begin
    if (scan_shift_tb.shifting && ce_in !== 1'b0) begin
      scan_shift_tb.enable_faults++;
      if (scan_shift_tb.enable_faults <= 10) begin
        $display("SCAN SHIFT ERROR %m: chip enable is %b at %0.1f ns while scan_en is high", ce_in, $realtime);
      end
    end
  end

endmodule

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam real PERIOD = 10.0;

  // The pattern runs this many cycles past the longest chain, and the first WINDOW bits
  // of it (the marker run and the start of the sequence) locate it at scan_out.
  localparam int TAIL = 400;
  localparam int MARKER = 16;
  localparam int WINDOW = 64;

  parameter real PCLK_DELAY = 2.5;

  int expected_length [CHAINS];
  int expected_parity [CHAINS];
  int expected_macros;
  int shift_cycles;

  int macros_watched;
  int enable_faults;
  int chain_faults;
  bit shifting;

  // Ports
  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          result_valid;
  wire  [87:0]  result_data;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;

  noise_cut_met dut (
    .clk_core     (clk_core),
    .core_reset_n (1'b1),
    .tower_valid  (1'b0),
    .tower_start  (1'b0),
    .tower_data   (128'd0),
    .result_valid (result_valid),
    .result_data  (result_data),
    .pclk         (pclk),
    .presetn      (1'b1),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_addr     (12'd0),
    .apb_wdata    (32'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  bind fakeram_256x64 macro_enable_monitor u_enable_monitor (.clk(clk), .ce_in(ce_in));

  // Clocks
  initial forever #(PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(PCLK_DELAY);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // Expected chains
  initial begin
    int longest;

    longest = 0;
    if (!$value$plusargs("macros=%d", expected_macros)) begin
      $fatal(1, "SCAN SHIFT ERROR: no +macros given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), expected_length[chain])
          || !$value$plusargs($sformatf("chain%0d_parity=%%d", chain), expected_parity[chain])) begin
        $fatal(1, "SCAN SHIFT ERROR: no expected length or parity for chain %0d", chain);
      end
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    shift_cycles = longest + TAIL;

    fork
      begin
        #((shift_cycles + 20) * PERIOD);
        $fatal(1, "SCAN SHIFT ERROR: timeout");
      end
    join_none

    #1;
    shifting = 1'b1;
    fork
      run_chain(0);
      run_chain(1);
      run_chain(2);
      run_chain(3);
      run_chain(4);
      run_chain(5);
      run_chain(6);
      run_chain(7);
    join
    shifting = 1'b0;

    // Summary
    if (macros_watched != expected_macros) begin
      $display("SCAN SHIFT ERROR: %0d macros watched, the netlist has %0d", macros_watched, expected_macros);
      chain_faults++;
    end
    if (enable_faults != 0) begin
      $display("SCAN SHIFT ERROR: a macro chip enable left 0 during shift (%0d times)", enable_faults);
    end
    $display("macros watched %0d, chip enable faults %0d, shift cycles %0d", macros_watched, enable_faults, shift_cycles);
    if (chain_faults == 0 && enable_faults == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

  // Pattern: a marker run, then a 32-bit LFSR sequence seeded per chain
  function automatic void make_pattern(input int chain, ref bit pattern []);
    bit [31:0] state;

    state = 32'hACE1_2468 ^ (32'h9E37_79B9 * (chain + 1));
    foreach (pattern[index]) begin
      if (index < MARKER) begin
        pattern[index] = (index < MARKER / 2);
      end else begin
        pattern[index] = state[0];
        state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endfunction

  task automatic next_cycle(input int chain);
    if (chain < CORE_CHAINS) begin
      @(posedge clk_core);
      @(negedge clk_core);
    end else begin
      @(posedge pclk);
      @(negedge pclk);
    end
  endtask

  // One chain: bit n goes in before rising edge n+1, and the output after edge n is bit n - length
  task automatic run_chain(input int chain);
    bit   pattern [];
    logic observed [];
    int   length;
    int   parity;
    int   found;
    int   checked;
    int   mismatches;
    int   unknowns;
    int   unknown_start;
    int   reported;

    pattern = new[shift_cycles + 1];
    observed = new[shift_cycles + 1];
    make_pattern(chain, pattern);

    scan_in[chain] = pattern[0];
    for (int cycle = 1; cycle <= shift_cycles; cycle++) begin
      next_cycle(chain);
      observed[cycle] = scan_out[chain];
      scan_in[chain] = pattern[cycle];
    end

    // Arrival of the pattern
    found = 0;
    for (int cycle = 1; cycle + WINDOW - 1 <= shift_cycles && !found; cycle++) begin
      for (int inversion = 0; inversion < 2 && !found; inversion++) begin
        int matched;

        matched = 1;
        for (int index = 0; index < WINDOW && matched; index++) begin
          if (observed[cycle + index] !== (pattern[index] ^ inversion[0])) matched = 0;
        end
        if (matched) begin
          found = 1;
          length = cycle;
          parity = inversion;
        end
      end
    end
    if (!found) begin
      unknowns = 0;
      foreach (observed[cycle]) begin
        if (cycle > 0 && $isunknown(observed[cycle])) unknowns++;
      end
      $display("SCAN SHIFT ERROR chain %0d: the pattern never reached scan_out[%0d] in %0d cycles (%0d outputs unknown)",
               chain, chain, shift_cycles, unknowns);
      chain_faults++;
      return;
    end

    // The flops start unknown, so in a four-state run every output before arrival is X.
    unknown_start = 0;
    for (int cycle = 1; cycle < length; cycle++) begin
      if ($isunknown(observed[cycle])) unknown_start++;
    end

    // Every bit after arrival
    checked = 0;
    mismatches = 0;
    unknowns = 0;
    reported = 0;
    for (int cycle = length; cycle <= shift_cycles; cycle++) begin
      logic want;

      want = pattern[cycle - length] ^ parity[0];
      checked++;
      if (observed[cycle] !== want) begin
        mismatches++;
        if ($isunknown(observed[cycle])) unknowns++;
        if (reported < 5) begin
          $display("SCAN SHIFT ERROR chain %0d: cycle %0d, bit %0d of the pattern came out as %b, expected %b",
                   chain, cycle, cycle - length, observed[cycle], want);
          reported++;
        end
      end
    end

    $display("chain %0d: length %0d (expected %0d), inversion %0d (expected %0d), %0d bits checked, %0d wrong, %0d unknown, %0d unknown before arrival",
             chain, length, expected_length[chain], parity, expected_parity[chain], checked, mismatches, unknowns, unknown_start);
    if (length != expected_length[chain]) begin
      $display("SCAN SHIFT ERROR chain %0d: length %0d, the netlist has %0d", chain, length, expected_length[chain]);
      chain_faults++;
    end
    if (parity != expected_parity[chain]) begin
      $display("SCAN SHIFT ERROR chain %0d: inversion %0d, the netlist gives %0d", chain, parity, expected_parity[chain]);
      chain_faults++;
    end
    if (mismatches != 0) chain_faults++;
  endtask

endmodule

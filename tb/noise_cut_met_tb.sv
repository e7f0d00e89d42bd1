// Self-checking testbench of the noise-cut MET unit, one run for each +test=NAME.
// Tower events come from the reference model's cases in tests/cases. A model of
// framing, tags, buffers and flags predicts every result word bit-exact, and the
// outputs and APB signals are checked in every cycle.
`timescale 1ns/1ps

module noise_cut_met_tb;

  // Register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_PARAMS       = 12'h004;
  localparam logic [11:0] ADDR_CONTROL      = 12'h008;
  localparam logic [11:0] ADDR_K_FACTOR     = 12'h00C;
  localparam logic [11:0] ADDR_STATUS       = 12'h010;
  localparam logic [11:0] ADDR_EVENT_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h018;
  localparam logic [11:0] ADDR_LAST_RESULT0 = 12'h020;
  localparam logic [11:0] ADDR_LAST_RESULT1 = 12'h024;
  localparam logic [11:0] ADDR_LAST_RESULT2 = 12'h028;
  localparam logic [31:0] ID_VALUE          = 32'h4E43_4D01;

  localparam int FLAG_SHORT   = 8;
  localparam int FLAG_STRAY   = 9;
  localparam int FLAG_OVERRUN = 10;
  localparam logic [31:0] FLAG_MASK = 32'h0000_0700;

  // Traffic and timing
  localparam int  EVENT_BEATS    = 512;
  localparam int  SLOT_CYCLES    = 666;
  localparam int  MAX_EVENTS     = 64;
  localparam real PCLK_HALF_NS   = 5.0;
  localparam real PCLK_START_NS  = 3.1;
  localparam real RESET_NS       = 40.0;
  localparam int  K_LEAD_CYCLES  = 300;
  localparam int  SETTLE_CYCLES  = 600;

  // Gap patterns of an event inside its slot
  localparam int PACKED = 0;
  localparam int SPREAD = 1;
  localparam int FRONT  = 2;
  localparam int BACK   = 3;
  localparam int EVEN   = 4;
  localparam int RANDOM = 5;

  // Frame kinds of the framing model
  localparam int FRAME_WRITTEN = 0;
  localparam int FRAME_IGNORED = 1;
  localparam int FRAME_DROPPED = 2;

  // First access after a reset
  localparam int ACCESS_NONE          = 0;
  localparam int ACCESS_STATUS_READ   = 1;
  localparam int ACCESS_COUNT_READ    = 2;
  localparam int ACCESS_LAST_READ     = 3;
  localparam int ACCESS_CONTROL_READ  = 4;
  localparam int ACCESS_K_READ        = 5;
  localparam int ACCESS_ID_READ       = 6;
  localparam int ACCESS_K_WRITE       = 7;
  localparam int ACCESS_CONTROL_WRITE = 8;

  // Ports
  logic         clk_core = 1'b0;
  logic         core_reset_n = 1'b0;
  logic         tower_valid = 1'b0;
  logic         tower_start = 1'b0;
  logic [127:0] tower_data = '0;
  logic         result_valid;
  logic [87:0]  result_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  noise_cut_met dut (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .tower_valid  (tower_valid),
    .tower_start  (tower_start),
    .tower_data   (tower_data),
    .result_valid (result_valid),
    .result_data  (result_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  string       test_name = "";
  int          seed = 1;
  real         core_period_ns = 0.674;
  int unsigned rng_state = 32'h2545_F491;
  int          error_count = 0;
  bit          armed = 1'b0;
  bit          noisy_inputs = 1'b0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.674;
    end
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(PCLK_START_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // Cycle count and reset synchronizer models
  longint core_cycle = 0;
  logic   core_sync1 = 1'b1;
  logic   core_sync2 = 1'b1;
  logic   apb_sync1 = 1'b1;
  logic   apb_sync2 = 1'b1;
  logic   apb_sync3 = 1'b1;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_sync1 <= ~core_reset_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge pclk) begin
    apb_sync1 <= ~presetn;
    apb_sync2 <= apb_sync1;
    apb_sync3 <= apb_sync2;
  end

  // Case store
  logic [127:0] beat_store [0:MAX_EVENTS*EVENT_BEATS-1];
  logic [87:0]  event_store [0:MAX_EVENTS-1];
  int           stored_events = 0;

  // Scoreboard
  logic [87:0] expected_word [$];
  longint      expected_last_beat [$];
  logic [87:0] held_result = '0;
  logic [87:0] result_history [$];
  int          results_received = 0;
  int          max_latency = 0;
  int          latency_bound = 304;
  int          lanes = 16;
  int          pass_cycles = 256;

  // Framing, tag and buffer model of the core
  bit          model_enable = 1'b0;
  bit          model_ready = 1'b0;
  longint      enable_settles_at = 0;
  bit          first_start_seen = 1'b0;
  bit          frame_open = 1'b0;
  int          frame_kind = FRAME_IGNORED;
  int          frame_beats = 0;
  int          frame_event = 0;
  int          frame_first_beat = 0;
  logic [7:0]  frame_tag = '0;
  int          frame_buffer = 0;
  int unsigned accepted_count = 0;
  int unsigned result_count = 0;
  int          next_buffer = 0;
  longint      buffer_busy_until [2] = '{-1, -1};
  longint      last_pass_end = -1;
  logic [31:0] expected_flags = '0;

  // Core reset handling in the model
  bit          core_reset_guard = 1'b0;
  bit          flush_pending = 1'b0;
  int          core_reset_cycles = 0;

  // CONTROL and K as written over APB
  bit          control_written = 1'b0;
  logic [7:0]  k_written = '0;
  longint      k_written_cycle = -100000;
  logic [7:0]  k_target = '0;

  // Traffic plans
  typedef struct {
    int index;
    int first;
    int beats;
    bit start;
    int slot;
    int pattern;
  } plan_t;

  plan_t  plans [$];
  int     starts_driven = 0;
  int     events_sent = 0;
  bit     playing = 1'b0;

  // Waits of the last APB transfer
  int          apb_last_waits = 0;

  // Macro writes and clock-gate edges, against the probes in noise_cut_met_probes
  // The probes are bound inside the design, which the sign-off bench must not do, so their
  // checks are compiled only with BENCH_PROBES, in the project's own probe runs.
  localparam int DRAIN_LIMIT = 80;
  localparam int HOLD_MIN    = 56;
  localparam int RESET_LIMIT = 3;

  int unsigned     expected_writes [4][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};
  longint unsigned accumulate_allowed = 0;
  longint unsigned accumulate_base = 0;
  longint unsigned lane_input_base = 0;
  int              passes_expected = 0;
  longint unsigned datapath_seen = 0;
  int              quiet_cycles = 0;
  bit              datapath_reported = 1'b0;
  bit              datapath_edge = 1'b0;
  bit              quiet_after_reset = 1'b1;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH ERROR at %0t (core cycle %0d): %s", $realtime, core_cycle, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
`ifdef BENCH_PROBES
    if (noise_cut_met_probes::macro_probes != 8 || noise_cut_met_probes::macro_unplaced != 0
        || noise_cut_met_probes::gate_probes[noise_cut_met_probes::GATE_DATAPATH] != 1
        || noise_cut_met_probes::gate_probes[noise_cut_met_probes::GATE_ACCUMULATE] != 1
        || noise_cut_met_probes::gate_probes[noise_cut_met_probes::GATE_LANE_INPUT] != lanes) begin
      fail($sformatf("probes not in place: %0d macros (%0d unplaced), %0d datapath gates, %0d accumulate gates, %0d lane input gates",
                     noise_cut_met_probes::macro_probes, noise_cut_met_probes::macro_unplaced,
                     noise_cut_met_probes::gate_probes[noise_cut_met_probes::GATE_DATAPATH],
                     noise_cut_met_probes::gate_probes[noise_cut_met_probes::GATE_ACCUMULATE],
                     noise_cut_met_probes::gate_probes[noise_cut_met_probes::GATE_LANE_INPUT]));
    end
`endif
    $display("%0d events sent whole, %0d accepted starts since core reset, %0d results checked, worst latency %0d",
             events_sent, accepted_count, results_received, max_latency);
`ifdef BENCH_PROBES
    $display("probes: %0d macro writes, %0d running-sum edges (at most %0d), %0d lane input edges in %0d passes since the last core reset",
             noise_cut_met_probes::macro_writes.sum() with (item.sum()),
             noise_cut_met_probes::gate_edges[noise_cut_met_probes::GATE_ACCUMULATE] - accumulate_base,
             accumulate_allowed, noise_cut_met_probes::gate_edges[noise_cut_met_probes::GATE_LANE_INPUT] - lane_input_base,
             passes_expected);
`endif
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers. An own generator keeps a run repeatable whatever $urandom does.

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // ---------------------------------------------------------------------------
  // Waits

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // Move away from a rising pclk edge, so that a reset pin never changes in the
  // same time step as the edge that samples it.
  task automatic align_off_pclk();
    real phase;
    phase = $realtime - PCLK_START_NS;
    phase = phase - 2.0 * PCLK_HALF_NS * $floor(phase / (2.0 * PCLK_HALF_NS));
    if (phase < 0.5 || phase > 2.0 * PCLK_HALF_NS - 0.5) begin
      #1.0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cases

  function automatic int count_data_lines(input string path);
    int    file;
    int    lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    lines = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      if (line.len() > 0) begin
        if ((line[0] >= "0" && line[0] <= "9") || (line[0] >= "a" && line[0] <= "f") ||
            (line[0] >= "A" && line[0] <= "F")) begin
          lines++;
        end
      end
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic load_case(input string name, output int first, output int count);
    string events_path;
    string beats_path;
    int    beat_lines;
    events_path = $sformatf("tests/cases/%s.events.hex", name);
    beats_path = $sformatf("tests/cases/%s.beats.hex", name);
    count = count_data_lines(events_path);
    beat_lines = count_data_lines(beats_path);
    first = stored_events;
    if (count <= 0 || beat_lines < 0) begin
      fail($sformatf("case %s cannot be read from tests/cases", name));
      finish_run();
    end
    if (beat_lines != count * EVENT_BEATS) begin
      fail($sformatf("case %s has %0d beats for %0d events", name, beat_lines, count));
      finish_run();
    end
    if (stored_events + count > MAX_EVENTS) begin
      fail($sformatf("case %s does not fit the bench's store", name));
      finish_run();
    end
    $readmemh(events_path, event_store, stored_events);
    $readmemh(beats_path, beat_store, stored_events * EVENT_BEATS);
    stored_events += count;
    $display("case %s: %0d events", name, count);
  endtask

  function automatic logic [7:0] event_k(input int index);
    return event_store[index][87:80];
  endfunction

  // ---------------------------------------------------------------------------
  // APB master. Transfers are queued to one process, which keeps the transfer
  // code out of every caller when the simulator inlines tasks.

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit          now;
  } apb_request_t;

  apb_request_t apb_queue [$];
  logic [31:0]  apb_reply_data [64];
  bit           apb_reply_error [64];
  int           apb_reply_waits [64];
  int unsigned  apb_issued = 0;
  int unsigned  apb_completed = 0;

  // A queued request follows the previous access phase directly with its
  // setup phase, as APB allows.
  initial begin : apb_master
    apb_request_t request;
    int           waits;
    int           slot;
    bit           back_to_back;
    back_to_back = 1'b0;
    forever begin
      wait (apb_issued != apb_completed);
      request = apb_queue.pop_front();
      if (!request.now && !back_to_back) begin
        @(negedge pclk);
      end

      // setup phase
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = request.write;
      apb_addr = request.addr;
      apb_wdata = request.write ? request.wdata : random32();
      @(posedge pclk);

      // access phase, waiting while ready is low
      @(negedge pclk);
      apb_enable = 1'b1;
      waits = 0;
      #1.0;
      while (apb_ready !== 1'b1 && waits < 200) begin
        waits++;
        @(negedge pclk);
        #1.0;
      end
      if (waits >= 200) begin
        fail($sformatf("APB access to 0x%03h never completed", request.addr));
      end
      slot = apb_completed % 64;
      apb_reply_data[slot] = apb_rdata;
      apb_reply_error[slot] = apb_slverr;
      apb_reply_waits[slot] = waits;
      @(posedge pclk);
      apb_completed++;

      // next setup phase, or idle
      @(negedge pclk);
      back_to_back = apb_issued != apb_completed;
      if (!back_to_back) begin
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        if (noisy_inputs) begin
          apb_write = random32() % 2;
          apb_addr = random32();
          apb_wdata = random32();
        end
      end
    end
  end

  // With now set, the setup phase starts in the current time step
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, input bit now = 1'b0);
    apb_request_t request;
    int unsigned  ticket;
    if (now && apb_issued != apb_completed) begin
      fail("bench: bus busy for an access in the first cycle after reset");
    end
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.now = now;
    ticket = apb_issued;
    apb_queue.push_back(request);
    apb_issued++;
    wait (apb_completed > ticket);
    rdata = apb_reply_data[ticket % 64];
    slverr = apb_reply_error[ticket % 64];
    apb_last_waits = apb_reply_waits[ticket % 64];
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, addr, '0, data, error);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected,
                             input bit expect_error = 1'b0, input string what = "");
    logic [31:0] data;
    bit          error;
    apb_transfer(1'b0, addr, '0, data, error);
    if (error !== expect_error || data !== expected) begin
      fail($sformatf("read 0x%03h %s: got %08h slverr %0d, expected %08h slverr %0d",
                     addr, what, data, error, expected, expect_error));
    end
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] value,
                              input bit expect_error = 1'b0);
    logic [31:0] data;
    bit          error;
    apb_transfer(1'b1, addr, value, data, error);
    if (error !== expect_error) begin
      fail($sformatf("write 0x%03h = %08h: slverr %0d, expected %0d", addr, value, error, expect_error));
    end
  endtask

  task automatic write_k(input logic [7:0] k);
    write_expect(ADDR_K_FACTOR, {24'h0, k});
    k_written = k;
    k_written_cycle = core_cycle;
  endtask

  task automatic write_control(input bit enable);
    write_expect(ADDR_CONTROL, {31'h0, enable});
    control_written = enable;
    model_enable = enable;
    enable_settles_at = core_cycle + K_LEAD_CYCLES;
  endtask

  // Write CONTROL and K, and give the configuration time to reach the core.
  // A register that already holds its value is not written again, so that a
  // write made right after a reset must reach the core on its own.
  task automatic do_configure(input bit enable, input logic [7:0] k);
    if (k !== k_written) begin
      write_k(k);
    end
    k_target = k;
    if (enable !== control_written) begin
      write_control(enable);
    end
    wait_core(SETTLE_CYCLES);
  endtask

  // ---------------------------------------------------------------------------
  // Output checks in every cycle

  task automatic take_result();
    logic [87:0] expected;
    int          latency;
    if (expected_word.size() == 0) begin
      fail($sformatf("unexpected result %022h", result_data));
    end else begin
      expected = expected_word.pop_front();
      latency = int'(core_cycle - expected_last_beat.pop_front());
      if (result_data !== expected) begin
        fail($sformatf("result %022h, expected %022h", result_data, expected));
      end
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency > latency_bound) begin
        fail($sformatf("latency %0d cycles, bound %0d", latency, latency_bound));
      end
    end
    held_result = result_data;
    result_history.push_back(result_data);
    results_received++;
    result_count++;
  endtask

  always @(negedge clk_core) begin
    if (armed) begin
      if (core_sync2) begin
        core_reset_cycles++;
      end else begin
        core_reset_cycles = 0;
      end

      if (core_reset_cycles >= 4) begin
        if (result_valid !== 1'b0) begin
          fail("result_valid during core reset");
        end
        if (result_data !== '0) begin
          fail($sformatf("result_data %022h during core reset", result_data));
        end
        held_result = '0;
        if (flush_pending) begin
          expected_word.delete();
          expected_last_beat.delete();
          result_count = 0;
          flush_pending = 1'b0;
        end
      end else if (result_valid === 1'b1) begin
        take_result();
      end else if (result_valid !== 1'b0) begin
        fail("result_valid unknown");
      end else if (core_sync2 && result_data === '0) begin
        held_result = '0;
      end else if (result_data !== held_result) begin
        fail($sformatf("result_data changed to %022h without result_valid", result_data));
        held_result = result_data;
      end

`ifdef BENCH_PROBES
      // A core reset opens every gate and may cut writes short, so the counts restart after it
      if (core_sync2 || core_reset_guard) begin
        expected_writes = noise_cut_met_probes::macro_writes;
        accumulate_base = noise_cut_met_probes::gate_edges[noise_cut_met_probes::GATE_ACCUMULATE];
        accumulate_allowed = 0;
        lane_input_base = noise_cut_met_probes::gate_edges[noise_cut_met_probes::GATE_LANE_INPUT];
        passes_expected = 0;
      end

      // Datapath clock, from the specification's section Power plan: the master gate's enable
      // is set by a beat at the ports or by busy, and held for 64 cycles after both have ended.
      // Busy covers an accepted event that is open and every result still on its way. The
      // limits allow for the enable flop and a few cycles for busy to fall after the result.
      // After a core reset with neither, the gate stays shut once the reset has ended. A beat
      // that finds the gate shut opens it from the second edge on.
      if (core_sync2) begin
        quiet_cycles = 0;
        quiet_after_reset = 1'b1;
      end else if (tower_valid === 1'b1 || expected_word.size() > 0 || (frame_open && frame_kind != FRAME_IGNORED)) begin
        quiet_cycles = 0;
        quiet_after_reset = 1'b0;
      end else begin
        quiet_cycles++;
      end
      datapath_edge = noise_cut_met_probes::gate_edges[noise_cut_met_probes::GATE_DATAPATH] != datapath_seen;
      if (datapath_edge && quiet_cycles > (quiet_after_reset ? RESET_LIMIT : DRAIN_LIMIT) && !datapath_reported) begin
        fail($sformatf("datapath clock running %0d cycles after the last %s", quiet_cycles,
                       quiet_after_reset ? "core reset" : "beat and busy"));
        datapath_reported = 1'b1;
      end
      if (!datapath_edge && !quiet_after_reset && quiet_cycles >= 4 && quiet_cycles <= HOLD_MIN && !datapath_reported) begin
        fail($sformatf("datapath clock stopped %0d cycles after the last beat and busy", quiet_cycles));
        datapath_reported = 1'b1;
      end
      if (quiet_cycles == 0) begin
        datapath_reported = 1'b0;
      end
      datapath_seen = noise_cut_met_probes::gate_edges[noise_cut_met_probes::GATE_DATAPATH];
`endif
    end
  end

  // APB outputs, sampled in the low phase of pclk after the bench's own changes
  always @(negedge pclk) begin
    #2.0;
    if (armed) begin
      // ready follows the synchronized reset after two or three edges
      if ((apb_sync2 && apb_sync3 && apb_ready !== 1'b0) || (!apb_sync2 && !apb_sync3 && apb_ready !== 1'b1)) begin
        fail($sformatf("apb_ready %b with presetn synchronized as %b%b", apb_ready, apb_sync2, apb_sync3));
      end
      if (!(apb_sel && apb_enable && apb_ready && !apb_write) && apb_rdata !== '0) begin
        fail($sformatf("apb_rdata %08h outside a read access phase", apb_rdata));
      end
      if (!(apb_sel && apb_enable && apb_ready) && apb_slverr !== 1'b0) begin
        fail("apb_slverr outside an access phase");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Framing model

  function automatic void expect_flag(input int flag);
    expected_flags[flag] = 1'b1;
  endfunction

  // Write schedule from the specification's section Two-pass event flow: beat b of a written
  // event goes to row b/2 of its buffer, in macros 0 and 1 when b is even and in macros 2 and 3
  // when it is odd. Nothing else writes a macro: not an ignored or dropped event, nor a stray beat.
  //
  // The statistics form a region's block sums from the eight beats of its second ring, and the
  // sums of the eighth beat complete S1 and S2. The running sums therefore need a new value
  // only after the first seven, so their gate may pass at most seven edges per region
  // (specification, section Power plan: the clock must stop below every gate).
  function automatic void expect_beat_writes(input int beat);
    for (int macro = 0; macro < 4; macro++) begin
      if ((macro >= 2) == (beat % 2 == 1)) begin
        expected_writes[macro][frame_buffer]++;
      end
    end
    if (beat % 16 >= 8 && beat % 16 != 15) begin
      accumulate_allowed++;
    end
  endfunction

  // The lane input registers are gated while no pass runs (specification, section Power plan).
  // A pass loads each lane's input once for each of its 4096/L reads, and four more edges per
  // pass cover the pipeline of the enable.
  function automatic void check_probes(input string where);
`ifdef BENCH_PROBES
    longint unsigned accumulate_edges;
    longint unsigned lane_input_edges;
    for (int macro = 0; macro < 4; macro++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (noise_cut_met_probes::macro_writes[macro][buffer] != expected_writes[macro][buffer]) begin
          fail($sformatf("%s: macro %0d of buffer %0d written %0d times, expected %0d", where, macro, buffer,
                         noise_cut_met_probes::macro_writes[macro][buffer], expected_writes[macro][buffer]));
          expected_writes[macro][buffer] = noise_cut_met_probes::macro_writes[macro][buffer];
        end
      end
    end
    accumulate_edges = noise_cut_met_probes::gate_edges[noise_cut_met_probes::GATE_ACCUMULATE] - accumulate_base;
    if (accumulate_edges > accumulate_allowed) begin
      fail($sformatf("%s: statistics running sums clocked %0d times, at most %0d allowed", where,
                     accumulate_edges, accumulate_allowed));
      accumulate_base += accumulate_edges - accumulate_allowed;
    end
    lane_input_edges = noise_cut_met_probes::gate_edges[noise_cut_met_probes::GATE_LANE_INPUT] - lane_input_base;
    if (lane_input_edges > longint'(passes_expected) * (4096 + 4 * lanes)) begin
      fail($sformatf("%s: lane input registers clocked %0d times in %0d passes, at most %0d allowed", where,
                     lane_input_edges, passes_expected, passes_expected * (4096 + 4 * lanes)));
      lane_input_base += lane_input_edges;
      passes_expected = 0;
    end
`endif
  endfunction

  function automatic void complete_event(input longint cycle);
    longint pass_start;
    pass_start = cycle + 3;
    if (last_pass_end + 1 > pass_start) begin
      pass_start = last_pass_end + 1;
    end
    last_pass_end = pass_start + pass_cycles - 1;
    passes_expected++;
    buffer_busy_until[frame_buffer] = last_pass_end;
    next_buffer = 1 - frame_buffer;
    expected_word.push_back({frame_tag, event_store[frame_event][79:0]});
    expected_last_beat.push_back(cycle);
  endfunction

  // One beat as the core will see it at the rising edge numbered cycle
  function automatic void model_beat(input bit start, input int index, input int position,
                                     input longint cycle);
    if (core_reset_n == 1'b0 || core_reset_guard) begin
      return;
    end

    if (start) begin
      if (frame_open && frame_kind == FRAME_WRITTEN) begin
        expect_flag(FLAG_SHORT);
      end
      first_start_seen = 1'b1;
      frame_open = 1'b1;
      frame_beats = 0;
      frame_event = index;
      frame_first_beat = position;
      if (!model_ready) begin
        fail("bench: start while the core's readiness is unknown");
      end
      if (cycle < enable_settles_at) begin
        fail("bench: start while a configuration is on its way");
      end
      if (model_enable) begin
        accepted_count++;
        frame_tag = accepted_count[7:0];
        frame_buffer = next_buffer;
        if (buffer_busy_until[frame_buffer] >= cycle) begin
          frame_kind = FRAME_DROPPED;
          expect_flag(FLAG_OVERRUN);
        end else begin
          frame_kind = FRAME_WRITTEN;
          if (k_written != event_k(index) || k_written_cycle + K_LEAD_CYCLES > cycle) begin
            fail($sformatf("bench: K %0d of event %0d not written in time", event_k(index), index));
          end
        end
      end else begin
        frame_kind = FRAME_IGNORED;
      end
    end else if (!frame_open) begin
      if (first_start_seen) begin
        expect_flag(FLAG_STRAY);
      end
      return;
    end

    if (frame_kind == FRAME_WRITTEN && (index != frame_event || position != frame_first_beat + frame_beats)) begin
      fail("bench: a frame mixes beats of different events");
    end
    if (frame_kind == FRAME_WRITTEN) begin
      expect_beat_writes(frame_beats);
    end
    frame_beats++;
    if (frame_beats == EVENT_BEATS) begin
      frame_open = 1'b0;
      if (frame_kind == FRAME_WRITTEN) begin
        complete_event(cycle);
      end
    end
  endfunction

  function automatic void model_core_reset();
    first_start_seen = 1'b0;
    frame_open = 1'b0;
    accepted_count = 0;
    result_count = 0;
    next_buffer = 0;
    buffer_busy_until[0] = -1;
    buffer_busy_until[1] = -1;
    last_pass_end = -1;
    model_ready = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Tower driver

  task automatic beat_offsets(input int beats, input int slot, input int pattern, output int offsets []);
    int gap_total;
    int gaps [];
    offsets = new[beats];
    gaps = new[beats];
    foreach (gaps[i]) begin
      gaps[i] = 0;
    end
    case (pattern)
      PACKED: gap_total = 0;
      RANDOM: gap_total = random_range(0, slot - beats);
      default: gap_total = slot - beats;
    endcase
    if (beats > 1) begin
      case (pattern)
        FRONT: gaps[1] = gap_total;
        BACK: gaps[beats - 1] = gap_total;
        EVEN: begin
          for (int i = 1; i < beats; i++) begin
            gaps[i] = gap_total / (beats - 1) + ((i <= gap_total % (beats - 1)) ? 1 : 0);
          end
        end
        default: begin
          for (int g = 0; g < gap_total; g++) begin
            gaps[random_range(1, beats - 1)]++;
          end
        end
      endcase
    end
    offsets[0] = 0;
    for (int i = 1; i < beats; i++) begin
      offsets[i] = offsets[i - 1] + 1 + gaps[i];
    end
  endtask

  task automatic drive_idle();
    tower_valid = 1'b0;
    if (noisy_inputs) begin
      tower_start = random32() % 2;
      tower_data = random128();
    end else begin
      tower_start = 1'b0;
    end
  endtask

  task automatic drive_plan(input plan_t plan);
    int offsets [];
    int beat;
    beat_offsets(plan.beats, plan.slot, plan.pattern, offsets);
    if (plan.beats > 0 && offsets[plan.beats - 1] >= plan.slot) begin
      fail("bench: beats do not fit their slot");
    end
    beat = 0;
    for (int cycle = 0; cycle < plan.slot; cycle++) begin
      @(negedge clk_core);
      if (beat < plan.beats && offsets[beat] == cycle) begin
        tower_valid = 1'b1;
        tower_start = plan.start && beat == 0;
        tower_data = beat_store[plan.index * EVENT_BEATS + plan.first + beat];
        model_beat(tower_start, plan.index, plan.first + beat, core_cycle + 1);
        if (tower_start) begin
          starts_driven++;
          if (plan.beats == EVENT_BEATS) begin
            events_sent++;
          end
        end
        beat++;
      end else begin
        drive_idle();
      end
    end
  endtask

  // Plays the queued plans back to back, in one process for the same reason
  // as the APB master. The K of the next started event is written 40 cycles
  // after each start, so that the core holds it well before that event's start
  // and never before the current one is under way.
  bit play_requested = 1'b0;

  initial begin : tower_driver
    int next;
    forever begin
      wait (play_requested);
      playing = 1'b1;
      next = -1;
      foreach (plans[i]) begin
        if (plans[i].start) begin
          next = i;
          break;
        end
      end
      if (next >= 0 && event_k(plans[next].index) != k_target) begin
        k_target = event_k(plans[next].index);
        write_k(k_target);
        wait_core(K_LEAD_CYCLES + 50);
      end

      for (int i = 0; i < plans.size(); i++) begin
        next = -1;
        for (int j = i + 1; j < plans.size(); j++) begin
          if (plans[j].start) begin
            next = j;
            break;
          end
        end
        if (plans[i].start && next >= 0 && event_k(plans[next].index) != k_target) begin
          k_target = event_k(plans[next].index);
          fork
            begin
              logic [7:0] k;
              k = k_target;
              wait_core(40);
              write_k(k);
            end
          join_none
        end
        drive_plan(plans[i]);
      end
      plans.delete();
      @(negedge clk_core);
      drive_idle();
      playing = 1'b0;
      play_requested = 1'b0;
    end
  end

  task automatic play();
    play_requested = 1'b1;
    wait (!play_requested);
  endtask

  function automatic void add_plan(input int index, input int beats, input bit start, input int slot,
                                   input int pattern, input int first = 0);
    plan_t plan;
    plan.index = index;
    plan.first = first;
    plan.beats = beats;
    plan.start = start;
    plan.slot = slot;
    plan.pattern = pattern;
    plans.push_back(plan);
  endfunction

  // Wait until every expected result has come out
  task automatic wait_results();
    int timeout;
    timeout = 0;
    while (expected_word.size() > 0 && timeout < 4 * SLOT_CYCLES) begin
      @(negedge clk_core);
      timeout++;
    end
    if (expected_word.size() > 0) begin
      fail($sformatf("%0d results missing", expected_word.size()));
      expected_word.delete();
      expected_last_beat.delete();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Status checks

  // Poll STATUS until the core reports ready through a valid mirror. Mirror
  // registers may answer PSLVERR until then, and must not once the mirror is valid.
  task automatic do_wait_core_ready();
    logic [31:0] status;
    logic [31:0] count;
    bit          error;
    bit          mirror_valid;
    int          polls;
    mirror_valid = 1'b0;
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1) begin
      polls++;
      if (polls > 100) begin
        fail("core never became ready");
        break;
      end
      read_register(ADDR_EVENT_COUNT, count, error);
      if (error) begin
        if (count !== '0) begin
          fail($sformatf("EVENT_COUNT %08h with PSLVERR", count));
        end
        if (mirror_valid) begin
          fail("EVENT_COUNT answered PSLVERR after a valid read");
        end
      end else begin
        mirror_valid = 1'b1;
      end
      read_register(ADDR_STATUS, status, error);
      if (error) begin
        fail("STATUS read answered PSLVERR");
      end
      if (status[0] !== 1'b1 && status[1] !== 1'b0) begin
        fail($sformatf("STATUS %08h: busy without core_ready", status));
      end
    end
    model_ready = 1'b1;
  endtask

  // Give errors and counts time to cross, then check STATUS and the mirror
  task automatic do_check_settled(input string where);
    wait_results();
    wait_core(SETTLE_CYCLES);
    check_probes(where);
    read_expect(ADDR_STATUS, 32'h1 | expected_flags, 1'b0, where);
    read_expect(ADDR_EVENT_COUNT, accepted_count, 1'b0, where);
    read_expect(ADDR_RESULT_COUNT, result_count, 1'b0, where);
    read_expect(ADDR_LAST_RESULT0, held_result[31:0], 1'b0, where);
    read_expect(ADDR_LAST_RESULT1, held_result[63:32], 1'b0, where);
    read_expect(ADDR_LAST_RESULT2, {8'h0, held_result[87:64]}, 1'b0, where);
  endtask

  task automatic clear_flags(input logic [31:0] mask);
    write_expect(ADDR_STATUS, mask);
    expected_flags = expected_flags & ~mask;
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic assert_core_reset();
    core_reset_n = 1'b0;
    flush_pending = 1'b1;
    core_reset_guard = 1'b1;
    model_core_reset();
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    expected_flags = '0;
    model_enable = 1'b0;
    control_written = 1'b0;
    enable_settles_at = 64'h7FFF_FFFF_FFFF;
    k_written = '0;
    k_target = '0;
  endtask

  // The core keeps its last enable until the first round after presetn
  task automatic release_apb_reset();
    presetn = 1'b1;
    enable_settles_at = core_cycle + K_LEAD_CYCLES;
  endtask

  task automatic do_reset_pulse(input bit core, input bit apb, input int access, input logic [31:0] value = '0);
    logic [31:0] data;
    bit          error;
    bit          write;
    logic [11:0] addr;
    align_off_pclk();
    if (core) begin
      assert_core_reset();
    end
    if (apb) begin
      assert_apb_reset();
    end
    #(RESET_NS);
    if (core) begin
      core_reset_n = 1'b1;
    end
    if (apb) begin
      release_apb_reset();
    end
    if (core) begin
      fork
        begin
          wait_core(8);
          core_reset_guard = 1'b0;
        end
      join_none
    end
    if (access == ACCESS_NONE) begin
      return;
    end

    write = access == ACCESS_K_WRITE || access == ACCESS_CONTROL_WRITE;
    case (access)
      ACCESS_STATUS_READ: addr = ADDR_STATUS;
      ACCESS_COUNT_READ: addr = ADDR_EVENT_COUNT;
      ACCESS_LAST_READ: addr = ADDR_LAST_RESULT0;
      ACCESS_CONTROL_READ: addr = ADDR_CONTROL;
      ACCESS_CONTROL_WRITE: addr = ADDR_CONTROL;
      ACCESS_K_READ: addr = ADDR_K_FACTOR;
      ACCESS_K_WRITE: addr = ADDR_K_FACTOR;
      default: addr = ADDR_ID;
    endcase
    apb_transfer(write, addr, value, data, error, 1'b1);

    if (apb && apb_last_waits == 0) begin
      fail("first access after presetn did not wait for the reset to end");
    end
    if (!apb && apb_last_waits != 0) begin
      fail("first access after a core reset waited");
    end
    case (access)
      ACCESS_STATUS_READ: begin
        if (error || data !== expected_flags) begin
          fail($sformatf("first STATUS after reset %08h slverr %0d, expected %08h", data, error, expected_flags));
        end
      end
      ACCESS_COUNT_READ, ACCESS_LAST_READ: begin
        if (!error || data !== '0) begin
          fail($sformatf("first mirror read after reset %08h slverr %0d, expected PSLVERR", data, error));
        end
      end
      ACCESS_CONTROL_READ: begin
        if (error || data !== {31'h0, model_enable}) begin
          fail($sformatf("first CONTROL after reset %08h slverr %0d", data, error));
        end
      end
      ACCESS_K_READ: begin
        if (error || data !== {24'h0, k_written}) begin
          fail($sformatf("first K_FACTOR after reset %08h slverr %0d", data, error));
        end
      end
      ACCESS_ID_READ: begin
        if (error || data !== ID_VALUE) begin
          fail($sformatf("first ID after reset %08h slverr %0d", data, error));
        end
      end
      ACCESS_K_WRITE: begin
        if (error) begin
          fail("first K_FACTOR write after reset answered PSLVERR");
        end
        k_written = value[7:0];
        k_target = value[7:0];
        k_written_cycle = core_cycle;
        read_expect(ADDR_K_FACTOR, {24'h0, value[7:0]}, 1'b0, "after the first write");
      end
      ACCESS_CONTROL_WRITE: begin
        if (error) begin
          fail("first CONTROL write after reset answered PSLVERR");
        end
        model_enable = value[0];
        control_written = value[0];
        enable_settles_at = core_cycle + K_LEAD_CYCLES;
        read_expect(ADDR_CONTROL, {31'h0, value[0]}, 1'b0, "after the first write");
      end
      default: ;
    endcase
  endtask

  // Both resets from power-up, held longer than the minimum
  task automatic power_up(input int access = ACCESS_NONE);
    logic [31:0] data;
    bit          error;
    assert_core_reset();
    assert_apb_reset();
    wait_pclk(6);
    armed = 1'b1;
    wait_pclk(2);
    align_off_pclk();
    core_reset_n = 1'b1;
    release_apb_reset();
    fork
      begin
        wait_core(8);
        core_reset_guard = 1'b0;
      end
    join_none
    if (access == ACCESS_ID_READ) begin
      apb_transfer(1'b0, ADDR_ID, '0, data, error, 1'b1);
      if (error || data !== ID_VALUE || apb_last_waits == 0) begin
        fail($sformatf("first ID after power-up %08h slverr %0d waits %0d", data, error, apb_last_waits));
      end
    end
    read_register(ADDR_PARAMS, data, error);
    if (error || (data !== 32'd8 && data !== 32'd16)) begin
      fail($sformatf("PARAMS %08h slverr %0d", data, error));
      data = 32'd16;
    end
    lanes = int'(data);
    $display("lanes %0d from PARAMS", lanes);
    pass_cycles = 4096 / lanes;
    latency_bound = 4096 / lanes + 48;
    wait_core_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Procedures. The longer steps run in one process and are requested by
  // small tasks, again to keep their code out of every caller.

  localparam int PROCEDURE_CONFIGURE = 0;
  localparam int PROCEDURE_READY     = 1;
  localparam int PROCEDURE_SETTLED   = 2;
  localparam int PROCEDURE_RESET     = 3;

  typedef struct {
    int          kind;
    bit          core;
    bit          apb;
    int          access;
    logic [31:0] value;
  } procedure_t;

  procedure_t  procedure_queue [$];
  string       procedure_where [$];
  int unsigned procedures_issued = 0;
  int unsigned procedures_completed = 0;

  initial begin : procedure_runner
    procedure_t step;
    string      where;
    forever begin
      wait (procedures_issued != procedures_completed);
      step = procedure_queue.pop_front();
      where = procedure_where.pop_front();
      case (step.kind)
        PROCEDURE_CONFIGURE: do_configure(step.value[8], step.value[7:0]);
        PROCEDURE_READY: do_wait_core_ready();
        PROCEDURE_SETTLED: do_check_settled(where);
        default: do_reset_pulse(step.core, step.apb, step.access, step.value);
      endcase
      procedures_completed++;
    end
  end

  task automatic run_procedure(input int kind, input string where = "", input bit core = 1'b0,
                               input bit apb = 1'b0, input int access = ACCESS_NONE,
                               input logic [31:0] value = '0);
    procedure_t  step;
    int unsigned ticket;
    step.kind = kind;
    step.core = core;
    step.apb = apb;
    step.access = access;
    step.value = value;
    ticket = procedures_issued;
    procedure_queue.push_back(step);
    procedure_where.push_back(where);
    procedures_issued++;
    wait (procedures_completed > ticket);
  endtask

  task automatic configure(input bit enable, input logic [7:0] k);
    run_procedure(PROCEDURE_CONFIGURE, "", 1'b0, 1'b0, ACCESS_NONE, {23'h0, enable, k});
  endtask

  task automatic wait_core_ready();
    run_procedure(PROCEDURE_READY);
  endtask

  task automatic check_settled(input string where);
    run_procedure(PROCEDURE_SETTLED, where);
  endtask

  // Pulse one or both reset pins for the minimum length, then start one APB
  // access in the first pclk cycle after the pins rise and check its answer
  task automatic reset_pulse(input bit core, input bit apb, input int access, input logic [31:0] value = '0);
    run_procedure(PROCEDURE_RESET, "", core, apb, access, value);
  endtask

  // Reads EVENT_COUNT, STATUS and RESULT_COUNT in that order. Mirror words
  // only get newer, so when the first read counts more accepted events than the
  // last counts results, the STATUS word in between must show busy. Valid only
  // while no accepted event is dropped.
  int busy_checks = 0;

  task automatic busy_sandwich();
    logic [31:0] events;
    logic [31:0] status;
    logic [31:0] results;
    bit          error;
    read_register(ADDR_EVENT_COUNT, events, error);
    if (error) begin
      fail("EVENT_COUNT answered PSLVERR during traffic");
    end
    read_register(ADDR_STATUS, status, error);
    read_register(ADDR_RESULT_COUNT, results, error);
    if (error) begin
      fail("RESULT_COUNT answered PSLVERR during traffic");
    end
    if (events > accepted_count || results > result_count || results > events) begin
      fail($sformatf("counts during traffic: %0d accepted, %0d results (model %0d and %0d)",
                     events, results, accepted_count, result_count));
    end
    if (events > results) begin
      busy_checks++;
      if (status[1] !== 1'b1) begin
        fail($sformatf("STATUS %08h not busy between words with %0d accepted events and %0d results",
                       status, events, results));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Full or partial load: one event in each slot, gaps from none to the most
  // a slot allows, and a last beat at slot cycle 665 before a start at 666.
  task automatic run_load(input string name, input bit figures);
    int     first;
    int     count;
    int     patterns [10] = '{PACKED, SPREAD, PACKED, RANDOM, FRONT, BACK, PACKED, EVEN, SPREAD, PACKED};
    realtime from_ns;
    realtime to_ns;
    load_case(name, first, count);
    power_up();
    configure(1'b1, event_k(first));
    for (int i = 0; i < 10; i++) begin
      add_plan(first + i % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, patterns[i]);
    end
    fork
      begin
        wait (starts_driven == 2);
        from_ns = $realtime;
        wait_core(9 * SLOT_CYCLES - 1);
        to_ns = $realtime;
      end
    join_none
    play();
    check_settled(name);
    if (figures) begin
      $display("FIGURE results_per_slot %0.3f", real'(results_received) / real'(events_sent));
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE lanes %0d", lanes);
    end
    $display("FIGURE load_from_ns %0.1f", from_ns);
    $display("FIGURE load_to_ns %0.1f", to_ns);
    if (events_sent != 10 || results_received != 10) begin
      fail($sformatf("%0d events sent, %0d results", events_sent, results_received));
    end
  endtask

  // Clocks running and the block enabled, but no events
  task automatic run_idle();
    realtime from_ns;
    power_up();
    configure(1'b1, 8'd40);
    from_ns = $realtime;
    wait_core(4000);
    $display("FIGURE load_from_ns %0.1f", from_ns);
    $display("FIGURE load_to_ns %0.1f", $realtime);
    if (results_received != 0) begin
      fail("results without events");
    end
    check_settled("idle");
    read_expect(ADDR_CONTROL, 32'h1);
    read_expect(ADDR_K_FACTOR, 32'd40);
  endtask

  // Random data, K, gaps and spacing, with register reads alongside
  task automatic run_random();
    int          first;
    int          count;
    int          order [$];
    int          swap;
    int          other;
    logic [31:0] data;
    bit          error;
    load_case("random", first, count);
    noisy_inputs = 1'b1;
    power_up();
    for (int i = 0; i < count; i++) begin
      order.push_back(first + i);
    end
    for (int i = count - 1; i > 0; i--) begin
      other = random_range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    order.push_back(first + random_range(0, count - 1));
    order.push_back(first + random_range(0, count - 1));
    configure(1'b1, event_k(order[0]));
    foreach (order[i]) begin
      add_plan(order[i], EVENT_BEATS, 1'b1, random_range(SLOT_CYCLES, SLOT_CYCLES + 150), random_range(PACKED, RANDOM));
    end
    fork
      play();
      begin
        wait (playing);
        while (playing) begin
          wait_pclk(random_range(1, 12));
          case (random_range(0, 6))
            0: read_expect(ADDR_ID, ID_VALUE);
            1: read_expect(ADDR_PARAMS, lanes);
            2: read_expect(ADDR_CONTROL, 32'h1);
            3: begin
              read_register(ADDR_STATUS, data, error);
              if (error || data[0] !== 1'b1 || (data & ~32'h3) !== 32'h0) begin
                fail($sformatf("STATUS %08h during traffic", data));
              end
            end
            4, 5: busy_sandwich();
            default: begin
              read_register(ADDR_K_FACTOR, data, error);
              if (error || data !== {24'h0, k_written}) begin
                fail($sformatf("K_FACTOR %08h during traffic, written %02h", data, k_written));
              end
            end
          endcase
        end
      end
    join
    check_settled("random");
  endtask

  // Design-review cases: a K change with the last beat at slot cycle 665 and
  // the next start at 666, adjacent flat regions, extreme values, and sums on
  // rounding boundaries with a new K in every event. Each second event of the
  // first two cases follows with no gaps, so two last beats are 512 cycles apart.
  task automatic run_review();
    int first;
    int count;
    int extremes_first;
    int extremes_count;
    int flat_first;
    int flat_count;
    int boundary_first;
    int boundary_count;
    int patterns [4] = '{RANDOM, SPREAD, PACKED, FRONT};
    load_case("kchange", first, count);
    load_case("flat", flat_first, flat_count);
    load_case("extremes", extremes_first, extremes_count);
    load_case("boundary", boundary_first, boundary_count);
    noisy_inputs = 1'b1;
    power_up();
    configure(1'b1, event_k(first));
    for (int i = 0; i < count; i++) begin
      add_plan(first + i, EVENT_BEATS, 1'b1, SLOT_CYCLES, (i % 2 == 0) ? SPREAD : PACKED);
    end
    for (int i = 0; i < flat_count; i++) begin
      add_plan(flat_first + i, EVENT_BEATS, 1'b1, SLOT_CYCLES, (i % 2 == 0) ? SPREAD : PACKED);
    end
    for (int i = 0; i < extremes_count; i++) begin
      add_plan(extremes_first + i, EVENT_BEATS, 1'b1, SLOT_CYCLES, patterns[i % 4]);
    end
    for (int i = 0; i < boundary_count; i++) begin
      add_plan(boundary_first + i, EVENT_BEATS, 1'b1, SLOT_CYCLES, (i % 2 == 0) ? BACK : EVEN);
    end
    play();
    check_settled("review");
    if (results_received != count + flat_count + extremes_count + boundary_count) begin
      fail($sformatf("%0d results for %0d review events", results_received,
                     count + flat_count + extremes_count + boundary_count));
    end
  endtask

  // Malformed framing: short events, stray beats, starts while disabled, beats
  // before the first start, and back-to-back events that overrun at L = 8.
  task automatic run_malformed();
    int first;
    int count;
    int base;
    load_case("malformed", first, count);
    noisy_inputs = 1'b1;
    power_up();
    configure(1'b1, event_k(first));

    // beats before the first start since reset are dropped silently
    add_plan(first, 40, 1'b0, 100, SPREAD, 100);
    play();
    check_settled("beats before the first start");

    // a start before 512 beats drops the open event
    add_plan(first, 300, 1'b1, SLOT_CYCLES, PACKED);
    add_plan(first + (1 % count), EVENT_BEATS, 1'b1, SLOT_CYCLES, SPREAD);
    add_plan(first + (1 % count), 3, 1'b0, 50, RANDOM);
    play();
    check_settled("short event and stray beats");
    if (expected_flags !== ((32'h1 << FLAG_SHORT) | (32'h1 << FLAG_STRAY))) begin
      fail("bench: short event and stray beats did not both raise their flags");
    end
    clear_flags(FLAG_MASK);
    check_settled("after clearing");

    // starts while disabled are ignored, with all their beats
    configure(1'b0, k_written);
    add_plan(first + (2 % count), 100, 1'b1, 150, PACKED);
    add_plan(first + (2 % count), EVENT_BEATS, 1'b1, SLOT_CYCLES, RANDOM);
    add_plan(first + (3 % count), EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
    play();
    check_settled("starts while disabled");

    // enabled again: the tag goes on from the last accepted event
    configure(1'b1, k_written);
    add_plan(first + (3 % count), EVENT_BEATS, 1'b1, SLOT_CYCLES, BACK);
    play();
    check_settled("enabled again");

    // a CONTROL write during an event: that event completes, the next start is ignored
    base = starts_driven;
    add_plan(first, EVENT_BEATS, 1'b1, SLOT_CYCLES, SPREAD);
    add_plan(first + (1 % count), EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
    fork
      play();
      begin
        wait (starts_driven == base + 1);
        wait_core(100);
        write_control(1'b0);
      end
    join
    check_settled("disabled during an event");
    configure(1'b1, k_written);

    // 300 starts of one beat each: every start drops the one before it and the tag wraps
    for (int i = 0; i < 300; i++) begin
      add_plan(first, 1, 1'b1, 1, PACKED);
    end
    add_plan(first, EVENT_BEATS, 1'b1, SLOT_CYCLES, RANDOM);
    play();
    check_settled("tag wrap");
    if (accepted_count < 256) begin
      fail("bench: the tag did not wrap");
    end
    clear_flags(FLAG_MASK);
    check_settled("tag wrap, flags cleared");

    // back to back with no gaps: the third event overruns at L = 8 only
    for (int i = 0; i < 4; i++) begin
      add_plan(first + (2 + i) % count, EVENT_BEATS, 1'b1, EVENT_BEATS, PACKED);
    end
    play();
    check_settled("back-to-back events");
    if (lanes == 8 && !expected_flags[FLAG_OVERRUN]) begin
      fail("bench: back-to-back traffic did not overrun the model at L = 8");
    end
    if (lanes != 8 && expected_flags[FLAG_OVERRUN]) begin
      fail("bench: back-to-back traffic overran the model at L = 16");
    end
    $display("lanes %0d, OVERRUN %0d, %0d accepted starts, %0d results", lanes, expected_flags[FLAG_OVERRUN],
             accepted_count, result_count);
  endtask

  // Resets alone and together, in mid-traffic and while quiet, at the minimum
  // length, and swept over one round of the clock-crossing handshakes.
  task automatic run_resets();
    int first;
    int count;
    int next;
    int accesses_core [3] = '{ACCESS_STATUS_READ, ACCESS_COUNT_READ, ACCESS_LAST_READ};
    int accesses_apb [8] = '{ACCESS_CONTROL_READ, ACCESS_K_READ, ACCESS_STATUS_READ, ACCESS_K_WRITE,
                             ACCESS_ID_READ, ACCESS_COUNT_READ, ACCESS_CONTROL_WRITE, ACCESS_LAST_READ};
    logic [31:0] data;
    bit          error;
    load_case("random", first, count);
    noisy_inputs = 1'b1;
    power_up();
    configure(1'b1, event_k(first));
    next = 0;

    // core reset alone, beats going on through it
    add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
    add_plan(first + next++ % count, EVENT_BEATS, 1'b1, 1500, PACKED);
    add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, SPREAD);
    add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
    fork
      play();
      begin
        wait (starts_driven == 2);
        wait_core(250);
        reset_pulse(1'b1, 1'b0, ACCESS_COUNT_READ);
        wait_core_ready();
        read_expect(ADDR_CONTROL, 32'h1, 1'b0, "after core reset");
        read_expect(ADDR_K_FACTOR, {24'h0, k_written}, 1'b0, "after core reset");
        read_expect(ADDR_EVENT_COUNT, 32'h0, 1'b0, "after core reset");
        read_expect(ADDR_LAST_RESULT0, 32'h0, 1'b0, "after core reset");
      end
    join
    check_settled("core reset in mid-traffic");

    // core reset while tower_valid is low in the middle of an event
    add_plan(first + next % count, 300, 1'b1, 900, PACKED);
    add_plan(first + next++ % count, 212, 1'b0, 300, PACKED, 300);
    add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
    fork
      play();
      begin
        wait (starts_driven == 5);
        wait_core(450);
        reset_pulse(1'b1, 1'b0, ACCESS_STATUS_READ);
        wait_core_ready();
      end
    join
    check_settled("core reset in a gap");

    // presetn alone in mid-traffic: the event under way completes, the next
    // start is ignored once a round has carried enable = 0
    add_plan(first + next % count, 1, 1'b0, 100, PACKED);
    play();
    check_settled("stray beat before presetn");
    add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
    add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
    fork
      play();
      begin
        wait (starts_driven == 7);
        wait_core(250);
        reset_pulse(1'b0, 1'b1, ACCESS_CONTROL_READ);
        read_expect(ADDR_K_FACTOR, 32'h0, 1'b0, "after presetn");
        read_expect(ADDR_CONTROL, 32'h0, 1'b0, "after presetn");
        wait_core_ready();
      end
    join
    check_settled("presetn in mid-traffic");
    configure(1'b1, event_k(first + next % count));
    add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, SPREAD);
    play();
    check_settled("after presetn");

    // presetn alone while quiet, with no APB traffic: the core must stop taking events
    reset_pulse(1'b0, 1'b1, ACCESS_ID_READ);
    wait_core(SETTLE_CYCLES);
    add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
    play();
    wait_core_ready();
    check_settled("event after a quiet presetn");
    read_expect(ADDR_CONTROL, 32'h0, 1'b0, "after a quiet presetn");
    configure(1'b1, k_written);

    // both together in mid-traffic
    configure(1'b1, event_k(first + next % count));
    add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
    add_plan(first + next++ % count, EVENT_BEATS, 1'b1, 1500, PACKED);
    fork
      play();
      begin
        wait (starts_driven == 12);
        wait_core(250);
        reset_pulse(1'b1, 1'b1, ACCESS_STATUS_READ);
        read_expect(ADDR_CONTROL, 32'h0, 1'b0, "after both resets");
        read_expect(ADDR_K_FACTOR, 32'h0, 1'b0, "after both resets");
        wait_core_ready();
      end
    join
    check_settled("both resets in mid-traffic");
    configure(1'b1, event_k(first + next % count));
    add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, RANDOM);
    play();
    check_settled("after both resets");

    // both together while quiet
    reset_pulse(1'b1, 1'b1, ACCESS_K_WRITE, 32'hFFFF_FF5A);
    wait_core_ready();
    configure(1'b1, event_k(first + next % count));
    add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
    play();
    check_settled("after both resets while quiet");

    // core reset swept over one round
    for (int offset = 0; offset < 8; offset++) begin
      read_register(ADDR_ID, data, error);
      wait_pclk(offset);
      wait_core(offset * 2);
      reset_pulse(1'b1, 1'b0, accesses_core[offset % 3]);
      wait_core_ready();
      add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, (offset % 2 == 0) ? PACKED : SPREAD);
      play();
      check_settled($sformatf("core reset at offset %0d", offset));
    end

    // presetn swept over one round
    for (int offset = 0; offset < 8; offset++) begin
      read_register(ADDR_ID, data, error);
      wait_pclk(offset);
      wait_core(offset * 2);
      reset_pulse(1'b0, 1'b1, accesses_apb[offset],
                  (accesses_apb[offset] == ACCESS_K_WRITE) ? {24'h0, event_k(first + next % count)} : 32'h1);
      wait_core_ready();
      configure(1'b1, event_k(first + next % count));
      add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, (offset % 2 == 0) ? SPREAD : PACKED);
      play();
      check_settled($sformatf("presetn at offset %0d", offset));
    end

    // both swept over one round
    for (int offset = 0; offset < 6; offset += 2) begin
      read_register(ADDR_ID, data, error);
      wait_pclk(offset);
      wait_core(offset * 3);
      reset_pulse(1'b1, 1'b1, (offset == 2) ? ACCESS_COUNT_READ : ACCESS_STATUS_READ);
      wait_core_ready();
      configure(1'b1, event_k(first + next % count));
      add_plan(first + next++ % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
      play();
      check_settled($sformatf("both resets at offset %0d", offset));
    end
  endtask

  // LAST_RESULT read as word triples after each result, starting j pclk
  // cycles later for result j, so that some read of word 0 falls one pclk
  // before the mirror update. Each triple must be one whole result.
  int torn_checks = 0;
  int torn_changes = 0;

  task automatic last_result_reader(input int results);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [87:0] value;
    logic [87:0] last_value;
    bit          error0;
    bit          error1;
    bit          error2;
    bit          whole;
    int          base;
    base = results_received;
    last_value = held_result;
    for (int j = 0; j < results; j++) begin
      wait (results_received > base + j);
      wait_pclk(j % 10);
      for (int triple = 0; triple < 3; triple++) begin
        read_register(ADDR_LAST_RESULT0, word0, error0);
        read_register(ADDR_LAST_RESULT1, word1, error1);
        read_register(ADDR_LAST_RESULT2, word2, error2);
        value = {word2[23:0], word1, word0};
        whole = 1'b0;
        for (int r = base + j - 1; r < results_received; r++) begin
          if (r >= 0 && value === result_history[r]) begin
            whole = 1'b1;
          end
        end
        if (base + j == 0 && value === '0) begin
          whole = 1'b1;
        end
        torn_checks++;
        if (error0 || error1 || error2 || word2[31:24] !== 8'h0 || !whole) begin
          fail($sformatf("LAST_RESULT read %022h (%08h %08h %08h) is not one recent result",
                         value, word2, word1, word0));
        end
        if (value !== last_value) begin
          torn_changes++;
        end
        last_value = value;
      end
    end
  endtask

  // W1C of STRAY_BEAT against a new stray beat delay cycles after the clear
  // completed. The flag must survive.
  task automatic w1c_race(input int delay);
    logic [31:0] data;
    bit          error;
    add_plan(0, 1, 1'b0, 20, PACKED);
    play();
    wait_core(SETTLE_CYCLES);
    read_expect(ADDR_STATUS, 32'h1 | expected_flags, 1'b0, "before the clear");
    clear_flags(32'h1 << FLAG_STRAY);
    wait_core(delay);
    add_plan(0, 1, 1'b0, 20, PACKED);
    play();
    wait_core(SETTLE_CYCLES);
    read_register(ADDR_STATUS, data, error);
    if (error || data[FLAG_STRAY] !== 1'b1) begin
      fail($sformatf("STRAY_BEAT lost: stray beat %0d cycles after its clear, STATUS %08h", delay, data));
    end
    clear_flags(32'h1 << FLAG_STRAY);
    wait_core(SETTLE_CYCLES);
    read_expect(ADDR_STATUS, 32'h1 | expected_flags, 1'b0, "after the clear");
  endtask

  // Register map, reset values, errors, W1C, the mirror and busy
  task automatic run_apb();
    int          first;
    int          count;
    logic [31:0] data;
    bit          error;
    logic [11:0] unmapped [10] = '{12'h01C, 12'h02C, 12'h030, 12'h03C, 12'h100, 12'h108, 12'h800,
                                   12'hFFC, 12'h009, 12'h00E};
    logic [11:0] read_only [7] = '{ADDR_ID, ADDR_PARAMS, ADDR_EVENT_COUNT, ADDR_RESULT_COUNT,
                                   ADDR_LAST_RESULT0, ADDR_LAST_RESULT1, ADDR_LAST_RESULT2};
    load_case("random", first, count);
    noisy_inputs = 1'b1;
    power_up(ACCESS_ID_READ);

    // reset values
    read_expect(ADDR_ID, ID_VALUE, 1'b0, "reset value");
    read_expect(ADDR_PARAMS, lanes, 1'b0, "reset value");
    read_expect(ADDR_CONTROL, 32'h0, 1'b0, "reset value");
    read_expect(ADDR_K_FACTOR, 32'h0, 1'b0, "reset value");
    check_settled("reset values");

    // read-write fields and unused bits
    write_expect(ADDR_CONTROL, 32'hFFFF_FFFE);
    read_expect(ADDR_CONTROL, 32'h0);
    write_expect(ADDR_CONTROL, 32'hFFFF_FFFF);
    read_expect(ADDR_CONTROL, 32'h1);
    write_expect(ADDR_CONTROL, 32'h0);
    read_expect(ADDR_CONTROL, 32'h0);
    write_expect(ADDR_K_FACTOR, 32'hFFFF_FF5A);
    read_expect(ADDR_K_FACTOR, 32'h5A);
    write_expect(ADDR_K_FACTOR, 32'hFFFF_FFA5);
    read_expect(ADDR_K_FACTOR, 32'hA5);
    write_expect(ADDR_K_FACTOR, 32'h0);
    read_expect(ADDR_K_FACTOR, 32'h0);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, 32'h1);

    // errors change nothing
    foreach (read_only[i]) begin
      write_expect(read_only[i], 32'hFFFF_FFFF, 1'b1);
    end
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      read_expect(unmapped[i], 32'h0, 1'b1, "unmapped");
    end
    read_expect(ADDR_CONTROL, 32'h0, 1'b0, "after erroring writes");
    read_expect(ADDR_K_FACTOR, 32'h0, 1'b0, "after erroring writes");
    check_settled("after erroring writes");

    // busy while an event is open and while its pass runs
    configure(1'b1, event_k(first));
    add_plan(first, EVENT_BEATS, 1'b1, SLOT_CYCLES, SPREAD);
    fork
      play();
      begin
        wait (starts_driven == 1);
        wait_core(400);
        read_register(ADDR_STATUS, data, error);
        if (error || data !== 32'h3) begin
          fail($sformatf("STATUS %08h with an event open", data));
        end
      end
    join
    wait_core(100);
    read_register(ADDR_STATUS, data, error);
    if (error || data !== 32'h3) begin
      fail($sformatf("STATUS %08h during pass 2", data));
    end
    check_settled("busy");

    // LAST_RESULT never torn, counts follow
    for (int i = 0; i < 10; i++) begin
      add_plan(first + (i + 1) % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, (i % 3 == 0) ? PACKED : RANDOM);
    end
    fork
      play();
      last_result_reader(10);
    join
    check_settled("last result reads");
    $display("LAST_RESULT: %0d word triples read, %0d changes seen", torn_checks, torn_changes);

    // busy against the counts, read continuously through twelve events
    for (int i = 0; i < 12; i++) begin
      add_plan(first + i % count, EVENT_BEATS, 1'b1, SLOT_CYCLES, (i % 2 == 0) ? SPREAD : RANDOM);
    end
    fork
      play();
      begin
        wait (playing);
        while (playing || expected_word.size() > 0) begin
          busy_sandwich();
          wait_pclk(random_range(0, 3));
        end
      end
    join
    check_settled("busy against the counts");
    $display("busy: %0d words checked between an accepted event and its result", busy_checks);

    // W1C against a new error in each phase of a status round
    for (int delay = 0; delay <= 135; delay += 9) begin
      w1c_race(delay);
    end

    // W1C as soon as a flag shows: the error is reported once and stays cleared
    for (int i = 0; i < 4; i++) begin
      add_plan(first, 1, 1'b0, 20 + 7 * i, PACKED);
      play();
      data = '0;
      for (int poll = 0; poll < 60 && data[FLAG_STRAY] !== 1'b1; poll++) begin
        read_register(ADDR_STATUS, data, error);
      end
      if (data[FLAG_STRAY] !== 1'b1) begin
        fail("STRAY_BEAT never showed");
      end
      clear_flags(32'h1 << FLAG_STRAY);
      check_settled("cleared as soon as it showed");
    end

    // flags cleared one at a time
    add_plan(first, 100, 1'b1, SLOT_CYCLES, PACKED);
    add_plan(first + (1 % count), EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
    add_plan(first + (1 % count), 2, 1'b0, 40, PACKED);
    play();
    check_settled("two flags");
    clear_flags(32'h1 << FLAG_SHORT);
    check_settled("SHORT_EVENT cleared alone");
    clear_flags(32'hFFFF_FBFF);
    check_settled("STRAY_BEAT cleared");

    // mirror while the core is held in reset, with an event sent into the reset
    align_off_pclk();
    assert_core_reset();
    wait_core(80);
    read_expect(ADDR_STATUS, expected_flags, 1'b0, "in core reset");
    read_expect(ADDR_EVENT_COUNT, 32'h0, 1'b1, "in core reset");
    read_expect(ADDR_RESULT_COUNT, 32'h0, 1'b1, "in core reset");
    read_expect(ADDR_LAST_RESULT0, 32'h0, 1'b1, "in core reset");
    read_expect(ADDR_LAST_RESULT1, 32'h0, 1'b1, "in core reset");
    read_expect(ADDR_LAST_RESULT2, 32'h0, 1'b1, "in core reset");
    read_expect(ADDR_CONTROL, 32'h1, 1'b0, "in core reset");
    configure(1'b1, event_k(first + (3 % count)));
    add_plan(first + (2 % count), EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
    play();
    read_expect(ADDR_STATUS, expected_flags, 1'b0, "in core reset");
    align_off_pclk();
    core_reset_n = 1'b1;
    fork
      begin
        wait_core(8);
        core_reset_guard = 1'b0;
      end
    join_none
    wait_core_ready();
    check_settled("after a long core reset");
    add_plan(first + (3 % count), EVENT_BEATS, 1'b1, SLOT_CYCLES, PACKED);
    play();
    check_settled("event after a long core reset");

    // presetn falling in an access phase: the write completes and the reset
    // undoes it. Then an access started in the reset waits for its end.
    fork
      write_expect(ADDR_K_FACTOR, 32'h33);
      begin
        wait (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_write === 1'b1 && apb_addr === ADDR_K_FACTOR);
        assert_apb_reset();
      end
    join
    wait_pclk(4);
    fork
      begin
        wait_pclk(6);
        align_off_pclk();
        release_apb_reset();
      end
    join_none
    read_register(ADDR_ID, data, error);
    if (error || data !== ID_VALUE || apb_last_waits < 4) begin
      fail($sformatf("ID read in presetn: %08h slverr %0d after %0d waits", data, error, apb_last_waits));
    end
    read_expect(ADDR_CONTROL, 32'h0, 1'b0, "after a long presetn");
    read_expect(ADDR_K_FACTOR, 32'h0, 1'b0, "write undone by presetn");
    wait_core_ready();
    check_settled("after a long presetn");
  endtask

  // OVERRUN at its boundary. Events 1 and 2 follow with no gap and event 3 comes 0, 1 or 2
  // cycles later, so its start is 513 + gap cycles after event 1's last beat. Event 1's pass
  // issues its last read 2 + 4096/L cycles after that beat, and event 3 shares its buffer.
  task automatic run_overrun();
    int first;
    int count;
    int base;
    int busy_until;
    bit overrun;
    load_case("random", first, count);
    noisy_inputs = 1'b1;
    power_up();
    configure(1'b1, event_k(first));
    busy_until = 2 + 4096 / lanes;
    for (int gap = 0; gap < 3; gap++) begin
      base = results_received;
      overrun = 513 + gap <= busy_until;
      for (int i = 0; i < 4; i++) begin
        add_plan(first + (gap + i) % count, EVENT_BEATS, 1'b1, (i == 1) ? EVENT_BEATS + gap : EVENT_BEATS, PACKED);
      end
      add_plan(first, 0, 1'b0, SLOT_CYCLES, PACKED);
      play();
      check_settled($sformatf("four events, gap %0d", gap));
      if (expected_flags[FLAG_OVERRUN] !== overrun) begin
        fail($sformatf("bench: the model gives OVERRUN %0d at gap %0d, the arithmetic %0d", expected_flags[FLAG_OVERRUN],
                       gap, overrun));
      end
      if (results_received - base != (overrun ? 3 : 4)) begin
        fail($sformatf("gap %0d: %0d results of four events", gap, results_received - base));
      end
      for (int r = base; r < results_received; r++) begin
        if (result_history[r][87:80] !== 8'(accepted_count - 4 + (r - base) + ((overrun && r - base == 2) ? 2 : 1))) begin
          fail($sformatf("gap %0d: result %0d has tag %0d", gap, r - base, result_history[r][87:80]));
        end
      end
      $display("lanes %0d, gap %0d: OVERRUN %0d, %0d results", lanes, gap, overrun, results_received - base);
      clear_flags(FLAG_MASK);
      check_settled($sformatf("flags cleared after gap %0d", gap));
    end
  endtask

  // W1C of STRAY_BEAT at the very pclk edge that sets the flag. The status rounds run freely,
  // so every trial starts from both resets at the same phase of both clocks (5,000 clk_core
  // periods, 3,370 ns, are 337 pclk periods) and replays the same stray beat. Two trials poll
  // STATUS on alternate edges to find the setting edge, and three more clear the flag one edge
  // before it, at it and one edge after it.
  localparam real REPLAY_NS = 3370.0;
  localparam real REPLAY_OFFSET_NS = 1.2;

  realtime replay_ns = 0.0;

  task automatic replay_stray_beat(input int first);
    if ($realtime > replay_ns) begin
      fail($sformatf("bench: replay due at %0.3f ns, now %0.3f ns", replay_ns, $realtime));
      finish_run();
    end
    #(replay_ns - $realtime);
    reset_pulse(1'b1, 1'b1, ACCESS_NONE);
    wait_core_ready();
    wait_core(K_LEAD_CYCLES + 50);
    add_plan(first, EVENT_BEATS, 1'b1, EVENT_BEATS, PACKED);
    add_plan(first, 1, 1'b0, 4, PACKED);
    play();
  endtask

  // Edge time of the first STATUS read that shows STRAY_BEAT, from the replay's start
  task automatic poll_stray(input int shift, output realtime seen_ns);
    logic [31:0] data;
    bit          error;
    seen_ns = -1.0;
    wait_pclk(shift);
    for (int poll = 0; poll < 60 && seen_ns < 0.0; poll++) begin
      read_register(ADDR_STATUS, data, error);
      if (!error && data[FLAG_STRAY] === 1'b1) begin
        seen_ns = $realtime - replay_ns;
      end
    end
    if (seen_ns < 0.0) begin
      fail("STRAY_BEAT never showed in a replay");
      finish_run();
    end
  endtask

  task automatic run_w1c();
    int      first;
    int      count;
    realtime seen_even_ns;
    realtime seen_odd_ns;
    realtime set_ns;
    realtime clear_ns;
    int      offsets [3] = '{-10, 0, 10};
    load_case("random", first, count);
    if (core_period_ns != 0.674) begin
      fail("the w1c run needs the 674 ps clk_core period to replay");
      finish_run();
    end
    power_up();
    replay_ns = REPLAY_NS * $ceil(($realtime + 100.0) / REPLAY_NS) + REPLAY_OFFSET_NS;

    // a read at an edge shows the flag set at one of the two edges before it
    replay_stray_beat(first);
    poll_stray(0, seen_even_ns);
    replay_ns += REPLAY_NS;
    replay_stray_beat(first);
    poll_stray(1, seen_odd_ns);
    replay_ns += REPLAY_NS;
    set_ns = (seen_even_ns > seen_odd_ns ? seen_even_ns : seen_odd_ns) - 20.0;
    if (seen_even_ns - seen_odd_ns > 10.01 || seen_odd_ns - seen_even_ns > 10.01
        || seen_even_ns - seen_odd_ns < 9.99 && seen_odd_ns - seen_even_ns < 9.99) begin
      fail($sformatf("bench: polls at %0.3f and %0.3f ns give no single setting edge", seen_even_ns, seen_odd_ns));
      finish_run();
    end
    $display("STRAY_BEAT set at the pclk edge %0.3f ns into each replay", set_ns);

    foreach (offsets[i]) begin
      replay_stray_beat(first);
      clear_ns = replay_ns + set_ns + offsets[i];
      if ($realtime > clear_ns - 19.0) begin
        fail("bench: the replay reached the setting edge before the clear");
        finish_run();
      end
      #(clear_ns - 19.0 - $realtime);
      clear_flags(32'h1 << FLAG_STRAY);
      if ($realtime < clear_ns - 0.01 || $realtime > clear_ns + 0.01) begin
        fail($sformatf("bench: clear completed at %0.3f ns, not %0.3f ns", $realtime - replay_ns, clear_ns - replay_ns));
      end

      // the interface's table Requests that meet: a set at the same edge wins
      if (offsets[i] <= 0) begin
        expect_flag(FLAG_STRAY);
      end
      check_settled($sformatf("clear %0d ns from the setting edge", offsets[i]));
      $display("clear %0d ns from the setting edge: STRAY_BEAT %0d", offsets[i], expected_flags[FLAG_STRAY]);
      replay_ns += REPLAY_NS;
    end
  endtask

  // Delay from a CONTROL write that sets enable until the core accepts a start, swept over
  // the phase of the configuration rounds. One-beat starts come in every cycle from before
  // the write, so the accepted ones are the last of the window and EVENT_COUNT tells when the
  // enable arrived. A round passes the acknowledge twice through a two-flop synchronizer on
  // pclk, so it lasts at least four pclk periods. A write in the same pclk cycle as a round
  // start misses that round, and some write of the sweep must wait that long. The request
  // passes two flops on clk_core before the core captures the word, and it rises at the pclk
  // edge after the write at the earliest, so no delay can be shorter than one pclk period and
  // two clk_core periods.
  localparam int  CROSSING_WINDOW  = 200;
  localparam real ROUND_MIN_NS     = 40.0;
  localparam real CONFIG_DELAY_NS  = 75.0;

  task automatic run_crossing();
    realtime     write_ns;
    realtime     start_ns [CROSSING_WINDOW];
    realtime     delay_ns;
    realtime     longest_ns;
    realtime     shortest_ns;
    logic [31:0] count;
    bit          error;
    int          accepted;
    bit          open_before;
    int          first;
    int          count_cases;
    load_case("random", first, count_cases);
    power_up();
    configure(1'b1, 8'd0);
    longest_ns = 0.0;
    shortest_ns = 1.0e9;
    for (int attempt = 0; attempt < 10; attempt++) begin
      configure(1'b0, 8'd0);
      wait_pclk(attempt);
      open_before = frame_open && frame_kind == FRAME_WRITTEN;
      fork
        begin
          for (int cycle = 0; cycle < CROSSING_WINDOW; cycle++) begin
            @(negedge clk_core);
            tower_valid = 1'b1;
            tower_start = 1'b1;
            tower_data = random128();
            start_ns[cycle] = $realtime + core_period_ns / 2.0;
          end
          @(negedge clk_core);
          drive_idle();
          first_start_seen = 1'b1;
          frame_open = 1'b1;
          frame_kind = FRAME_WRITTEN;
          frame_beats = 1;
        end
        begin
          wait_core(20);
          write_control(1'b1);
          write_ns = $realtime;
        end
      join
      wait_core(SETTLE_CYCLES);
      read_register(ADDR_EVENT_COUNT, count, error);
      accepted = int'(count - accepted_count);
      if (error || accepted <= 0 || accepted > CROSSING_WINDOW) begin
        fail($sformatf("attempt %0d: %0d starts accepted of %0d (slverr %0d)", attempt, accepted,
                       CROSSING_WINDOW, error));
        finish_run();
      end

      // the accepted starts each wrote beat 0, and each dropped the one before it
      accepted_count += accepted;
      frame_buffer = next_buffer;
      expected_writes[0][next_buffer] += accepted;
      expected_writes[1][next_buffer] += accepted;
      if (accepted > 1 || open_before) begin
        expect_flag(FLAG_SHORT);
      end

      delay_ns = start_ns[CROSSING_WINDOW - accepted] - write_ns;
      $display("attempt %0d: enable used by the start %0.3f ns after the write", attempt, delay_ns);
      if (delay_ns < 2.0 * PCLK_HALF_NS + 2.0 * core_period_ns - 0.01) begin
        fail($sformatf("enable reached the core %0.3f ns after the write, before its request could pass the synchronizer",
                       delay_ns));
      end
      if (delay_ns > CONFIG_DELAY_NS) begin
        fail($sformatf("enable reached the core %0.3f ns after the write, at most %0.1f allowed", delay_ns,
                       CONFIG_DELAY_NS));
      end
      if (delay_ns > longest_ns) begin
        longest_ns = delay_ns;
      end
      if (delay_ns < shortest_ns) begin
        shortest_ns = delay_ns;
      end
    end
    $display("shortest CONTROL delay %0.3f ns", shortest_ns);
    $display("longest CONTROL delay %0.3f ns", longest_ns);
    if (longest_ns < ROUND_MIN_NS) begin
      fail($sformatf("longest CONTROL delay %0.3f ns, shorter than one configuration round (%0.1f ns)",
                     longest_ns, ROUND_MIN_NS));
    end

    // a start while disabled drops the last open event
    configure(1'b0, k_target);
    add_plan(first, 1, 1'b1, 20, PACKED);
    play();
    check_settled("crossing sweep");
  endtask

  // ---------------------------------------------------------------------------
  // Datapath clock gate. Each step starts while the gate is closed, long after
  // the last beat, and holds the block to the interface's crossing delays.

  localparam real CONFIG_BOUND_NS   = 75.0;
  localparam real ERROR_BOUND_NS    = 100.0;
  localparam real READY_BOUND_NS    = 150.0;
  localparam real RECHECK_NS        = 200.0;
  localparam int  ROUND_PCLK        = 7;
  localparam int  CLOSED_CYCLES     = 200;
  localparam logic [7:0] FIRST_TAG  = 8'd1;

  real ready_missed_ns = 0.0;
  real worst_flag_missed_ns = 0.0;

  // Poll STATUS until one bit reads 1. A read that completes later than
  // bound_ns after from_ns must already show it. missed_ns is the time of the
  // last read that did not.
  task automatic poll_status(input int index, input realtime from_ns, input real bound_ns, input string what,
                             output real missed_ns);
    logic [31:0] status;
    bit          error;
    status = '0;
    missed_ns = 0.0;
    while (status[index] !== 1'b1) begin
      read_register(ADDR_STATUS, status, error);
      if (error) begin
        fail("STATUS read answered PSLVERR");
      end
      if (status[index] !== 1'b1 && $realtime - from_ns > bound_ns) begin
        fail($sformatf("%s: STATUS %08h %0.1f ns after the cause, bound %0.1f ns",
                       what, status, $realtime - from_ns, bound_ns));
        break;
      end
      if (status[index] !== 1'b1) begin
        missed_ns = $realtime - from_ns;
      end
    end
  endtask

  function automatic void expect_last_tag(input logic [7:0] tag, input string where);
    if (result_history.size() == 0) begin
      fail($sformatf("%s: no result", where));
    end else if (result_history[$][87:80] !== tag) begin
      fail($sformatf("%s: tag %0d, expected %0d", where, result_history[$][87:80], tag));
    end
  endfunction

  // One whole event, its result checked against the model with its tag
  task automatic gate_event(input int index, input int slot, input int pattern, input string where);
    int results;
    results = results_received;
    add_plan(index, EVENT_BEATS, 1'b1, slot, pattern);
    play();
    check_settled(where);
    if (results_received != results + 1) begin
      fail($sformatf("%s: %0d results for one event", where, results_received - results));
    end
    expect_last_tag(accepted_count[7:0], where);
  endtask

  // First beat after idle: back to back, then with a gap behind the start,
  // and a stray beat that must still be flagged
  task automatic gate_first_beat(input int index);
    wait_core(CLOSED_CYCLES);
    gate_event(index, EVENT_BEATS, PACKED, "first event after idle, beats back to back");
    expect_last_tag(FIRST_TAG, "first event after idle");
    wait_core(CLOSED_CYCLES);
    gate_event(index, EVENT_BEATS + 100, FRONT, "event after idle, gap behind the start");

    wait_core(CLOSED_CYCLES);
    add_plan(index, 1, 1'b0, 1, PACKED, 7);
    play();
    if (!expected_flags[FLAG_STRAY]) begin
      fail("bench: the stray beat after idle was not stray in the model");
    end
    check_settled("stray beat after idle");
    clear_flags(FLAG_MASK);
    check_settled("stray beat after idle, cleared");
  endtask

  // K_FACTOR, then CONTROL.enable 0 to 1, written while the gate is closed.
  // These steps wait the interface's bound alone, so the bench's own longer
  // margin after a write is taken back.
  task automatic gate_configuration(input int index);
    wait_core(CLOSED_CYCLES);
    write_k(event_k(index));
    k_target = event_k(index);
    #(CONFIG_BOUND_NS);
    k_written_cycle = core_cycle - K_LEAD_CYCLES;
    gate_event(index, EVENT_BEATS, PACKED, "event after a K write while idle");

    write_control(1'b0);
    wait_core(SETTLE_CYCLES);
    add_plan(index, EVENT_BEATS, 1'b1, EVENT_BEATS, PACKED);
    play();
    check_settled("event while disabled");

    wait_core(CLOSED_CYCLES);
    write_control(1'b1);
    #(CONFIG_BOUND_NS);
    enable_settles_at = core_cycle;
    gate_event(index, EVENT_BEATS, PACKED, "event after enabling while idle");
  endtask

  // Core reset at the minimum length while the gate is closed. The pclk
  // holding register of LAST_RESULT1 and 2 keeps its word until the next
  // LAST_RESULT0 read, and the core side must become ready with no beat.
  task automatic gate_core_reset(input int index);
    logic [87:0] held;
    realtime     release_ns;
    held = held_result;
    wait_core(CLOSED_CYCLES);
    // With no access, reset_pulse returns in the time step in which the pin rises
    reset_pulse(1'b1, 1'b0, ACCESS_NONE);
    release_ns = $realtime;
    poll_status(0, release_ns, READY_BOUND_NS, "core_ready after a core reset while idle", ready_missed_ns);
    model_ready = 1'b1;

    read_expect(ADDR_LAST_RESULT1, held[63:32], 1'b0, "holding register after a core reset");
    read_expect(ADDR_LAST_RESULT2, {8'h0, held[87:64]}, 1'b0, "holding register after a core reset");
    read_expect(ADDR_EVENT_COUNT, 32'h0, 1'b0, "after a core reset while idle");
    read_expect(ADDR_RESULT_COUNT, 32'h0, 1'b0, "after a core reset while idle");
    read_expect(ADDR_LAST_RESULT0, 32'h0, 1'b0, "after a core reset while idle");
    read_expect(ADDR_LAST_RESULT1, 32'h0, 1'b0, "after a core reset while idle");
    read_expect(ADDR_LAST_RESULT2, 32'h0, 1'b0, "after a core reset while idle");

    wait_core(CLOSED_CYCLES);
    add_plan(index, 1, 1'b0, 1, PACKED, 7);
    play();
    if (expected_flags != '0) begin
      fail("bench: the beat before the first start was flagged in the model");
    end
    check_settled("beat before the first start after a core reset");

    wait_core(CLOSED_CYCLES);
    gate_event(index, EVENT_BEATS, PACKED, "first event after a core reset while idle");
    expect_last_tag(FIRST_TAG, "first event after a core reset while idle");
  endtask

  // An error followed by idle. The flag is cleared as soon as it shows and
  // must stay clear, because one error is reported once.
  task automatic gate_error_cleared(input int flag, input realtime cause_ns, input string what);
    real missed_ns;
    poll_status(flag, cause_ns, ERROR_BOUND_NS, what, missed_ns);
    if (missed_ns > worst_flag_missed_ns) begin
      worst_flag_missed_ns = missed_ns;
    end
    clear_flags(32'h1 << flag);
    #(RECHECK_NS);
    read_expect(ADDR_STATUS, 32'h1 | expected_flags, 1'b0, $sformatf("%s, %0.0f ns after the clear", what, RECHECK_NS));
    wait_core(SETTLE_CYCLES);
    read_expect(ADDR_STATUS, 32'h1 | expected_flags, 1'b0, $sformatf("%s, long after the clear", what));
  endtask

  // The beat moves by one pclk period per step over one status round, so that
  // in some steps a round starts only after the gate has closed.
  task automatic gate_stray_sweep(input int index);
    logic [31:0] data;
    bit          error;
    realtime     cause_ns;
    for (int offset = 0; offset <= ROUND_PCLK; offset++) begin
      read_register(ADDR_ID, data, error);
      wait_pclk(offset);
      cause_ns = $realtime;
      add_plan(index, 1, 1'b0, 1, PACKED, 7);
      play();
      gate_error_cleared(FLAG_STRAY, cause_ns, $sformatf("stray beat at offset %0d", offset));
    end
  endtask

  // SHORT_EVENT from a start while disabled: the ignored frame leaves busy
  // low, so the gate closes with the error still on its way
  task automatic gate_short_sweep(input int index);
    logic [31:0] data;
    bit          error;
    realtime     cause_ns;
    for (int offset = 0; offset <= ROUND_PCLK; offset++) begin
      add_plan(index, 300, 1'b1, 300, PACKED);
      play();
      write_control(1'b0);
      wait_core(K_LEAD_CYCLES);
      read_register(ADDR_ID, data, error);
      wait_pclk(offset);
      cause_ns = $realtime;
      add_plan(index, 3, 1'b1, 3, PACKED);
      play();
      if (!expected_flags[FLAG_SHORT]) begin
        fail("bench: the ignored start did not end an accepted event in the model");
      end
      gate_error_cleared(FLAG_SHORT, cause_ns, $sformatf("ignored start at offset %0d", offset));
      configure(1'b1, k_written);
    end
  endtask

  task automatic run_gate();
    int first;
    int count;
    load_case("kchange", first, count);
    noisy_inputs = 1'b1;
    power_up();
    configure(1'b1, event_k(first));

    gate_first_beat(first);
    gate_configuration(first + 1);
    gate_core_reset(first + 1);
    gate_stray_sweep(first + 1);
    gate_short_sweep(first + 1);

    gate_event(first + 1, EVENT_BEATS, PACKED, "event after the sweeps");
    $display("gate: core_ready still read 0 at %0.1f ns after core_reset_n rose, bound %0.1f ns",
             ready_missed_ns, READY_BOUND_NS);
    $display("gate: a flag still read 0 at most %0.1f ns after its error, bound %0.1f ns",
             worst_flag_missed_ns, ERROR_BOUND_NS);
    $display("gate: run ends at %0.1f ns", $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sustained";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      rng_state = rng_state ^ (32'h9E37_79B9 * (seed + 1));
    end
    if (rng_state == 0) begin
      rng_state = 32'h1;
    end
    $timeformat(-9, 3, " ns", 0);
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period_ns);

    watchdog_us = (test_name == "resets" || test_name == "apb" || test_name == "crossing") ? 150.0 : 60.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    case (test_name)
      "sustained": run_load("sustained", 1'b1);
      "partial": run_load("partial", 1'b0);
      "idle": run_idle();
      "random": run_random();
      "review": run_review();
      "malformed": run_malformed();
      "resets": run_resets();
      "apb": run_apb();
      "gate": run_gate();
      "overrun": run_overrun();
      // One run for both crossing-phase tests, since the bench takes at most twelve runs
      "crossing": begin
        run_crossing();
        run_w1c();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

diff -ruN a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv	2026-12-26 10:35:47.706950544 +0000
+++ b/rtl/apb_registers.sv	2026-12-26 10:35:47.715612851 +0000
@@ -12,7 +12,7 @@
   input  logic        apb_enable,
   input  logic        apb_write,
   input  logic [11:0] apb_addr,
-  // Bits [31:11] of write data select nothing
+  // Bits [31:12] of write data select nothing
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] apb_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -32,7 +32,8 @@
   input  logic [87:0] core_result_data,
   input  logic        core_short_event,
   input  logic        core_stray_beat,
-  input  logic        core_overrun
+  input  logic        core_overrun,
+  input  logic        core_saturated
 );
 
   localparam logic [11:0] ID_ADDRESS           = 12'h000;
@@ -46,12 +47,12 @@
   localparam logic [11:0] LAST_RESULT1_ADDRESS = 12'h024;
   localparam logic [11:0] LAST_RESULT2_ADDRESS = 12'h028;
 
-  localparam logic [31:0] BLOCK_ID   = 32'h4E43_4D01;
+  localparam logic [31:0] BLOCK_ID   = 32'h4E43_4D02;
   localparam logic [4:0]  LANE_COUNT = 5'(LANES);
 
   logic        event_pulse;
   logic        result_pulse;
-  logic [2:0]  error_pulses;
+  logic [3:0]  error_pulses;
   logic [1:0]  count_pulses;
   logic [31:0] counts [2];
   logic [31:0] event_count;
@@ -64,11 +65,11 @@
   logic [31:0] mirror_event_count;
   logic [31:0] mirror_result_count;
   logic [87:0] mirror_result_data;
-  logic [2:0]  mirror_errors;
+  logic [3:0]  mirror_errors;
   logic        mirror_loaded;
   logic        mirror_current;
   logic        mirror_valid;
-  logic [2:0]  error_flags;
+  logic [3:0]  error_flags;
   logic        snapshot_clock;
   logic [55:0] result_snapshot;
   logic        access;
@@ -79,7 +80,7 @@
   logic        write_error;
   logic        write_done;
   logic        snapshot_load;
-  logic [2:0]  flag_clear;
+  logic [3:0]  flag_clear;
 
   // Core input pulses
   // Registered first, so that the counter gates and the pending errors see a
@@ -87,7 +88,7 @@
   always_ff @(posedge clk_core) begin
     event_pulse <= core_event_accepted;
     result_pulse <= core_result_valid;
-    error_pulses <= {core_overrun, core_stray_beat, core_short_event};
+    error_pulses <= {core_saturated, core_overrun, core_stray_beat, core_short_event};
   end
 
   // Event and result counters
@@ -175,6 +176,7 @@
     .core_short_event    (error_pulses[0]),
     .core_stray_beat     (error_pulses[1]),
     .core_overrun        (error_pulses[2]),
+    .core_saturated      (error_pulses[3]),
     .pclk                (pclk),
     .apb_reset           (apb_reset),
     .core_reset_seen     (core_reset_seen),
@@ -223,7 +225,7 @@
       STATUS_ADDRESS: begin
         read_value[0] = mirror_valid & mirror_ready;
         read_value[1] = mirror_valid & mirror_busy;
-        read_value[10:8] = error_flags;
+        read_value[11:8] = error_flags;
       end
       EVENT_COUNT_ADDRESS: begin
         read_value = mirror_valid ? mirror_event_count : 32'd0;
@@ -286,13 +288,13 @@
 
   // Sticky error flags
   // A clear and a new error in the same cycle leave the flag set.
-  assign flag_clear = (write_done && apb_addr == STATUS_ADDRESS) ? apb_wdata[10:8] : 3'b000;
+  assign flag_clear = (write_done && apb_addr == STATUS_ADDRESS) ? apb_wdata[11:8] : 4'b0000;
 
   always_ff @(posedge pclk) begin
     if (apb_reset) begin
-      error_flags <= 3'b000;
-    end else if (mirror_loaded || flag_clear != 3'b000) begin
-      error_flags <= (error_flags & ~flag_clear) | (mirror_loaded ? mirror_errors : 3'b000);
+      error_flags <= 4'b0000;
+    end else if (mirror_loaded || flag_clear != 4'b0000) begin
+      error_flags <= (error_flags & ~flag_clear) | (mirror_loaded ? mirror_errors : 4'b0000);
     end
   end
 
diff -ruN a/rtl/noise_cut_met.sv b/rtl/noise_cut_met.sv
--- a/rtl/noise_cut_met.sv	2026-12-26 10:35:47.707552512 +0000
+++ b/rtl/noise_cut_met.sv	2026-12-26 10:35:47.716574157 +0000
@@ -73,6 +73,7 @@
   logic       short_event;
   logic       stray_beat;
   logic       overrun;
+  logic       result_saturated;
 
   apb_registers #(
     .LANES (LANES)
@@ -100,7 +101,8 @@
     .core_result_data    (result_data),
     .core_short_event    (short_event),
     .core_stray_beat     (stray_beat),
-    .core_overrun        (overrun)
+    .core_overrun        (overrun),
+    .core_saturated      (result_saturated)
   );
 
   // Datapath clock
@@ -453,8 +455,9 @@
     .total_ey     (sum_ey[GROUPS]),
     .total_scalar (sum_scalar[GROUPS]),
     .total_tag    (total_tag),
-    .result_valid (result_valid),
-    .result_data  (result_data)
+    .result_valid     (result_valid),
+    .result_saturated (result_saturated),
+    .result_data      (result_data)
   );
 
 endmodule
diff -ruN a/rtl/result_unit.sv b/rtl/result_unit.sv
--- a/rtl/result_unit.sv	2026-12-26 10:35:47.707855522 +0000
+++ b/rtl/result_unit.sv	2026-12-26 10:35:47.716985371 +0000
@@ -2,7 +2,8 @@
 // The sums Ex and Ey are negated, rounded half up to units of 16384 and saturated to 20 bits. Their
 // squares are built from 10-bit halves and added, and the floor square root of the 40-bit sum (MET)
 // is found one bit a cycle. The last root step writes the result register, which holds the word
-// until the next event's result.
+// until the next event's result. A flag that travels with the fields marks a result whose Ex or Ey was
+// clamped or whose scalar sum was saturated, and result_saturated rises with result_valid for it.
 module result_unit (
   input  logic               clk,
   input  logic               reset,
@@ -13,6 +14,7 @@
   input  logic [23:0]        total_scalar,
   input  logic [7:0]         total_tag,
   output logic               result_valid,
+  output logic               result_saturated,
   output logic [87:0]        result_data
 );
 
@@ -50,12 +52,26 @@
     return rounded[ROUND_SHIFT +: FIELD_WIDTH];
   endfunction
 
+  // Whether round_field clamps a total to the 20-bit range
+  function automatic logic field_clamped(input logic [TOTAL_WIDTH-1:0] total);
+    logic [ROUNDED_WIDTH-1:0] rounded;
+    logic                     negative;
+    logic                     high_ones;
+    logic                     high_zeros;
+    rounded = ROUNDED_WIDTH'(1 << (ROUND_SHIFT - 1)) - {total[TOTAL_WIDTH-1], total};
+    negative = rounded[ROUNDED_WIDTH-1];
+    high_ones = &rounded[ROUNDED_WIDTH-2:ROUND_SHIFT+FIELD_WIDTH-1];
+    high_zeros = ~|rounded[ROUNDED_WIDTH-2:ROUND_SHIFT+FIELD_WIDTH-1];
+    return negative ? !high_ones : !high_zeros;
+  endfunction
+
   // Capture
   logic                   capture_clock;
   logic                   capture_valid;
   logic [TOTAL_WIDTH-1:0] capture_ex;
   logic [TOTAL_WIDTH-1:0] capture_ey;
   logic [FIELD_WIDTH-1:0] scalar;
+  logic                   scalar_saturated;
   logic [7:0]             tag;
 
   clock_gate u_capture_gate (
@@ -70,6 +86,7 @@
     capture_ex <= total_ex;
     capture_ey <= total_ey;
     scalar <= (|total_scalar[23:FIELD_WIDTH]) ? SCALAR_MAX : total_scalar[FIELD_WIDTH-1:0];
+    scalar_saturated <= |total_scalar[23:FIELD_WIDTH];
     tag <= total_tag;
   end
 
@@ -78,6 +95,7 @@
   logic                   field_valid;
   logic [FIELD_WIDTH-1:0] ex;
   logic [FIELD_WIDTH-1:0] ey;
+  logic                   field_saturated;
 
   clock_gate u_field_gate (
     .clk         (clk),
@@ -90,6 +108,7 @@
   always_ff @(posedge field_clock) begin
     ex <= round_field(capture_ex);
     ey <= round_field(capture_ey);
+    field_saturated <= field_clamped(capture_ex) | field_clamped(capture_ey) | scalar_saturated;
   end
 
   // Partial squares
@@ -234,6 +253,7 @@
       square_valid <= 1'b0;
       root_busy <= 1'b0;
       result_valid <= 1'b0;
+      result_saturated <= 1'b0;
     end else begin
       capture_valid <= total_valid;
       field_valid <= capture_valid;
@@ -241,6 +261,7 @@
       square_valid <= partial_valid;
       root_busy <= square_valid | (root_busy & ~root_last);
       result_valid <= root_last;
+      result_saturated <= root_last & field_saturated;
     end
   end
 
diff -ruN a/rtl/status_crossing.sv b/rtl/status_crossing.sv
--- a/rtl/status_crossing.sv	2026-12-26 10:35:47.707991836 +0000
+++ b/rtl/status_crossing.sv	2026-12-26 10:35:47.717133606 +0000
@@ -17,6 +17,7 @@
   input  logic        core_short_event,
   input  logic        core_stray_beat,
   input  logic        core_overrun,
+  input  logic        core_saturated,
   input  logic        pclk,
   input  logic        apb_reset,
   input  logic        core_reset_seen,
@@ -25,18 +26,18 @@
   output logic [31:0] mirror_event_count,
   output logic [31:0] mirror_result_count,
   output logic [87:0] mirror_result_data,
-  output logic [2:0]  mirror_errors,
+  output logic [3:0]  mirror_errors,
   output logic        mirror_loaded,
   output logic        mirror_current
 );
 
-  localparam int WORD_WIDTH = 3 + 1 + 1 + 32 + 32 + 88;
+  localparam int WORD_WIDTH = 4 + 1 + 1 + 32 + 32 + 88;
 
   logic                  request;
   logic                  acknowledge_seen;
   logic                  round_start;
-  logic [2:0]            error_pulses;
-  logic [2:0]            pending_errors;
+  logic [3:0]            error_pulses;
+  logic [3:0]            pending_errors;
   logic [WORD_WIDTH-1:0] status_word;
   logic                  hold_clock;
   logic [WORD_WIDTH-1:0] hold_word;
@@ -62,15 +63,15 @@
   end
 
   // Pending errors
-  assign error_pulses = {core_overrun, core_stray_beat, core_short_event};
+  assign error_pulses = {core_saturated, core_overrun, core_stray_beat, core_short_event};
 
   // A pulse in the cycle of a round start stays pending for the next round.
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
-      pending_errors <= 3'b000;
+      pending_errors <= 4'b0000;
     end else if (round_start) begin
       pending_errors <= error_pulses;
-    end else if (error_pulses != 3'b000) begin
+    end else if (error_pulses != 4'b0000) begin
       pending_errors <= pending_errors | error_pulses;
     end
   end

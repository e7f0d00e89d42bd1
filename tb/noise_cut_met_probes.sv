// Probes on the SRAM macros and the kit's clock-gate cells, for the testbench
`timescale 1ns/1ps

package noise_cut_met_probes;

  // Roles of a clock gate
  localparam int GATE_OTHER      = 0;
  localparam int GATE_DATAPATH   = 1;
  localparam int GATE_ACCUMULATE = 2;
  localparam int GATE_LANE_INPUT = 3;

  int unsigned     macro_writes [4][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};
  int              macro_probes = 0;
  int              macro_unplaced = 0;
  longint unsigned gate_edges [4] = '{0, 0, 0, 0};
  int              gate_probes [4] = '{0, 0, 0, 0};

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void note_macro(input int channel, input int buffer);
    if (channel < 0 || buffer < 0) begin
      macro_unplaced++;
    end else begin
      macro_probes++;
    end
  endfunction

  function automatic void note_write(input int channel, input int buffer);
    macro_writes[channel][buffer]++;
  endfunction

  function automatic void note_gate(input int role);
    gate_probes[role]++;
  endfunction

  function automatic void note_edge(input int role);
    gate_edges[role]++;
  endfunction

endpackage

// Counts the writes of one macro. The instance path gives the macro pair
// (g_channel[m]) and the buffer (macro A for buffer 0, B for buffer 1), in the
// RTL and in netlists alike.
module macro_write_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int channel = -1;
  int buffer = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int m = 0; m < 4; m++) begin
      if (noise_cut_met_probes::contains(path, $sformatf("g_channel[%0d]", m))) begin
        channel = m;
      end
    end
    if (noise_cut_met_probes::contains(path, "u_macro_a")) begin
      buffer = 0;
    end else if (noise_cut_met_probes::contains(path, "u_macro_b")) begin
      buffer = 1;
    end
    noise_cut_met_probes::note_macro(channel, buffer);
  end

  always @(posedge clk) begin
    if (channel >= 0 && buffer >= 0 && ce_in === 1'b1 && we_in === 1'b1) begin
      noise_cut_met_probes::note_write(channel, buffer);
    end
  end

endmodule

// Counts the clock edges that a gate passes. The cell's latch passes an edge
// when its enable was high in the low phase before it.
module clock_gate_probe (
  input logic CLK,
  input logic ENA
);

  int role = noise_cut_met_probes::GATE_OTHER;

  initial begin
    string path;
    path = $sformatf("%m");
    if (noise_cut_met_probes::contains(path, "u_datapath_gate")) begin
      role = noise_cut_met_probes::GATE_DATAPATH;
    end else if (noise_cut_met_probes::contains(path, "u_statistics")
                 && noise_cut_met_probes::contains(path, "u_accumulate_gate")) begin
      role = noise_cut_met_probes::GATE_ACCUMULATE;
    end else if (noise_cut_met_probes::contains(path, "g_lane[")
                 && noise_cut_met_probes::contains(path, "u_input_gate")) begin
      role = noise_cut_met_probes::GATE_LANE_INPUT;
    end
    noise_cut_met_probes::note_gate(role);
  end

  always @(posedge CLK) begin
    if (role != noise_cut_met_probes::GATE_OTHER && ENA === 1'b1) begin
      noise_cut_met_probes::note_edge(role);
    end
  end

endmodule

bind fakeram_256x64 macro_write_probe u_write_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind ICGx1_ASAP7_75t_R clock_gate_probe u_gate_probe (.CLK(CLK), .ENA(ENA));

// Event sequencer. Completed events alternate between the two buffers, and each
// completed buffer gets a pass 2 that issues one read command a cycle. A pass starts
// three cycles after the last beat or right after the previous pass, and one buffer
// can wait for its turn. The sequencer also counts tags and drives busy and the error
// pulses.
module event_sequencer #(
  parameter  int LANES       = 16,
  localparam int INDEX_WIDTH = $clog2(4096 / LANES)
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   start_accepted,
  input  logic                   event_complete,
  input  logic                   event_open,
  input  logic                   short_event_seen,
  input  logic                   stray_beat_seen,
  input  logic                   overrun_seen,
  input  logic                   result_valid,

  output logic                   write_buffer,
  output logic                   write_buffer_busy,
  output logic [7:0]             next_tag,

  output logic                   issue_valid,
  output logic                   issue_buffer,
  output logic [INDEX_WIDTH-1:0] issue_index,
  output logic                   issue_first,
  output logic                   issue_last,

  output logic                   tag_buffer,
  input  logic [7:0]             tag,
  output logic [7:0]             total_tag,

  output logic                   core_busy,
  output logic                   event_accepted,
  output logic                   short_event,
  output logic                   stray_beat,
  output logic                   overrun
);

  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = '1;

  // Write buffer ownership
  logic [1:0] buffer_busy;
  logic       complete_q;
  logic       complete_buffer;
  logic       last_read_q;
  logic       last_read_buffer;

  assign write_buffer_busy = buffer_busy[write_buffer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_buffer <= 1'b0;
    end else if (event_complete) begin
      write_buffer <= ~write_buffer;
    end
  end

  // A start is judged one cycle after it reaches the port, so busy is cleared one
  // cycle after the last read command. A start at the port in the cycle of the last
  // read still finds its buffer busy.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_busy[buffer] <= 1'b0;
      end else if (event_complete && write_buffer == 1'(buffer)) begin
        buffer_busy[buffer] <= 1'b1;
      end else if (last_read_q && last_read_buffer == 1'(buffer)) begin
        buffer_busy[buffer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_q  <= 1'b0;
      last_read_q <= 1'b0;
    end else begin
      complete_q  <= event_complete;
      last_read_q <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (event_complete) begin
      complete_buffer <= write_buffer;
    end
    if (issue_last) begin
      last_read_buffer <= issue_buffer;
    end
  end

  // Pass 2
  logic pending;
  logic pending_buffer;
  logic pass_start;
  logic pass_start_buffer;

  assign pass_start        = (complete_q | pending) & (~issue_valid | issue_last);
  assign pass_start_buffer = pending ? pending_buffer : complete_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (pass_start) begin
      pending <= 1'b0;
    end else if (complete_q) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (complete_q && !pass_start) begin
      pending_buffer <= complete_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (pass_start) begin
      issue_valid <= 1'b1;
    end else if (issue_last) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_index <= '0;
    end else if (pass_start) begin
      issue_index <= '0;
    end else if (issue_valid) begin
      issue_index <= issue_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      issue_buffer <= pass_start_buffer;
    end
  end

  assign issue_first = issue_valid & (issue_index == '0);
  assign issue_last  = issue_valid & (issue_index == LAST_INDEX);

  // Tags
  // The tag is read from the context at the last read command, before a new start
  // can take the buffer over, and held until the totals reach the result unit.
  logic [7:0] tag_count;

  assign next_tag   = tag_count + 8'd1;
  assign tag_buffer = issue_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_count <= 8'd0;
    end else if (start_accepted) begin
      tag_count <= next_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_last) begin
      total_tag <= tag;
    end
  end

  // Result in flight and busy
  logic in_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 1'b0;
    end else if (issue_last) begin
      in_flight <= 1'b1;
    end else if (result_valid) begin
      in_flight <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= event_open | complete_q | pending | issue_valid | in_flight;
    end
  end

  // Event and error pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      event_accepted <= 1'b0;
      short_event    <= 1'b0;
      stray_beat     <= 1'b0;
      overrun        <= 1'b0;
    end else begin
      event_accepted <= start_accepted;
      short_event    <= short_event_seen;
      stray_beat     <= stray_beat_seen;
      overrun        <= overrun_seen;
    end
  end

endmodule

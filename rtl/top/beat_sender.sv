// Header buffer and beat bus toward one parse engine.
module beat_sender (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // HEADER LOAD
  input  logic         load_low,        // bytes 0 to 63 and the tag
  input  logic         load_high,       // bytes 64 to 95
  input  logic         load_state,
  input  logic         complete,        // bytes and state are in by the end of this cycle
  input  logic [511:0] beat_data,
  input  logic [7:0]   header_tag,
  input  logic [31:0]  header_state,
  input  logic [6:0]   header_len,
  output logic         free,
  output logic         free_next,
  output logic         held,            // a header waits or leaves

  // BEAT BUS
  input  logic         in_ready,
  output logic         in_valid,
  output logic         in_first,
  output logic         in_last,
  output logic [255:0] in_data,
  output logic [6:0]   in_len,
  output logic [7:0]   in_tag,
  output logic [31:0]  in_state
);

  logic         loaded;
  logic         ready_to_send;
  logic [1:0]   next_beat;
  logic [1:0]   last_beat;
  logic         started_before;   // first beat on the pins one cycle ago
  logic [511:0] low_bytes;
  logic [255:0] high_bytes;
  logic [7:0]   tag_held;
  logic [31:0]  state_held;
  logic [6:0]   len_held;
  logic         low_clk;
  logic         high_clk;
  logic         start;
  logic         sending;
  logic         last_now;

  // SEND CONTROL
  assign start    = ready_to_send && next_beat == 2'd0 && in_ready &&
                    !(in_valid && in_first) && !started_before;
  assign sending  = start || next_beat != 2'd0;
  assign last_now = sending && next_beat == last_beat;

  // A new header may be loaded while the third beat leaves, since that beat
  // reads only the high bytes.
  assign held      = loaded;
  assign free      = !loaded || next_beat == 2'd2;
  assign free_next = !load_low &&
                     (!loaded ||
                      (next_beat != 2'd0 &&
                       (next_beat == last_beat || (next_beat == 2'd1 && last_beat == 2'd2))));

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded         <= 1'b0;
      ready_to_send  <= 1'b0;
      next_beat      <= 2'd0;
      started_before <= 1'b0;
    end else begin
      if (load_low) begin
        loaded <= 1'b1;
      end else if (last_now) begin
        loaded <= 1'b0;
      end

      if (complete) begin
        ready_to_send <= 1'b1;
      end else if (last_now) begin
        ready_to_send <= 1'b0;
      end

      if (last_now) begin
        next_beat <= 2'd0;
      end else if (sending) begin
        next_beat <= next_beat + 2'd1;
      end

      started_before <= in_valid && in_first;
    end
  end

  // HEADER METADATA
  // The tag loads with the low bytes, in every cycle in which the buffer is
  // free (see below).
  always_ff @(posedge clk) begin
    if (free) begin
      tag_held <= header_tag;
    end
    if (load_state) begin
      state_held <= header_state;
    end
    if (complete) begin
      len_held  <= header_len;
      last_beat <= header_len == 7'd0 ? 2'd0 : 2'((header_len - 7'd1) >> 5);
    end
  end

  // HEADER BYTES
  // The low bytes load in every cycle in which the buffer is free, so that
  // their gate's enable comes from registers and not through the tag check:
  // a header is loaded only into a free buffer, and the buffer is no longer
  // free in the cycle after.
  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (free),
    .test_mode (test_mode),
    .gated_clk (low_clk)
  );

  clock_gate u_high_gate (
    .clk       (clk),
    .enable    (load_high),
    .test_mode (test_mode),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_bytes <= beat_data;
  end

  always_ff @(posedge high_clk) begin
    high_bytes <= beat_data[255:0];
  end

  // BEAT BUS REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= sending;
      in_first <= start;
      in_last  <= last_now;
    end
  end

  always_ff @(posedge clk) begin
    case (next_beat)
      2'd0:    in_data <= low_bytes[255:0];
      2'd1:    in_data <= low_bytes[511:256];
      default: in_data <= high_bytes;
    endcase
    if (start) begin
      in_len   <= len_held;
      in_tag   <= tag_held;
      in_state <= state_held;
    end
  end

endmodule

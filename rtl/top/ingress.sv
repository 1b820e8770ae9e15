// Packet input, header assembly and the beat buses to the first-pass engines.
module ingress (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // PACKET INPUT
  input  logic              pkt_in_tvalid,
  output logic              pkt_in_tready,
  input  logic [511:0]      pkt_in_tdata,
  input  logic [63:0]       pkt_in_tkeep,
  input  logic              pkt_in_tlast,

  // CONFIGURATION
  input  logic [1:0]        engine_enable,
  output logic [1:0]        sender_held,
  input  logic [12:0]       start_state,

  // RING
  input  logic [7:0]        tail_tag,
  input  logic [7:0]        contexts_in_use,
  output logic              allocate,

  // BEAT BUSES
  input  logic [1:0]        in_ready,
  output logic [1:0]        in_valid,
  output logic [1:0]        in_first,
  output logic [1:0]        in_last,
  output logic [1:0][255:0] in_data,
  output logic [1:0][6:0]   in_len,
  output logic [1:0][7:0]   in_tag,
  output logic [1:0][31:0]  in_state
);

  typedef enum logic [1:0] {
    BEAT_FIRST,
    BEAT_SECOND,
    BEAT_LATER
  } beat_kind_t;

  logic         accept;
  beat_kind_t   expected_kind;   // kind of the next beat on pkt_in
  logic         beat_valid;
  beat_kind_t   beat_kind;
  logic         beat_last;
  logic [511:0] beat_data;
  logic [63:0]  beat_keep;
  logic         beat_clk;
  logic [1:0]   enable_held;
  logic         target;          // engine that takes the packet in progress
  logic         prefer;          // round robin between the engines
  logic [1:0]   sender_free;
  logic [1:0]   sender_free_next;
  logic [1:0]   candidate;
  logic         choice;
  logic         ring_full;
  logic         beat_moves;
  logic         take_first;
  logic         take_second;
  logic [6:0]   header_len;
  logic         next_valid;
  logic         next_first;
  logic         room_next;

  // INPUT REGISTER
  assign accept = pkt_in_tvalid && pkt_in_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_kind <= BEAT_FIRST;
      beat_valid    <= 1'b0;
    end else begin
      if (accept) begin
        if (pkt_in_tlast) begin
          expected_kind <= BEAT_FIRST;
        end else if (expected_kind == BEAT_FIRST) begin
          expected_kind <= BEAT_SECOND;
        end else begin
          expected_kind <= BEAT_LATER;
        end
      end
      beat_valid <= accept || (beat_valid && !beat_moves);
    end
  end

  // The register loads in every cycle with pkt_in_tready high: ready is high
  // only when the register is empty or its beat moves on in that cycle, and
  // without tvalid the beat loaded is not valid. The gate's enable is then a
  // register, where tvalid arrives late from its port.
  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (pkt_in_tready),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= pkt_in_tdata;
    beat_keep <= pkt_in_tkeep;
    beat_last <= pkt_in_tlast;
    beat_kind <= expected_kind;
  end

  // ENGINE CHOICE
  // The enables are held one cycle so that pkt_in_tready, computed a cycle
  // ahead, never promises an engine that has just been disabled.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_held <= 2'b00;
    end else begin
      enable_held <= engine_enable;
    end
  end

  assign candidate  = sender_free & enable_held;
  assign choice     = candidate[prefer] ? prefer : !prefer;
  assign ring_full  = contexts_in_use[7];
  assign take_first = beat_valid && beat_kind == BEAT_FIRST && candidate != 2'b00 && !ring_full;
  assign take_second = beat_valid && beat_kind == BEAT_SECOND;
  assign beat_moves = take_first || (beat_valid && beat_kind != BEAT_FIRST);
  assign allocate   = take_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer <= 1'b0;
    end else if (take_first) begin
      prefer <= !choice;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      target <= choice;
    end
  end

  header_length u_length (
    .keep        (beat_keep),
    .second_beat (beat_kind == BEAT_SECOND),
    .len         (header_len)
  );

  // READY FOR THE NEXT CYCLE
  // Ready promises that the beat then held can move on, counting no context
  // that might be freed this cycle. A first beat held then takes a context
  // after it, so it counts as one in use.
  assign next_valid = accept || (beat_valid && !beat_moves);
  assign next_first = accept ? expected_kind == BEAT_FIRST : beat_kind == BEAT_FIRST;
  assign room_next  = {1'b0, contexts_in_use} + {8'd0, take_first} + {8'd0, next_valid && next_first} < 9'd128;

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_in_tready <= 1'b0;
    end else begin
      pkt_in_tready <= engine_enable != 2'b00 && room_next &&
                       (!next_valid || !next_first ||
                        (sender_free_next & engine_enable) != 2'b00);
    end
  end

  // BEAT BUSES
  for (genvar engine = 0; engine < 2; engine++) begin : g_sender
    logic load_low;
    logic load_high;

    assign load_low  = take_first && choice == engine;
    assign load_high = take_second && target == engine;

    beat_sender u_sender (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .load_low     (load_low),
      .load_high    (load_high),
      .load_state   (load_low),
      .complete     ((load_low && beat_last) || load_high),
      .beat_data    (beat_data),
      .header_tag   (tail_tag),
      .header_state ({19'd0, start_state}),
      .header_len   (header_len),
      .free         (sender_free[engine]),
      .free_next    (sender_free_next[engine]),
      .held         (sender_held[engine]),
      .in_ready     (in_ready[engine]),
      .in_valid     (in_valid[engine]),
      .in_first     (in_first[engine]),
      .in_last      (in_last[engine]),
      .in_data      (in_data[engine]),
      .in_len       (in_len[engine]),
      .in_tag       (in_tag[engine]),
      .in_state     (in_state[engine])
    );
  end

endmodule

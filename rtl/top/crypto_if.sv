// Crypto requests, crypto returns, tag check, state fetch and the resume beat buses.
module crypto_if (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // CRYPTO REQUEST
  output logic              crypto_req_valid,
  input  logic              crypto_req_ready,
  output logic [7:0]        crypto_req_tag,
  output logic [6:0]        crypto_req_offset,
  input  logic              request_push,
  input  logic [14:0]       request_data,
  output logic              request_room,

  // CRYPTO RETURN
  input  logic              crypto_rsp_tvalid,
  output logic              crypto_rsp_tready,
  input  logic [511:0]      crypto_rsp_tdata,
  input  logic [63:0]       crypto_rsp_tkeep,
  input  logic              crypto_rsp_tlast,
  input  logic [7:0]        crypto_rsp_tid,
  input  logic [8:0]        crypto_rsp_tuser,

  // CONFIGURATION AND EVENTS
  input  logic [1:0]        engine_enable,
  output logic [1:0]        sender_held,
  output logic              drop_event,
  output logic              decrypt_event,

  // RING
  output logic [7:0]        check_tag,
  input  logic              check_waiting,
  output logic              check_resume,
  output logic              check_fail,

  // STATE FETCH
  output logic              fetch_valid,
  output logic [6:0]        fetch_index,
  input  logic [23:0]       fetch_state,    // low bits of the saved state word

  // MASK BUFFER
  output logic              mask_reserve,
  output logic              mask_write,
  input  logic              mask_room,
  input  logic              mask_room_next,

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

  logic [2:0]   request_count;
  logic         accept;
  beat_kind_t   expected_kind;
  logic         beat_valid;
  beat_kind_t   beat_kind;
  logic         beat_last;
  logic [511:0] beat_data;
  logic [63:0]  beat_keep;
  logic [7:0]   beat_tid;
  logic [8:0]   beat_tuser;
  logic         beat_clk;
  logic [1:0]   enable_held;
  logic [1:0]   sender_free;
  logic [1:0]   sender_free_next;
  logic [1:0]   candidate;
  logic         prefer;
  logic         choice;
  logic         first_beat;
  logic         resume_case;
  logic         take_resume;
  logic         take_second;
  logic         beat_moves;
  logic         resume_active;   // the return in progress is being resumed
  logic         target;
  logic         fetch_pending;
  logic         pending_complete;
  logic [6:0]   pending_len;
  logic [7:0]   next_header;
  logic [6:0]   header_len;
  logic         next_valid;
  logic         next_first;

  // REQUEST QUEUE
  output_queue #(
    .WIDTH   (15),
    .ENTRIES (4)
  ) u_requests (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .push      (request_push),
    .push_data (request_data),
    .out_ready (crypto_req_ready),
    .out_valid (crypto_req_valid),
    .out_data  ({crypto_req_tag, crypto_req_offset}),
    .count     (request_count)
  );

  assign request_room = request_count != 3'd4;

  // RETURN INPUT REGISTER
  assign accept = crypto_rsp_tvalid && crypto_rsp_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_kind <= BEAT_FIRST;
      beat_valid    <= 1'b0;
    end else begin
      if (accept) begin
        if (crypto_rsp_tlast) begin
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

  // The register loads in every cycle with crypto_rsp_tready high: ready is
  // high only when the register is empty or its beat moves on in that cycle,
  // and without tvalid the beat loaded is not valid. The gate's enable is
  // then a register, where tvalid arrives late from its port. The gate
  // clocks the data and keep bits.
  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (crypto_rsp_tready),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= crypto_rsp_tdata;
    beat_keep <= crypto_rsp_tkeep;
  end

  // The tag, the sideband and the beat's kind load under the same condition on the free clock, since
  // the tag check starts from them: behind a copy of the gate they would launch it one gate delay
  // after the free registers that capture its outcome (the ring's release pointer, the store's
  // forwarding selects).
  always_ff @(posedge clk) begin
    if (crypto_rsp_tready) begin
      beat_last  <= crypto_rsp_tlast;
      beat_tid   <= crypto_rsp_tid;
      beat_tuser <= crypto_rsp_tuser;
      beat_kind  <= expected_kind;
    end
  end

  // TAG CHECK
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_held <= 2'b00;
    end else begin
      enable_held <= engine_enable;
    end
  end

  assign candidate   = sender_free & enable_held;
  assign choice      = candidate[prefer] ? prefer : !prefer;
  assign first_beat  = beat_valid && beat_kind == BEAT_FIRST;
  assign check_tag   = beat_tid;
  assign resume_case = check_waiting && !beat_tuser[0];
  assign take_resume = first_beat && resume_case && candidate != 2'b00 && mask_room;
  assign check_resume = take_resume;
  assign check_fail  = first_beat && check_waiting && beat_tuser[0];
  assign take_second = beat_valid && beat_kind == BEAT_SECOND && resume_active;
  assign beat_moves  = !first_beat || !resume_case || take_resume;

  assign fetch_valid  = take_resume;
  assign fetch_index  = beat_tid[6:0];
  assign mask_reserve = take_resume;
  assign mask_write   = fetch_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer           <= 1'b0;
      resume_active    <= 1'b0;
      fetch_pending    <= 1'b0;
      pending_complete <= 1'b0;
      drop_event       <= 1'b0;
      decrypt_event    <= 1'b0;
    end else begin
      if (take_resume) begin
        prefer <= !choice;
      end
      if (first_beat) begin
        resume_active <= take_resume && !beat_last;
      end
      fetch_pending    <= take_resume;
      pending_complete <= take_resume && beat_last;
      drop_event       <= first_beat && !check_waiting;
      decrypt_event    <= check_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (take_resume) begin
      target      <= choice;
      next_header <= beat_tuser[8:1];
      pending_len <= header_len;
    end
  end

  header_length u_length (
    .keep        (beat_keep),
    .second_beat (beat_kind == BEAT_SECOND),
    .len         (header_len)
  );

  // READY FOR THE NEXT CYCLE
  assign next_valid = accept || (beat_valid && !beat_moves);
  assign next_first = accept ? expected_kind == BEAT_FIRST : beat_kind == BEAT_FIRST;

  always_ff @(posedge clk) begin
    if (rst) begin
      crypto_rsp_tready <= 1'b0;
    end else begin
      crypto_rsp_tready <= engine_enable != 2'b00 &&
                           (!next_valid || !next_first ||
                            ((sender_free_next & engine_enable) != 2'b00 && mask_room_next));
    end
  end

  // BEAT BUSES
  for (genvar engine = 0; engine < 2; engine++) begin : g_sender
    logic load_low;
    logic load_high;
    logic load_state;
    logic complete_late;

    assign load_low      = take_resume && choice == engine;
    assign load_high     = take_second && target == engine;
    assign load_state    = fetch_pending && target == engine;
    assign complete_late = pending_complete && target == engine;

    beat_sender u_sender (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .load_low     (load_low),
      .load_high    (load_high),
      .load_state   (load_state),
      .complete     (load_high || complete_late),
      .beat_data    (beat_data),
      .header_tag   (beat_tid),
      .header_state ({next_header, fetch_state}),
      .header_len   (complete_late ? pending_len : header_len),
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

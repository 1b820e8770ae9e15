// Context allocation in arrival order, context states and the release pointer.
module ctx_ring #(
  parameter int OUTPUT_ENTRIES = 3
) (
  input  logic       clk,
  input  logic       rst,

  // ALLOCATION
  input  logic       allocate,
  output logic [7:0] tail_tag,
  output logic [7:0] contexts_in_use,

  // ACCEPTED CONTEXT WRITES
  input  logic       accept_valid,
  input  logic [6:0] accept_index,
  input  logic       accept_waiting,
  input  logic       writeback_load,
  input  logic [6:0] writeback_load_index,

  // TAG CHECK
  input  logic [7:0] check_tag,
  output logic       check_waiting,
  input  logic       check_resume,
  input  logic       check_fail,

  // RELEASE
  output logic       release_valid,
  output logic [6:0] release_index,
  output logic       release_failed,
  input  logic       release_grant,
  output logic [7:0] release_tag,
  output logic       release_room,
  input  logic       direct_take,

  // FREE
  input  logic       vector_taken
);

  // IDLE covers both a free context and one in its first pass: nothing acts
  // on the difference. FAILED is a done context with a decrypt error.
  typedef enum logic [2:0] {
    IDLE,
    WAITING,
    RESUMING,
    DONE,
    FAILED
  } context_state_t;

  context_state_t state [128];
  logic [7:0]     head_tag;
  // The release pointer's successor is kept in a register of its own, release_tag + 1 at all times,
  // so that the grant, which comes late through the tag check and the read arbiter, only selects.
  logic [7:0]     release_tag_next;
  logic [7:0]     release_ahead;
  logic           check_lap;
  context_state_t check_state;
  context_state_t release_state;
  logic           marked_resume;     // a tag check's mark, written a cycle later
  logic           marked_fail;
  logic [6:0]     marked_index;
  logic           marked_here;       // the mark's context is the one checked now
  logic           freed;             // the head's vector left a cycle ago
  logic [6:0]     freed_index;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_tag         <= '0;
      head_tag         <= '0;
      release_tag      <= '0;
      release_tag_next <= 8'd1;
    end else begin
      if (allocate) begin
        tail_tag <= tail_tag + 8'd1;
      end
      if (vector_taken) begin
        head_tag <= head_tag + 8'd1;
      end
      if (release_grant || direct_take) begin
        release_tag      <= release_tag_next;
        release_tag_next <= release_tag_next + 8'd1;
      end
    end
  end

  assign contexts_in_use = tail_tag - head_tag;

  // TAG CHECK MARKS
  // A tag check's outcome is written into the state a cycle later, so that
  // the 128 state registers do not wait for the check. Until then nothing
  // else writes that context, since it is waiting, and both reads below see
  // the mark.
  always_ff @(posedge clk) begin
    if (rst) begin
      marked_resume <= 1'b0;
      marked_fail   <= 1'b0;
    end else begin
      marked_resume <= check_resume;
      marked_fail   <= check_fail;
    end
  end

  always_ff @(posedge clk) begin
    marked_index <= check_tag[6:0];
  end

  // FREED CONTEXT
  // The head's context is set idle a cycle after its vector leaves, so that
  // the state registers do not wait for vec_out_ready. In that cycle neither
  // read below can name it: the release pointer is ahead of the head, and a
  // done context is not waiting.
  always_ff @(posedge clk) begin
    if (rst) begin
      freed <= 1'b0;
    end else begin
      freed <= vector_taken;
    end
  end

  always_ff @(posedge clk) begin
    freed_index <= head_tag[6:0];
  end

  // CONTEXT STATES
  // One register a context, each in a block of its own, so that its bits keep one name from the RTL
  // to the netlist: as one two-dimensional array, synthesis named bit 2 of 33 contexts by a flat
  // index (state[362] for state[120][2]), which the sign-off's RTL comparison could not pair.
  for (genvar index = 0; index < 128; index++) begin : g_context
    context_state_t value;

    always_ff @(posedge clk) begin
      if (rst) begin
        value <= IDLE;
      end else if (freed && freed_index == 7'(index)) begin
        value <= IDLE;
      end else if (accept_valid && accept_index == 7'(index)) begin
        value <= context_state_t'(accept_waiting ? WAITING : DONE);
      end else if (writeback_load && writeback_load_index == 7'(index)) begin
        value <= DONE;
      end else if (marked_resume && marked_index == 7'(index)) begin
        value <= RESUMING;
      end else if (marked_fail && marked_index == 7'(index)) begin
        value <= FAILED;
      end
    end

    assign state[index] = value;
  end

  // TAG CHECK
  // A context in use took the head's lap bit if its index is not below the
  // head's, else the next lap's, so the lap is not stored.
  // A context marked in the cycle before is no longer waiting.
  assign check_state   = state[check_tag[6:0]];
  assign check_lap     = check_tag[6:0] >= head_tag[6:0] ? head_tag[7] : !head_tag[7];
  assign marked_here   = (marked_resume || marked_fail) && marked_index == check_tag[6:0];
  assign check_waiting = check_state == WAITING && check_lap == check_tag[7] && !marked_here;

  // RELEASE
  assign release_ahead  = release_tag - head_tag;
  assign release_room   = release_ahead < 8'(OUTPUT_ENTRIES);
  assign release_index  = release_tag[6:0];
  // A context marked failed in the cycle before is released as failed.
  always_comb begin
    if (marked_fail && marked_index == release_tag[6:0]) begin
      release_state = FAILED;
    end else begin
      release_state = state[release_tag[6:0]];
    end
  end

  assign release_failed = release_state == FAILED;
  assign release_valid  = release_room && (release_state == DONE || release_state == FAILED);

endmodule

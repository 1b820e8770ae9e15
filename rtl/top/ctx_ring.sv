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
  logic [7:0]     release_ahead;
  logic           check_lap;
  context_state_t check_state;
  context_state_t release_state;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_tag    <= '0;
      head_tag    <= '0;
      release_tag <= '0;
    end else begin
      if (allocate) begin
        tail_tag <= tail_tag + 8'd1;
      end
      if (vector_taken) begin
        head_tag <= head_tag + 8'd1;
      end
      if (release_grant || direct_take) begin
        release_tag <= release_tag + 8'd1;
      end
    end
  end

  assign contexts_in_use = tail_tag - head_tag;

  // CONTEXT STATES
  always_ff @(posedge clk) begin
    for (int index = 0; index < 128; index++) begin
      if (rst) begin
        state[index] <= IDLE;
      end else if (vector_taken && head_tag[6:0] == 7'(index)) begin
        state[index] <= IDLE;
      end else if (accept_valid && accept_index == 7'(index)) begin
        state[index] <= context_state_t'(accept_waiting ? WAITING : DONE);
      end else if (writeback_load && writeback_load_index == 7'(index)) begin
        state[index] <= DONE;
      end else if (check_resume && check_tag[6:0] == 7'(index)) begin
        state[index] <= RESUMING;
      end else if (check_fail && check_tag[6:0] == 7'(index)) begin
        state[index] <= FAILED;
      end
    end
  end

  // TAG CHECK
  // A context in use took the head's lap bit if its index is not below the
  // head's, else the next lap's, so the lap is not stored.
  assign check_state   = state[check_tag[6:0]];
  assign check_lap     = check_tag[6:0] >= head_tag[6:0] ? head_tag[7] : !head_tag[7];
  assign check_waiting = check_state == WAITING && check_lap == check_tag[7];

  // RELEASE
  assign release_ahead  = release_tag - head_tag;
  assign release_room   = release_ahead < 8'(OUTPUT_ENTRIES);
  assign release_index  = release_tag[6:0];
  assign release_state  = state[release_tag[6:0]];
  assign release_failed = release_state == FAILED;
  assign release_valid  = release_room && (release_state == DONE || release_state == FAILED);

endmodule

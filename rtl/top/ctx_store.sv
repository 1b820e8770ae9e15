// Context store: save buffers, acceptance, write arbiter, forwarding and the nine macros.
module ctx_store #(
  parameter int SAVE_ENTRIES = 3
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // FIRST-PASS RESULTS
  input  logic [1:0]        out_valid,
  input  logic [1:0]        out_last,
  input  logic [1:0][255:0] out_data,
  input  logic [1:0][15:0]  out_cvalid,
  input  logic [1:0][7:0]   out_tag,
  input  logic [1:0][31:0]  out_state,
  output logic [1:0]        out_ready,

  // WRITE-BACK
  input  logic              writeback_valid,
  input  logic [6:0]        writeback_index,
  input  logic [575:0]      writeback_context,
  input  logic              writeback_load,     // a write-back enters its register
  input  logic [6:0]        writeback_load_index,

  // ACCEPTANCE AND CRYPTO REQUESTS
  output logic              accept_valid,
  output logic [6:0]        accept_index,
  output logic              accept_waiting,
  input  logic              request_room,
  output logic              request_push,
  output logic [14:0]       request_data,

  // READS
  input  logic              fetch_valid,
  input  logic [6:0]        fetch_index,
  input  logic              merge_valid,
  input  logic [6:0]        merge_index,
  input  logic              release_valid,
  input  logic [6:0]        release_index,
  output logic              release_grant,
  output logic [575:0]      read_context
);

  localparam int SOURCES = 2 * SAVE_ENTRIES + 1;

  logic [1:0]          candidate_valid;
  logic [1:0][6:0]     candidate_index;
  logic [1:0]          candidate_waiting;
  logic [1:0][14:0]    candidate_request;
  logic [1:0]          candidate_ready;
  logic [1:0]          accept_taken;
  logic                accept_prefer;
  logic                accept_pick;
  logic [1:0]          head_valid;
  logic [1:0][6:0]     head_index;
  logic [1:0][575:0]   head_context;
  logic [1:0]          head_taken;
  logic                write_prefer;
  logic                write_pick;
  logic                write_enable;
  logic [6:0]          write_index;
  logic [575:0]        write_context;
  logic                low_read;
  logic                high_read;
  logic [6:0]          low_index;
  logic [6:0]          high_index;
  logic [SOURCES-1:0]  source_valid;
  logic [6:0]          source_index [SOURCES];
  logic [575:0]        source_context [SOURCES-1];   // saves only
  logic [SOURCES-1:0]  high_hit;
  logic [SOURCES-1:0]  low_hit;
  logic [SOURCES-1:0]  fetch_hit;
  logic [SOURCES-1:0]  merge_hit;
  logic [SOURCES-1:0]  release_hit;
  logic [575:0]        writeback_copy;
  logic                writeback_clk;
  logic [575:0]        macro_context;

  // SAVE BUFFERS
  for (genvar engine = 0; engine < 2; engine++) begin : g_save
    logic [SAVE_ENTRIES-1:0] queued;
    logic [6:0]              queued_index [SAVE_ENTRIES];
    logic [575:0]            queued_context [SAVE_ENTRIES];

    save_buffer #(
      .ENTRIES (SAVE_ENTRIES)
    ) u_buffer (
      .clk            (clk),
      .rst            (rst),
      .test_mode      (test_mode),
      .out_valid      (out_valid[engine]),
      .out_last       (out_last[engine]),
      .out_data       (out_data[engine]),
      .out_cvalid     (out_cvalid[engine]),
      .out_tag        (out_tag[engine]),
      .out_state      (out_state[engine]),
      .out_ready      (out_ready[engine]),
      .accept_valid   (candidate_valid[engine]),
      .accept_index   (candidate_index[engine]),
      .accept_waiting (candidate_waiting[engine]),
      .accept_request (candidate_request[engine]),
      .accept_taken   (accept_taken[engine]),
      .head_valid     (head_valid[engine]),
      .head_index     (head_index[engine]),
      .head_context   (head_context[engine]),
      .head_taken     (head_taken[engine]),
      .queued         (queued),
      .queued_index   (queued_index),
      .queued_context (queued_context),
      .cancel         (writeback_load),
      .cancel_index   (writeback_load_index)
    );

    for (genvar entry = 0; entry < SAVE_ENTRIES; entry++) begin : g_source
      assign source_valid[engine * SAVE_ENTRIES + entry]   = queued[entry];
      assign source_index[engine * SAVE_ENTRIES + entry]   = queued_index[entry];
      assign source_context[engine * SAVE_ENTRIES + entry] = queued_context[entry];
    end

    assign candidate_ready[engine] = candidate_valid[engine] &&
                                     (!candidate_waiting[engine] || request_room);
  end

  // ACCEPTANCE
  // One save a cycle is accepted. The ring marks its context then, and a
  // waiting context gets its crypto request in the same cycle.
  assign accept_pick     = candidate_ready[accept_prefer] ? accept_prefer : !accept_prefer;
  assign accept_taken[0] = candidate_ready[0] && accept_pick == 1'b0;
  assign accept_taken[1] = candidate_ready[1] && accept_pick == 1'b1;
  assign accept_valid    = candidate_ready != 2'b00;
  assign accept_index    = candidate_index[accept_pick];
  assign accept_waiting  = candidate_waiting[accept_pick];
  assign request_push    = accept_valid && accept_waiting;
  assign request_data    = candidate_request[accept_pick];

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_prefer <= 1'b0;
    end else if (accept_valid) begin
      accept_prefer <= !accept_pick;
    end
  end

  // WRITE ARBITER
  // Write-backs go first, so the merge never waits for the write port.
  assign write_pick    = head_valid[write_prefer] ? write_prefer : !write_prefer;
  assign head_taken[0] = !writeback_valid && head_valid[0] && write_pick == 1'b0;
  assign head_taken[1] = !writeback_valid && head_valid[1] && write_pick == 1'b1;
  assign write_enable  = writeback_valid || head_valid != 2'b00;
  assign write_index   = writeback_valid ? writeback_index : head_index[write_pick];
  assign write_context = writeback_valid ? writeback_context : head_context[write_pick];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_prefer <= 1'b0;
    end else if (head_taken != 2'b00) begin
      write_prefer <= !write_pick;
    end
  end

  // READ ARBITER
  // The state fetch owns word 8 and the merge read words 0 to 7, and a
  // release needs all nine in one cycle.
  assign release_grant = release_valid && !fetch_valid && !merge_valid;
  assign high_read     = fetch_valid || release_grant;
  assign high_index    = fetch_valid ? fetch_index : release_index;
  assign low_read      = merge_valid || release_grant;
  assign low_index     = merge_valid ? merge_index : release_index;

  // MACROS
  for (genvar word = 0; word < 9; word++) begin : g_word
    logic       word_read;
    logic [6:0] word_index;

    assign word_read  = word == 8 ? high_read : low_read;
    assign word_index = word == 8 ? high_index : low_index;

    rf_128x64 u_rf (
      .clk          (clk),
      .read_enable  (word_read),
      .read_index   (word_index),
      .read_data    (macro_context[64*word +: 64]),
      .write_enable (write_enable),
      .write_index  (write_index),
      .write_data   (write_context[64*word +: 64])
    );
  end

  // FORWARDING
  // A context is marked when its write is accepted, so a read can find its
  // write still queued or on the macro pins. The read notes which queued
  // write holds its context, and that write replaces the macro data a cycle
  // later. A save stays put for that cycle even when it is written, but the
  // write-back register may reload, so the write-back is copied. It is copied
  // in every cycle that it is valid, hit or not: the gate's enable then comes
  // straight from a register, where the hit comes through the tag check.
  // A context has at most one queued write, since a write-back cancels the
  // save that it follows.
  assign source_valid[SOURCES-1]   = writeback_valid;
  assign source_index[SOURCES-1]   = writeback_index;

  // The hits are compared for each index that a read may take, and the read arbiter's choice selects
  // among them last, so that the state fetch's request (the tag check's outcome) and the release grant
  // behind it meet only the final gates of the selects' inputs. This equals comparing the chosen
  // index: high_hit = high_read && valid && index == high_index, and the same for low_hit.
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      fetch_hit[source]   = source_valid[source] && source_index[source] == fetch_index;
      merge_hit[source]   = source_valid[source] && source_index[source] == merge_index;
      release_hit[source] = release_valid && source_valid[source] && source_index[source] == release_index;
    end
  end

  assign high_hit = fetch_valid ? fetch_hit : (merge_valid ? '0 : release_hit);
  assign low_hit  = merge_valid ? merge_hit : (fetch_valid ? '0 : release_hit);

  clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (writeback_valid),
    .test_mode (test_mode),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_copy <= writeback_context;
  end

  // Each 64-bit word has its own copy of the select registers, which load the hits of its half (words
  // 0 to 7 the low read, word 8 the high read). With one copy over the 512 low bits, each select drove
  // its word multiplexers through four levels of repeaters: 167 ps to the register's output and 560 ps
  // to the last multiplexer in top_rebuild_3, on the path into the output register. The copies are kept
  // (keep), since synthesis merges registers of equal inputs.
  for (genvar word = 0; word < 9; word++) begin : g_forward
    logic [SOURCES-1:0] select;
    logic [63:0]        forward;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        select <= '0;
      end else begin
        select <= word == 8 ? high_hit : low_hit;
      end
    end

    always_comb begin
      forward = '0;
      for (int source = 0; source < SOURCES - 1; source++) begin
        forward |= select[source] ? source_context[source][64*word +: 64] : 64'd0;
      end
      forward |= select[SOURCES-1] ? writeback_copy[64*word +: 64] : 64'd0;
    end

    assign read_context[64*word +: 64] = select != '0 ? forward : macro_context[64*word +: 64];
  end

endmodule

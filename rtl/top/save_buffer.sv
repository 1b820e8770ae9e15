// Results of one first-pass engine waiting for their context write.
module save_buffer #(
  parameter int ENTRIES = 3
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  // RESULT BUS
  input  logic                out_valid,
  input  logic                out_last,
  input  logic [255:0]        out_data,
  input  logic [15:0]         out_cvalid,
  input  logic [7:0]          out_tag,
  input  logic [31:0]         out_state,
  output logic                out_ready,

  // ACCEPTANCE, IN ORDER
  output logic                accept_valid,
  output logic [6:0]          accept_index,
  output logic                accept_waiting,
  output logic [14:0]         accept_request,   // tag and payload offset
  input  logic                accept_taken,

  // OLDEST ACCEPTED RESULT
  output logic                head_valid,
  output logic [6:0]          head_index,
  output logic [575:0]        head_context,
  input  logic                head_taken,

  // QUEUED WRITES
  output logic [ENTRIES-1:0]  queued,
  output logic [6:0]          queued_index [ENTRIES],
  output logic [575:0]        queued_context [ENTRIES],
  input  logic                cancel,
  input  logic [6:0]          cancel_index
);

  localparam int POINTER = $clog2(ENTRIES);

  logic [311:0]          low_entry [ENTRIES];    // state, tag, mask and containers 0 to 15
  logic [ENTRIES-1:0]    complete;
  logic [ENTRIES-1:0]    accepted;
  logic [ENTRIES-1:0]    superseded;             // a write-back of the same context followed
  logic [POINTER-1:0]    write_pointer;
  logic [POINTER-1:0]    fill_pointer;           // entry whose second beat is due
  logic [POINTER-1:0]    accept_pointer;
  logic [POINTER-1:0]    read_pointer;
  logic [POINTER:0]      used;
  logic                  first_beat;
  logic                  second_beat;
  logic                  head_drop;
  logic                  head_pop;
  logic [3:0]            accept_cause;
  logic [6:0]            accept_offset;

  assign first_beat  = out_valid && !out_last;
  assign second_beat = out_valid && out_last;

  // A superseded save leaves without a write.
  assign head_drop = accepted[read_pointer] && superseded[read_pointer];
  assign head_pop  = head_taken || head_drop;

  // OCCUPANCY
  // An entry is taken at the end of a first beat. Two free entries cover
  // every result that the engine may still start under the ready given.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer  <= '0;
      accept_pointer <= '0;
      read_pointer   <= '0;
      used           <= '0;
      complete       <= '0;
      accepted       <= '0;
      superseded     <= '0;
      out_ready      <= 1'b0;
    end else begin
      if (first_beat) begin
        write_pointer <= write_pointer == POINTER'(ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (accept_taken) begin
        accept_pointer <= accept_pointer == POINTER'(ENTRIES - 1) ? '0 : accept_pointer + 1'b1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer == POINTER'(ENTRIES - 1) ? '0 : read_pointer + 1'b1;
      end
      used <= used + (POINTER+1)'(first_beat) - (POINTER+1)'(head_pop);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (second_beat && fill_pointer == POINTER'(entry)) begin
          complete[entry] <= 1'b1;
        end else if (head_pop && read_pointer == POINTER'(entry)) begin
          complete[entry] <= 1'b0;
        end

        if (accept_taken && accept_pointer == POINTER'(entry)) begin
          accepted[entry] <= 1'b1;
        end else if (head_pop && read_pointer == POINTER'(entry)) begin
          accepted[entry] <= 1'b0;
        end

        if (cancel && queued[entry] && queued_index[entry] == cancel_index) begin
          superseded[entry] <= 1'b1;
        end else if (head_pop && read_pointer == POINTER'(entry)) begin
          superseded[entry] <= 1'b0;
        end
      end
      out_ready <= used <= (POINTER+1)'(ENTRIES - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      fill_pointer <= write_pointer;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         low_clk;
    logic         high_clk;
    logic [311:0] low_bits;
    logic [271:0] high_bits;

    // Each half loads in every cycle in which it is free and next to be
    // written, so that the gates' enables come from registers here, not from
    // the engine's pins. The low half of the entry under the write pointer is
    // free until its first beat, unless every entry is in use; the high half
    // of the entry under the fill pointer is free until its second beat.
    clock_gate u_low_gate (
      .clk       (clk),
      .enable    (write_pointer == POINTER'(entry) && used != (POINTER+1)'(ENTRIES)),
      .test_mode (test_mode),
      .gated_clk (low_clk)
    );

    clock_gate u_high_gate (
      .clk       (clk),
      .enable    (fill_pointer == POINTER'(entry) && !complete[entry]),
      .test_mode (test_mode),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_bits <= {out_state, out_tag, out_cvalid, out_data};
    end

    always_ff @(posedge high_clk) begin
      high_bits <= {out_cvalid, out_data};
    end

    assign low_entry[entry] = low_bits;

    // Context layout: word 8 holds the mask over the state word
    assign queued[entry]         = accepted[entry] && !superseded[entry];
    assign queued_index[entry]   = low_bits[278:272];
    assign queued_context[entry] = {high_bits[271:256], low_bits[271:256], low_bits[311:280],
                                    high_bits[255:0], low_bits[255:0]};
  end

  // ACCEPTANCE
  // A save that ends waiting is accepted only with its crypto request, so it
  // stays here unmarked while the request queue is full.
  assign accept_cause   = low_entry[accept_pointer][307:304];
  assign accept_offset  = low_entry[accept_pointer][299:293];
  assign accept_valid   = complete[accept_pointer] && !accepted[accept_pointer];
  assign accept_index   = low_entry[accept_pointer][278:272];
  assign accept_waiting = accept_cause == 4'd1;
  assign accept_request = {low_entry[accept_pointer][279:272], accept_offset};

  // OLDEST ACCEPTED RESULT
  assign head_valid   = accepted[read_pointer] && !superseded[read_pointer];
  assign head_index   = queued_index[read_pointer];
  assign head_context = queued_context[read_pointer];

endmodule

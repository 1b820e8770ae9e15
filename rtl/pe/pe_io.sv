// Pin registers, header buffer ownership and the result beats.
module pe_io (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,
  input  logic            role,
  input  logic            enable,

  // BEAT BUS
  input  logic            in_valid,
  output logic            in_ready,
  input  logic            in_first,
  input  logic [255:0]    in_data,
  input  logic [6:0]      in_len,
  input  logic [7:0]      in_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     in_state,    // payload offset and spare flags are not needed to start
  /* verilator lint_on UNUSEDSIGNAL */

  // RESULT BUS
  output logic            out_valid,
  input  logic            out_ready,
  output logic            out_last,
  output logic [255:0]    out_data,
  output logic [15:0]     out_cvalid,
  output logic [7:0]      out_tag,
  output logic [31:0]     out_state,

  // BUFFERS
  output logic [255:0]    beat_data,
  output logic [8:0]      beat_write,
  output logic [2:0][6:0] buffer_length,
  output logic [2:0][1:0] buffer_beats,
  output logic [2:0][7:0] buffer_next_header,

  // NEXT PACKET
  output logic            next_valid,
  output logic [1:0]      next_buffer,
  output logic [7:0]      next_state,
  output logic [4:0]      next_lookahead,
  output logic            next_trailer,
  input  logic            start_take,

  // RESULT
  output logic            can_send,
  input  logic            result_valid,
  input  logic [1:0]      result_buffer,
  input  logic [31:0]     result_state,
  output logic            result_second,
  input  logic [255:0]    result_data,
  input  logic [15:0]     result_cvalid
);

  // PIN REGISTERS
  logic         in_valid_q;
  logic         in_first_q;
  logic [255:0] in_data_q;
  logic [6:0]   in_len_q;
  logic [7:0]   in_tag_q;
  logic [12:0]  in_state_q;        // start state and its lookahead offset
  logic         in_trailer_q;
  logic [7:0]   in_next_header_q;
  logic         out_ready_q;
  logic         enable_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
      out_ready_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      out_ready_q <= out_ready;
      enable_q <= enable;
    end
  end

  always_ff @(posedge clk) begin
    in_first_q <= in_first;
    in_data_q <= in_data;
    in_len_q <= in_len;
    in_tag_q <= in_tag;
    in_state_q <= in_state[12:0];
    in_trailer_q <= in_state[20];
    in_next_header_q <= in_state[31:24];
  end

  // BEAT PLACEMENT
  logic [2:0] allocated;           // a packet has been started to the buffer
  logic [2:0] assigned;            // a slot parses it
  logic [1:0] load_buffer;
  logic [1:0] load_beat;
  logic       first_beat;
  logic [1:0] target;
  logic [1:0] beat_buffer;
  logic [1:0] beat_index;

  assign first_beat = in_valid_q & in_first_q;

  always_comb begin
    if (!allocated[0]) begin
      target = 2'd0;
    end else if (!allocated[1]) begin
      target = 2'd1;
    end else begin
      target = 2'd2;
    end
  end

  assign beat_buffer = first_beat ? target : load_buffer;
  assign beat_index = first_beat ? 2'd0 : load_beat;
  assign beat_data = in_data_q;

  always_comb begin
    for (int buffer = 0; buffer < 3; buffer++) begin
      for (int beat = 0; beat < 3; beat++) begin
        beat_write[3 * buffer + beat] = in_valid_q && beat_buffer == buffer[1:0] && beat_index == beat[1:0];
      end
    end
  end

  logic [2:0][1:0] beats;

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      load_buffer <= beat_buffer;
      load_beat <= beat_index + 2'd1;
    end
    for (int buffer = 0; buffer < 3; buffer++) begin
      if (in_valid_q && beat_buffer == buffer[1:0]) begin
        beats[buffer] <= beat_index + 2'd1;
      end
    end
  end

  // PACKET FIELDS
  logic [6:0] length [3];
  logic [7:0] tag [3];
  logic [7:0] start_state [3];
  logic [4:0] start_lookahead [3];
  logic [2:0] start_trailer;
  logic [7:0] next_header [3];

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_fields
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (first_beat && target == 2'(buffer)),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    logic [6:0] held_length;
    logic [7:0] held_tag;
    logic [7:0] held_state;
    logic [4:0] held_lookahead;
    logic       held_trailer;
    logic [7:0] held_next_header;

    always_ff @(posedge gated_clk) begin
      held_length <= in_len_q;
      held_tag <= in_tag_q;
      held_state <= in_state_q[7:0];
      held_lookahead <= in_state_q[12:8];
      held_trailer <= in_trailer_q;
      held_next_header <= in_next_header_q;
    end

    assign length[buffer] = held_length;
    assign tag[buffer] = held_tag;
    assign start_state[buffer] = held_state;
    assign start_lookahead[buffer] = held_lookahead;
    assign start_trailer[buffer] = held_trailer;
    assign next_header[buffer] = held_next_header;

    assign buffer_length[buffer] = length[buffer];
    assign buffer_beats[buffer] = beats[buffer];
    assign buffer_next_header[buffer] = next_header[buffer];
  end

  // OLDEST WAITING PACKET
  logic       older01;             // buffer 0 was started before buffer 1
  logic       older02;
  logic       older12;
  logic [2:0] pending;
  logic [2:0] oldest;

  assign pending = allocated & ~assigned;
  assign oldest[0] = pending[0] & ~(pending[1] & ~older01) & ~(pending[2] & ~older02);
  assign oldest[1] = pending[1] & ~(pending[0] & older01) & ~(pending[2] & ~older12);
  assign oldest[2] = pending[2] & ~(pending[0] & older02) & ~(pending[1] & older12);

  // A packet whose first beat is in the pin register can start at once, ahead of its buffer write.
  always_comb begin
    next_valid = (|pending) | first_beat;
    next_buffer = target;
    next_state = in_state_q[7:0];
    next_lookahead = in_state_q[12:8];
    next_trailer = role & in_trailer_q;
    if (|pending) begin
      next_buffer = '0;
      next_state = '0;
      next_lookahead = '0;
      next_trailer = 1'b0;
      for (int buffer = 0; buffer < 3; buffer++) begin
        if (oldest[buffer]) begin
          next_buffer = next_buffer | buffer[1:0];
          next_state = next_state | start_state[buffer];
          next_lookahead = next_lookahead | start_lookahead[buffer];
          next_trailer = next_trailer | (role & start_trailer[buffer]);
        end
      end
    end
  end

  // OWNERSHIP
  logic [2:0] started;
  logic [2:0] taken;
  logic [2:0] freed;
  logic [2:0] allocated_next;

  always_comb begin
    for (int buffer = 0; buffer < 3; buffer++) begin
      started[buffer] = first_beat && target == buffer[1:0];
      taken[buffer] = start_take && next_buffer == buffer[1:0];
      freed[buffer] = result_valid && result_buffer == buffer[1:0];
    end
  end

  assign allocated_next = (allocated | started) & ~freed;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= '0;
      assigned <= '0;
      in_ready <= 1'b0;
    end else begin
      allocated <= allocated_next;
      assigned <= (assigned | taken) & ~freed;
      in_ready <= enable_q & ~&allocated_next;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      case (target)
        2'd0: begin
          older01 <= 1'b0;
          older02 <= 1'b0;
        end
        2'd1: begin
          older01 <= 1'b1;
          older12 <= 1'b0;
        end
        default: begin
          older02 <= 1'b1;
          older12 <= 1'b1;
        end
      endcase
    end
  end

  // RESULT BEATS
  assign can_send = out_ready_q & ~result_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_second <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      result_second <= result_valid;
      out_valid <= result_valid | result_second;
      out_last <= result_second;
    end
  end

  logic beat_clk;
  logic header_clk;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (result_valid | result_second),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (result_valid),
    .test_mode (test_mode),
    .gated_clk (header_clk)
  );

  always_ff @(posedge beat_clk) begin
    out_data <= result_data;
    out_cvalid <= result_cvalid;
  end

  always_ff @(posedge header_clk) begin
    out_tag <= tag[result_buffer];
    out_state <= result_state;
  end

endmodule

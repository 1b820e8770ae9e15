// Header buffers with the Stage A selection of the window and the lookahead field.
module pe_window (
  input  logic            clk,
  input  logic            test_mode,

  // BEAT WRITES
  input  logic [255:0]    beat_data,
  input  logic [8:0]      beat_write,        // bit 3 * buffer + beat

  // BUFFER CONTENTS
  input  logic [2:0][6:0] buffer_length,
  input  logic [2:0][1:0] buffer_beats,
  input  logic [2:0][7:0] buffer_next_header,

  // STAGE A SLOT
  input  logic [1:0]      stage_buffer,
  input  logic [6:0]      stage_offset,
  input  logic [4:0]      stage_lookahead,
  input  logic            stage_trailer,
  input  logic            extract_byte32,
  output logic [32:0]     window_in_header,

  // STAGE B
  output logic [263:0]    window,
  output logic [32:0]     window_valid,
  output logic [15:0]     lookahead,
  output logic            lookahead_valid,
  output logic            stall
);

  // BUFFERS
  logic [255:0] beat_store [9];
  logic [8:0]   beat_clk;

  for (genvar index = 0; index < 9; index++) begin : g_beat
    clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_write[index]),
      .test_mode (test_mode),
      .gated_clk (beat_clk[index])
    );

    logic [255:0] held;

    always_ff @(posedge beat_clk[index]) begin
      held <= beat_data;
    end

    assign beat_store[index] = held;
  end

  // SLOT BUFFER
  logic [767:0] header;
  logic [6:0]   header_length;
  logic [1:0]   header_beats;
  logic [7:0]   next_header;

  always_comb begin
    header = '0;
    header_length = '0;
    header_beats = '0;
    next_header = '0;
    for (int buffer = 0; buffer < 3; buffer++) begin
      if (stage_buffer == buffer[1:0]) begin
        header = header | {beat_store[3 * buffer + 2], beat_store[3 * buffer + 1], beat_store[3 * buffer]};
        header_length = header_length | buffer_length[buffer];
        header_beats = header_beats | buffer_beats[buffer];
        next_header = next_header | buffer_next_header[buffer];
      end
    end
  end

  // WINDOW SHIFT
  // Bytes past 95 keep whatever the stage passes through, because the header mask clears them.
  logic [7:0] shift64 [96];
  logic [7:0] shift32 [64];
  logic [7:0] shift16 [48];
  logic [7:0] shift8 [40];
  logic [7:0] shift4 [36];
  logic [7:0] shift2 [34];
  logic [7:0] shift1 [33];

  always_comb begin
    for (int index = 0; index < 96; index++) begin
      if (index < 32 && stage_offset[6]) begin
        shift64[index] = header[8 * (index + 64) +: 8];
      end else begin
        shift64[index] = header[8 * index +: 8];
      end
    end
    for (int index = 0; index < 64; index++) begin
      shift32[index] = stage_offset[5] ? shift64[index + 32] : shift64[index];
    end
    for (int index = 0; index < 48; index++) begin
      shift16[index] = stage_offset[4] ? shift32[index + 16] : shift32[index];
    end
    for (int index = 0; index < 40; index++) begin
      shift8[index] = stage_offset[3] ? shift16[index + 8] : shift16[index];
    end
    for (int index = 0; index < 36; index++) begin
      shift4[index] = stage_offset[2] ? shift8[index + 4] : shift8[index];
    end
    for (int index = 0; index < 34; index++) begin
      shift2[index] = stage_offset[1] ? shift4[index + 2] : shift4[index];
    end
    for (int index = 0; index < 33; index++) begin
      shift1[index] = stage_offset[0] ? shift2[index + 1] : shift2[index];
    end
  end

  // BYTE VALID
  logic signed [8:0] length_bytes;
  logic signed [8:0] offset_bytes;
  logic signed [8:0] header_room;
  logic [32:0]       in_header;
  logic [7:0]        masked [33];

  assign length_bytes = {2'b00, header_length};
  assign offset_bytes = {2'b00, stage_offset};
  assign header_room = length_bytes - offset_bytes;

  always_comb begin
    for (int index = 0; index < 33; index++) begin
      in_header[index] = header_room > 9'(index);
    end
  end

  assign window_in_header = in_header;

  always_comb begin
    for (int index = 0; index < 33; index++) begin
      masked[index] = in_header[index] ? shift1[index] : 8'h00;
    end
  end

  // LOOKAHEAD SHIFT
  logic [7:0] pick16 [17];
  logic [7:0] pick8 [9];
  logic [7:0] pick4 [5];
  logic [7:0] pick2 [3];
  logic [7:0] pick1 [2];

  always_comb begin
    for (int index = 0; index < 17; index++) begin
      pick16[index] = stage_lookahead[4] ? shift1[index + 16] : shift1[index];
    end
    for (int index = 0; index < 9; index++) begin
      pick8[index] = stage_lookahead[3] ? pick16[index + 8] : pick16[index];
    end
    for (int index = 0; index < 5; index++) begin
      pick4[index] = stage_lookahead[2] ? pick8[index + 4] : pick8[index];
    end
    for (int index = 0; index < 3; index++) begin
      pick2[index] = stage_lookahead[1] ? pick4[index + 2] : pick4[index];
    end
    for (int index = 0; index < 2; index++) begin
      pick1[index] = stage_lookahead[0] ? pick2[index + 1] : pick2[index];
    end
  end

  // The lookahead bytes are checked against the length on their own, to keep the mask off this path.
  logic [7:0] lookahead_position;
  logic       lookahead_high_valid;
  logic       lookahead_low_valid;

  assign lookahead_position = {1'b0, stage_offset} + {3'b000, stage_lookahead};
  assign lookahead_high_valid = lookahead_position < {1'b0, header_length};
  assign lookahead_low_valid = lookahead_position + 8'd1 < {1'b0, header_length};

  // STALL
  // Beats arrive on consecutive cycles, so by a slot's second transition its whole header is loaded.
  // Only byte 32, past the first beat, can be missing, and it counts only when the lookahead field or
  // a two-byte extract reaches it.
  logic [7:0] byte32_position;
  logic [7:0] loaded_bytes;
  logic       byte32_pending;
  logic       byte32_needed;

  assign byte32_position = {1'b0, stage_offset} + 8'd32;
  assign loaded_bytes = {1'b0, header_beats, 5'b00000};
  assign byte32_pending = (byte32_position < {1'b0, header_length}) && (byte32_position >= loaded_bytes);
  assign byte32_needed = (stage_lookahead == 5'd31 && !stage_trailer) || extract_byte32;

  // STAGE B REGISTERS
  logic [263:0] window_next;

  always_comb begin
    for (int index = 0; index < 33; index++) begin
      window_next[8 * index +: 8] = masked[index];
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
    window_valid <= in_header;
    if (stage_trailer) begin
      lookahead <= {8'h00, next_header};
      lookahead_valid <= 1'b1;
    end else begin
      lookahead[15:8] <= lookahead_high_valid ? pick1[0] : 8'h00;
      lookahead[7:0] <= lookahead_low_valid ? pick1[1] : 8'h00;
      lookahead_valid <= lookahead_low_valid;
    end
    stall <= byte32_pending & byte32_needed;
  end

endmodule

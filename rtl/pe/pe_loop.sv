// Two-slot transition loop: table address, offset arithmetic and pass end.
module pe_loop (
  input  logic         clk,
  input  logic         reset,
  input  logic         role,

  // TABLE ROWS, STAGE A
  input  logic [127:0] match_row,
  input  logic [63:0]  next_row,
  input  logic [15:0]  length_row,
  input  logic [32:0]  window_in_header,

  // WINDOW, STAGE B
  input  logic [263:0] window,
  input  logic [15:0]  lookahead,
  input  logic         lookahead_valid,
  input  logic         stall,

  // NEXT PACKET
  input  logic         start_hold,
  input  logic         next_valid,
  input  logic [1:0]   next_buffer,
  input  logic [7:0]   next_state,
  input  logic [4:0]   next_lookahead,
  input  logic         next_trailer,
  output logic         start_take,

  // RESULT
  input  logic         can_send,
  output logic         result_valid,
  output logic [1:0]   result_buffer,
  output logic [31:0]  result_state,

  // TABLE PINS
  input  logic         table_access,
  output logic [7:0]   loop_address,
  output logic         loop_read,
  output logic         loop_idle,

  // STAGE A SLOT
  output logic         phase,
  output logic [1:0]   stage_buffer,
  output logic [6:0]   stage_offset,
  output logic [4:0]   stage_lookahead,
  output logic         stage_trailer,

  // STAGE B SLOT
  output logic         extract_enable,
  output logic         extract_keep,
  output logic         extract_first
);

  // SLOTS
  // The two slots swap register sets every cycle, so Stage B reads its slot straight from flops
  // and the reading set holds the slot in Stage A.
  logic       slot_busy;           // slot holds a packet
  logic       slot_issued;         // its last table read was not displaced
  logic [7:0] slot_state;          // address of its last read
  logic [4:0] slot_lookahead;
  logic [6:0] slot_offset;
  logic [3:0] slot_count;
  logic       slot_first;
  logic       slot_trailer;
  logic [1:0] slot_buffer;

  logic       reading_busy;
  logic       reading_issued;
  logic [7:0] reading_state;
  logic [4:0] reading_lookahead;
  logic [6:0] reading_offset;
  logic [3:0] reading_count;
  logic       reading_first;
  logic       reading_trailer;
  logic [1:0] reading_buffer;

  assign stage_buffer = reading_buffer;
  assign stage_offset = reading_offset;
  assign stage_lookahead = reading_lookahead;
  assign stage_trailer = reading_trailer;

  // ROW REGISTERS
  // The truncation inputs are settled in Stage A to keep them off the compare path.
  logic [127:0] match_rules;
  logic [63:0]  next_rules;
  logic [15:0]  length_rule;
  logic         any_mask;
  logic         length_cut;

  logic       row_variable;
  logic [4:0] row_field;

  assign row_variable = (length_row[1:0] == 2'd1) || (length_row[1:0] == 2'd2);
  assign row_field = length_row[6:2];

  always_ff @(posedge clk) begin
    match_rules <= match_row;
    next_rules <= next_row;
    length_rule <= length_row;
    any_mask <= |{match_row[127:112], match_row[95:80], match_row[63:48], match_row[31:16]};
    length_cut <= row_variable & ~window_in_header[{1'b0, row_field}];
  end

  logic data_valid;
  logic truncated;

  assign data_valid = slot_busy & slot_issued;
  assign truncated = length_cut | (~lookahead_valid & any_mask);

  // MASKED COMPARES
  logic [3:0] hit;
  logic [3:0] select;
  logic       no_match;

  always_comb begin
    for (int rule = 0; rule < 4; rule++) begin
      hit[rule] = ((lookahead ^ match_rules[32 * rule +: 16]) & match_rules[32 * rule + 16 +: 16]) == 16'h0000;
    end
  end

  assign select[0] = hit[0];
  assign select[1] = hit[1] & ~hit[0];
  assign select[2] = hit[2] & ~hit[1] & ~hit[0];
  assign select[3] = hit[3] & ~hit[2] & ~hit[1] & ~hit[0];
  assign no_match = ~|hit;

  // CANDIDATE ADDRESSES
  // Every rule's address, including a retry or the start of the next packet, is ready before the
  // compares finish, so nothing follows the one-hot select on the way to the table pins.
  logic       last_transition;
  logic       hold;
  logic [7:0] hold_address;
  logic [7:0] end_address;
  logic [3:0] rule_ends;
  logic [7:0] candidate [4];
  logic [7:0] no_match_address;

  assign last_transition = slot_count == 4'd15;
  assign hold = ~slot_busy | ~slot_issued | stall;
  assign hold_address = slot_busy ? slot_state : next_state;
  assign end_address = can_send ? next_state : slot_state;
  assign no_match_address = hold ? hold_address : end_address;

  always_comb begin
    for (int rule = 0; rule < 4; rule++) begin
      rule_ends[rule] = next_rules[16 * rule + 13] | next_rules[16 * rule + 14] | last_transition;
      if (hold) begin
        candidate[rule] = hold_address;
      end else if (truncated || rule_ends[rule]) begin
        candidate[rule] = end_address;
      end else begin
        candidate[rule] = next_rules[16 * rule +: 8];
      end
    end
  end

  // Exactly one of the selects or no_match is set.
  assign loop_address = (({8{select[0]}} & candidate[0]) | ({8{select[1]}} & candidate[1]))
                      | (({8{select[2]}} & candidate[2]) | ({8{select[3]}} & candidate[3]))
                      | ({8{no_match}} & no_match_address);

  assign loop_read = slot_busy | next_valid;

  // HIT RULE FIELDS
  logic [7:0] hit_state;
  logic [4:0] hit_lookahead;
  logic       hit_ends;
  logic       hit_end;
  logic       hit_save;
  logic       hit_trailer;

  always_comb begin
    hit_state = '0;
    hit_lookahead = '0;
    hit_ends = 1'b0;
    hit_end = 1'b0;
    hit_save = 1'b0;
    hit_trailer = 1'b0;
    for (int rule = 0; rule < 4; rule++) begin
      hit_state = hit_state | ({8{select[rule]}} & next_rules[16 * rule +: 8]);
      hit_lookahead = hit_lookahead | ({5{select[rule]}} & next_rules[16 * rule + 8 +: 5]);
      hit_ends = hit_ends | (select[rule] & rule_ends[rule]);
      hit_end = hit_end | (select[rule] & next_rules[16 * rule + 13]);
      hit_save = hit_save | (select[rule] & next_rules[16 * rule + 14]);
      hit_trailer = hit_trailer | (select[rule] & next_rules[16 * rule + 15]);
    end
  end

  // NEXT OFFSET
  logic [1:0]  length_mode;
  logic [4:0]  length_field;
  logic [7:0]  field_byte;
  logic [7:0]  field_value;
  logic [10:0] field_scaled;
  logic [7:0]  offset_base;
  logic [11:0] offset_sum;
  logic [6:0]  next_offset;

  assign length_mode = length_rule[1:0];
  assign length_field = length_rule[6:2];
  assign field_byte = window[8 * length_field +: 8];

  always_comb begin
    if (length_mode == 2'd1) begin
      field_value = length_rule[7] ? {4'h0, field_byte[7:4]} : {4'h0, field_byte[3:0]};
    end else begin
      field_value = field_byte;
    end
  end

  assign field_scaled = length_rule[8] ? {field_value, 3'b000} : {1'b0, field_value, 2'b00};
  assign offset_base = {1'b0, slot_offset} + {1'b0, length_rule[15:9]};

  always_comb begin
    if (length_mode == 2'd1 || length_mode == 2'd2) begin
      offset_sum = {4'h0, offset_base} + {1'b0, field_scaled};
    end else begin
      offset_sum = {4'h0, offset_base};
    end
  end

  assign next_offset = (offset_sum > 12'd127) ? 7'd127 : offset_sum[6:0];

  // PASS END
  logic transition;
  logic ending;
  logic advance;

  assign transition = data_valid & ~stall;
  assign ending = truncated | no_match | hit_ends;
  assign advance = transition & ~ending;
  assign result_valid = transition & ending & can_send;
  assign start_take = (~slot_busy | result_valid) & next_valid & ~start_hold;
  assign loop_idle = ~slot_busy & ~reading_busy;
  assign result_buffer = slot_buffer;

  logic [3:0] cause;

  always_comb begin
    if (truncated) begin
      cause = 4'd2;
    end else if (no_match) begin
      cause = 4'd6;
    end else if (hit_save) begin
      cause = role ? 4'd4 : 4'd1;
    end else if (hit_end) begin
      cause = 4'd0;
    end else begin
      cause = 4'd3;
    end
  end

  logic trailer_flag;

  assign trailer_flag = ~truncated & ~role & hit_save & hit_trailer;
  assign result_state = {4'h0, cause, 3'b000, trailer_flag, next_offset, hit_lookahead, hit_state};

  // The extractors write only in the attempt that is not made again (no stall, and an ending
  // transition that can send). The keep term is late, so it gates the container writes last.
  assign extract_enable = data_valid;
  assign extract_keep = ~stall & (~ending | can_send);
  assign extract_first = slot_first;

  // SLOT UPDATE
  logic slot_busy_next;

  assign slot_busy_next = start_take | (slot_busy & ~result_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
      slot_busy <= 1'b0;
      slot_issued <= 1'b0;
      reading_busy <= 1'b0;
      reading_issued <= 1'b0;
    end else begin
      phase <= ~phase;
      slot_busy <= reading_busy;
      slot_issued <= reading_issued;
      reading_busy <= slot_busy_next;
      reading_issued <= slot_busy_next & ~table_access;
    end
  end

  always_ff @(posedge clk) begin
    slot_state <= reading_state;
    slot_lookahead <= reading_lookahead;
    slot_offset <= reading_offset;
    slot_count <= reading_count;
    slot_first <= reading_first;
    slot_trailer <= reading_trailer;
    slot_buffer <= reading_buffer;
    reading_state <= loop_address;
    if (start_take) begin
      reading_lookahead <= next_lookahead;
      reading_offset <= 7'd0;
      reading_count <= 4'd0;
      reading_first <= 1'b1;
      reading_trailer <= next_trailer;
      reading_buffer <= next_buffer;
    end else if (advance) begin
      reading_lookahead <= hit_lookahead;
      reading_offset <= next_offset;
      reading_count <= slot_count + 4'd1;
      reading_first <= 1'b0;
      reading_trailer <= 1'b0;
      reading_buffer <= slot_buffer;
    end else begin
      reading_lookahead <= slot_lookahead;
      reading_offset <= slot_offset;
      reading_count <= slot_count;
      reading_first <= slot_first;
      reading_trailer <= slot_trailer;
      reading_buffer <= slot_buffer;
    end
  end

endmodule

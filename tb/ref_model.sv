// Reference model of the parse function and of the context lifecycle.
package ref_model;

  // CAUSE CODES
  localparam bit [3:0] CAUSE_END       = 4'd0;
  localparam bit [3:0] CAUSE_SAVE      = 4'd1;
  localparam bit [3:0] CAUSE_TRUNCATED = 4'd2;
  localparam bit [3:0] CAUSE_LOOP      = 4'd3;
  localparam bit [3:0] CAUSE_NESTED    = 4'd4;
  localparam bit [3:0] CAUSE_DECRYPT   = 4'd5;
  localparam bit [3:0] CAUSE_NO_MATCH  = 4'd6;

  localparam int HEADER_BYTES    = 96;
  localparam int CONTEXTS        = 128;
  localparam int MAX_TRANSITIONS = 16;

  // Commands 0 to 5 are the only ones the bench fills, so the model holds for
  // any extractor count from 6 to 12. Commands 6 to 11 must stay zero.
  localparam int EXTRACTORS = 12;

  // TABLES
  class tables;
    bit [127:0] match_row [256];
    bit [63:0]  next_row [256];
    bit [255:0] extract_row [64];
    bit [7:0]   start_state;
    bit [4:0]   start_lookahead;

    function new();
      foreach (match_row[s]) match_row[s] = '0;
      foreach (next_row[s]) next_row[s] = '0;
      foreach (extract_row[c]) extract_row[c] = '0;
      start_state = '0;
      start_lookahead = '0;
    endfunction

    function tables copy();
      tables other = new();
      other.match_row = match_row;
      other.next_row = next_row;
      other.extract_row = extract_row;
      other.start_state = start_state;
      other.start_lookahead = start_lookahead;
      return other;
    endfunction
  endclass

  // HEADER VECTOR
  class vector;
    bit [15:0] container [32];
    bit [31:0] cvalid;
    bit [7:0]  status;

    function new();
      foreach (container[k]) container[k] = '0;
      cvalid = '0;
      status = '0;
    endfunction

    function bit [511:0] data();
      bit [511:0] flat = '0;
      for (int k = 0; k < 32; k++) flat[16*k +: 16] = container[k];
      return flat;
    endfunction

    function bit same(bit [511:0] seen_data, bit [31:0] seen_cvalid, bit [7:0] seen_status);
      return seen_data == data() && seen_cvalid == cvalid && seen_status == status;
    endfunction

    function string show();
      string text;
      text = $sformatf("status %02h cvalid %08h data", status, cvalid);
      for (int k = 31; k >= 0; k--) text = {text, $sformatf(" %04h", container[k])};
      return text;
    endfunction
  endclass

  // PASS RESULT
  class pass_result;
    vector     result;
    bit [3:0]  cause;
    bit [7:0]  next_state;
    bit [4:0]  next_lookahead;
    bit [6:0]  payload_offset;
    bit        trailer;
    int        transitions;

    function new();
      result = new();
      cause = CAUSE_END;
      next_state = '0;
      next_lookahead = '0;
      payload_offset = '0;
      trailer = 1'b0;
      transitions = 0;
    endfunction
  endclass

  // HEADER BYTES
  class header;
    bit [7:0] bytes [HEADER_BYTES];
    int       length;

    function new();
      foreach (bytes[i]) bytes[i] = '0;
      length = 0;
    endfunction

    function bit valid(int index);
      return index >= 0 && index < length && index < HEADER_BYTES;
    endfunction

    function bit [7:0] at(int index);
      return valid(index) ? bytes[index] : 8'h00;
    endfunction
  endclass

  // PARSE FUNCTION
  // A pass from one state at offset 0, following the transition steps and the
  // cause priority of the interface specification.
  function automatic pass_result parse(tables table_set, header hdr, bit [7:0] first_state,
                                       bit [4:0] first_lookahead, bit resume,
                                       bit use_trailer, bit [7:0] next_header);
    pass_result pass = new();
    bit [7:0]   state = first_state;
    bit [4:0]   lookahead = first_lookahead;
    int         offset = 0;

    for (int step = 1; step <= MAX_TRANSITIONS; step++) begin
      bit [255:0] extract = table_set.extract_row[state[7:2]];
      bit [15:0]  length_rule = extract[207:192];
      bit [127:0] match = table_set.match_row[state];
      bit [63:0]  next = table_set.next_row[state];
      bit         length_ok = 1'b1;
      int         length = 0;
      bit         from_trailer = use_trailer && step == 1;
      bit [15:0]  field;
      bit         field_ok;
      bit         any_mask = 1'b0;
      int         hit = -1;
      bit [15:0]  rule_result;

      pass.transitions = step;

      // Header length
      if (length_rule[1:0] == 2'd1 || length_rule[1:0] == 2'd2) begin
        int position = offset + length_rule[6:2];
        int value;
        if (!hdr.valid(position)) begin
          length_ok = 1'b0;
        end else begin
          if (length_rule[1:0] == 2'd2) value = hdr.at(position);
          else if (length_rule[7]) value = hdr.at(position) >> 4;
          else value = hdr.at(position) & 8'h0F;
          length = value * (length_rule[8] ? 8 : 4) + length_rule[15:9];
        end
      end else begin
        length = length_rule[15:9];
      end

      // Field extraction
      for (int i = 0; i < EXTRACTORS; i++) begin
        bit [15:0] command = extract[16*i +: 16];
        int source = offset + command[4:0];
        if (command[11]) begin
          if (command[10]) begin
            if (hdr.valid(source)) begin
              pass.result.container[command[9:5]] = {8'h00, hdr.at(source)};
              pass.result.cvalid[command[9:5]] = 1'b1;
            end
          end else if (hdr.valid(source) && hdr.valid(source + 1)) begin
            pass.result.container[command[9:5]] = {hdr.at(source), hdr.at(source + 1)};
            pass.result.cvalid[command[9:5]] = 1'b1;
          end
        end
      end

      // Rule compare
      if (from_trailer) begin
        field = {8'h00, next_header};
        field_ok = 1'b1;
      end else begin
        field = {hdr.at(offset + lookahead), hdr.at(offset + lookahead + 1)};
        field_ok = hdr.valid(offset + lookahead) && hdr.valid(offset + lookahead + 1);
      end
      for (int r = 0; r < 4; r++) begin
        bit [15:0] value = match[32*r +: 16];
        bit [15:0] mask = match[32*r + 16 +: 16];
        if (mask != 0) any_mask = 1'b1;
        if (hit < 0 && ((field ^ value) & mask) == 0) hit = r;
      end

      // Pass end
      if (!length_ok || (!field_ok && any_mask)) begin
        pass.cause = CAUSE_TRUNCATED;
        break;
      end
      if (hit < 0) begin
        pass.cause = CAUSE_NO_MATCH;
        break;
      end
      rule_result = next[16*hit +: 16];
      offset = offset + length > 127 ? 127 : offset + length;
      if (rule_result[14]) begin
        pass.cause = resume ? CAUSE_NESTED : CAUSE_SAVE;
        pass.next_state = rule_result[7:0];
        pass.next_lookahead = rule_result[12:8];
        pass.payload_offset = offset[6:0];
        pass.trailer = rule_result[15];
        break;
      end
      if (rule_result[13]) begin
        pass.cause = CAUSE_END;
        break;
      end
      if (step == MAX_TRANSITIONS) begin
        pass.cause = CAUSE_LOOP;
        break;
      end
      state = rule_result[7:0];
      lookahead = rule_result[12:8];
    end

    pass.result.status = {resume, 3'b000, pass.cause};
    return pass;
  endfunction

  // Inner containers replace saved ones where valid, and the masks are ORed.
  function automatic vector merge(vector saved, vector inner, bit [3:0] cause);
    vector merged = new();
    for (int k = 0; k < 32; k++) begin
      merged.container[k] = inner.cvalid[k] ? inner.container[k] : saved.container[k];
    end
    merged.cvalid = saved.cvalid | inner.cvalid;
    merged.status = {1'b1, 3'b000, cause};
    return merged;
  endfunction

  function automatic vector decrypt_failure(vector saved);
    vector failed = new();
    failed.container = saved.container;
    failed.cvalid = saved.cvalid;
    failed.status = {1'b1, 3'b000, CAUSE_DECRYPT};
    return failed;
  endfunction

  // CONTEXT LIFECYCLE
  typedef enum int {FREE, WAITING, DONE} context_state_t;
  typedef enum int {AFTER_REQUEST, WHILE_PARSING, NEAR_SAVE} return_timing_t;

  // One packet in flight. While a table commit is in progress a first pass
  // may have two admissible results, and both are kept.
  class flight;
    int             arrival;
    int             number;
    bit             lap;
    context_state_t state;
    pass_result     first [$];
    vector          expected [$];
    bit             returned;
    int             tag_seen;

    function new();
      arrival = 0;
      number = 0;
      lap = 1'b0;
      state = FREE;
      returned = 1'b0;
      tag_seen = -1;
    endfunction

    function bit [7:0] tag();
      return {lap, number[6:0]};
    endfunction
  endclass

  // Contexts are taken at the ring's tail in arrival order and freed at its
  // head when the vector is taken, so context n mod 128 holds arrival n. The
  // ring restarts at context 0 with lap 0 after pkt_rst_n.
  class context_ring;
    flight in_flight [$];
    int    arrivals;
    int    drop_count;
    int    decrypt_count;
    int    vector_count;

    function new();
      reset();
    endfunction

    function void reset();
      in_flight.delete();
      arrivals = 0;
      drop_count = 0;
      decrypt_count = 0;
      vector_count = 0;
    endfunction

    function int in_use();
      return in_flight.size();
    endfunction

    function bit lap_of(int arrival);
      return arrival[7];
    endfunction

    // First beat accepted on pkt_in
    function flight arrive(pass_result candidates [$]);
      flight packet = new();
      packet.arrival = arrivals;
      packet.number = arrivals % CONTEXTS;
      packet.lap = lap_of(arrivals);
      packet.first = candidates;
      if (candidates[0].cause == CAUSE_SAVE) begin
        packet.state = WAITING;
      end else begin
        packet.state = DONE;
        foreach (candidates[i]) packet.expected.push_back(candidates[i].result);
      end
      arrivals++;
      in_flight.push_back(packet);
      return packet;
    endfunction

    function flight find(bit [6:0] number);
      foreach (in_flight[i]) begin
        if (in_flight[i].number == number) return in_flight[i];
      end
      return null;
    endfunction

    // Request taken on crypto_req
    function flight request(bit [7:0] tag, output string problem);
      flight packet = find(tag[6:0]);
      problem = "";
      if (packet == null || packet.first[0].cause != CAUSE_SAVE) begin
        problem = "request for a context that did not save";
        return null;
      end
      if (packet.tag_seen >= 0) begin
        problem = "second request for one context";
        return null;
      end
      if (tag[7] != packet.lap) problem = "lap bit of the tag";
      packet.tag_seen = tag;
      return packet;
    endfunction

    // A whole crypto return consumed by crypto_rsp. Returns 1 when accepted.
    // A context counts as waiting from the cycle its save is written, which
    // the ports show only once its request is valid, so the caller says when
    // a return came earlier. One sent while the first pass surely still runs
    // is dropped. Near the save either outcome is allowed, and the model
    // accepts it, so that a later copy of the same return is the one dropped.
    function bit crypto_return(tables resume_tables, bit [7:0] tag, bit decrypt_error,
                               bit [7:0] next_header, header inner, return_timing_t timing);
      flight packet = find(tag[6:0]);
      pass_result second;
      if (packet == null || packet.state != WAITING || packet.lap != tag[7] || timing == WHILE_PARSING ||
          (timing == AFTER_REQUEST && packet.tag_seen < 0)) begin
        drop_count++;
        return 1'b0;
      end
      packet.returned = 1'b1;
      packet.state = DONE;
      if (decrypt_error) begin
        decrypt_count++;
        foreach (packet.first[i]) packet.expected.push_back(decrypt_failure(packet.first[i].result));
        return 1'b1;
      end

      // One merged vector for each admissible first pass
      foreach (packet.first[i]) begin
        pass_result first = packet.first[i];
        second = parse(resume_tables, inner, first.next_state, first.next_lookahead, 1'b1,
                       first.trailer, next_header);
        packet.expected.push_back(merge(first.result, second.result, second.cause));
      end
      return 1'b1;
    endfunction

    // Vector taken on vec_out. Returns the matching candidate index, or -1.
    function int release_head(bit [511:0] data, bit [31:0] cvalid, bit [7:0] status,
                              output flight packet);
      packet = null;
      if (in_flight.size() == 0) return -2;
      packet = in_flight.pop_front();
      vector_count++;
      if (packet.state != DONE) return -3;
      foreach (packet.expected[i]) begin
        if (packet.expected[i].same(data, cvalid, status)) return i;
      end
      return -1;
    endfunction
  endclass

endpackage

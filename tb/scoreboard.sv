// Scoreboard of vectors, crypto requests and returns against the reference model.
package scoreboard;

  import ref_model::*;
  import packet_factory::*;

  int errors = 0;
  int error_limit = 12;

  function automatic void fail(string text);
    errors++;
    $display("MISMATCH %0t: %s", $time, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL after %0d mismatches", errors);
      $finish;
    end
  endfunction

  class board;
    context_ring ring;
    tables       first_tables [$];   // more than one while a commit is in flight
    tables       resume_tables;
    packet       by_arrival [int];
    int          matched_candidate [2];

    function new(tables graph);
      ring = new();
      first_tables.push_back(graph);
      resume_tables = graph;
      matched_candidate = '{0, 0};
    endfunction

    function void reset();
      ring.reset();
      by_arrival.delete();
    endfunction

    // FIRST BEAT ACCEPTED
    function void arrive(packet item);
      header      hdr = item.first_bytes();
      pass_result candidates [$];
      flight      entry;
      foreach (first_tables[i]) begin
        candidates.push_back(parse(first_tables[i], hdr, first_tables[i].start_state,
                                   first_tables[i].start_lookahead, 1'b0, 1'b0, 8'h00));
      end
      // Candidates of a commit must agree on whether the packet saves
      foreach (candidates[i]) begin
        if ((candidates[i].cause == CAUSE_SAVE) != (candidates[0].cause == CAUSE_SAVE))
          fail("bench: a table update changes whether a packet saves");
      end
      entry = ring.arrive(candidates);
      by_arrival[entry.arrival] = item;
    endfunction

    // REQUEST TAKEN ON CRYPTO_REQ
    function packet request(bit [7:0] tag, bit [6:0] offset);
      string problem;
      flight entry = ring.request(tag, problem);
      if (entry == null) begin
        fail($sformatf("crypto request tag %02h offset %0d: %s", tag, offset, problem));
        return null;
      end
      if (problem != "") fail($sformatf("crypto request tag %02h: %s", tag, problem));
      if (offset != entry.first[0].payload_offset)
        fail($sformatf("crypto request tag %02h: offset %0d, expected %0d", tag, offset,
                       entry.first[0].payload_offset));
      return by_arrival[entry.arrival];
    endfunction

    // RETURN CONSUMED ON CRYPTO_RSP
    function bit crypto_return(bit [7:0] tag, bit decrypt_error, bit [7:0] next_header,
                               header inner, return_timing_t timing);
      return ring.crypto_return(resume_tables, tag, decrypt_error, next_header, inner, timing);
    endfunction

    // The model took a return for this tag before its request was taken
    function bit returned(bit [7:0] tag);
      flight entry = ring.find(tag[6:0]);
      return entry == null || entry.returned;
    endfunction

    // VECTOR TAKEN ON VEC_OUT
    function void vector_taken(bit [511:0] data, bit [31:0] cvalid, bit [7:0] status);
      flight entry;
      int    verdict = ring.release_head(data, cvalid, status, entry);
      if (verdict == -2) begin
        fail($sformatf("vector with no packet in flight: status %02h cvalid %08h", status, cvalid));
        return;
      end
      if (verdict == -3) begin
        fail($sformatf("vector of arrival %0d (context %0d) released before its crypto return",
                       entry.arrival, entry.number));
        return;
      end
      if (verdict < 0) begin
        vector seen = new();
        for (int k = 0; k < 32; k++) seen.container[k] = data[16*k +: 16];
        seen.cvalid = cvalid;
        seen.status = status;
        fail($sformatf("vector of arrival %0d (%s, context %0d)\n  seen     %s\n  expected %s",
                       entry.arrival, by_arrival[entry.arrival].kind, entry.number, seen.show(),
                       entry.expected[0].show()));
        if (entry.expected.size() > 1)
          $display("  or       %s", entry.expected[1].show());
      end else if (entry.expected.size() > 1 &&
                   !entry.expected[0].same(entry.expected[1].data(), entry.expected[1].cvalid,
                                           entry.expected[1].status)) begin
        matched_candidate[verdict]++;
      end
      by_arrival.delete(entry.arrival);
    endfunction

    function int in_use();
      return ring.in_use();
    endfunction
  endclass

  board sb;

endpackage

// Crypto and decap engine model: takes requests and returns inner bytes.
module crypto_engine (
  input  logic         clk,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [7:0]   req_tag,
  input  logic [6:0]   req_offset,
  output logic         rsp_tvalid,
  input  logic         rsp_tready,
  output logic [511:0] rsp_tdata,
  output logic [63:0]  rsp_tkeep,
  output logic         rsp_tlast,
  output logic [7:0]   rsp_tid,
  output logic [8:0]   rsp_tuser
);

  import ref_model::*;
  import packet_factory::*;
  import scoreboard::*;

  typedef struct {
    bit [7:0] tag;
    bit [7:0] bytes [$];
    bit       decrypt_error;
    bit [7:0] next_header;
    longint   due;
    int       outcome;
  } job_t;

  // Outcomes the bench intends for a return
  localparam int ACCEPT = 0;
  localparam int DROP = 1;
  localparam int DROP_WHILE_PARSING = 2;
  localparam int EITHER = 3;

  // SETTINGS
  bit     halt = 1'b0;
  int     ready_percent = 100;     // crypto_req_ready
  int     latency = 20;
  int     latency_spread = 0;      // returns leave out of order when non-zero
  int     beat_gap_percent = 0;
  int     error_every = 0;         // every Nth return carries a decrypt error
  prng    random = new(64'd2);

  // STATE
  job_t   jobs [$];
  job_t   current;
  bit     sending = 1'b0;
  int     beat = 0;
  longint cycle = 0;
  longint requests = 0;
  longint returns = 0;
  longint last_beat_cycle = 0;
  bit [7:0] last_request_tag = '0;
  bit     answered_early [256];
  bit     held = 1'b0;
  bit [7:0] held_tag;
  bit [6:0] held_offset;

  initial begin
    foreach (answered_early[t]) answered_early[t] = 1'b0;
    req_ready = 1'b0;
    rsp_tvalid = 1'b0;
    rsp_tdata = '0;
    rsp_tkeep = '0;
    rsp_tlast = 1'b0;
    rsp_tid = '0;
    rsp_tuser = '0;
  end

  function automatic int beats(job_t job);
    int count = (job.bytes.size() + 63) / 64;
    return count == 0 ? 1 : count;
  endfunction

  task automatic present();
    bit [511:0] data = '0;
    bit [63:0]  keep = '0;
    for (int i = 0; i < 64; i++) begin
      int index = 64 * beat + i;
      if (index < current.bytes.size()) begin
        data[8*i +: 8] = current.bytes[index];
        keep[i] = 1'b1;
      end else begin
        data[8*i +: 8] = 8'h5A;
      end
    end
    rsp_tvalid <= 1'b1;
    rsp_tdata <= data;
    rsp_tkeep <= keep;
    rsp_tlast <= beat == beats(current) - 1;
    rsp_tid <= current.tag;
    // tuser counts on the first beat only, so later beats carry noise
    rsp_tuser <= beat == 0 ? {current.next_header, current.decrypt_error} : 9'(random.next());
  endtask

  function automatic job_t job_for(bit [7:0] tag, packet item);
    job_t job;
    job.tag = tag;
    job.bytes = item.inner;
    job.decrypt_error = item.decrypt_error;
    job.next_header = item.next_header;
    job.due = cycle + latency + (latency_spread > 0 ? random.below(latency_spread) : 0);
    job.outcome = ACCEPT;
    return job;
  endfunction

  // Earliest due job first
  function automatic int next_job();
    int best = -1;
    foreach (jobs[i]) begin
      if (jobs[i].due <= cycle && (best < 0 || jobs[i].due < jobs[best].due)) best = i;
    end
    return best;
  endfunction

  always @(posedge clk) begin : engine
    packet item;
    job_t  job;
    int    pick;
    cycle <= cycle + 1;
    if (halt) begin
      jobs.delete();
      foreach (answered_early[t]) answered_early[t] = 1'b0;
      sending = 1'b0;
      beat = 0;
      held = 1'b0;
      req_ready <= 1'b0;
      rsp_tvalid <= 1'b0;
      rsp_tlast <= 1'b0;
    end else begin
      // Requests
      if (held && (!req_valid || req_tag != held_tag || req_offset != held_offset))
        fail($sformatf("crypto request %02h changed before it was taken", held_tag));
      held = req_valid && !req_ready;
      held_tag = req_tag;
      held_offset = req_offset;
      if (req_valid && req_ready && answered_early[req_tag]) begin
        answered_early[req_tag] = 1'b0;
        requests++;
        last_request_tag = req_tag;
      end else if (req_valid && req_ready) begin
        item = sb.request(req_tag, req_offset);
        requests++;
        last_request_tag = req_tag;
        if (item != null) begin
          job = job_for(req_tag, item);
          if (sb.returned(req_tag)) job.outcome = DROP;
          if (error_every > 0 && (requests % error_every) == 0) begin
            job.decrypt_error = 1'b1;
            item.decrypt_error = 1'b1;
          end
          jobs.push_back(job);
        end
      end
      req_ready <= random.below(100) < ready_percent;

      // Returns
      if (sending && rsp_tvalid && rsp_tready) begin
        last_beat_cycle = cycle;
        beat++;
        if (beat == beats(current)) begin
          finish_return();
          sending = 1'b0;
          beat = 0;
        end
      end
      if (!sending) begin
        pick = next_job();
        if (pick >= 0) begin
          current = jobs[pick];
          jobs.delete(pick);
          sending = 1'b1;
          beat = 0;
        end
      end
      if (sending && !(beat_gap_percent > 0 && random.chance(beat_gap_percent))) present();
      else rsp_tvalid <= 1'b0;
    end
  end

  function automatic void finish_return();
    header          inner = new();
    bit             taken;
    return_timing_t timing = AFTER_REQUEST;
    inner.length = current.bytes.size() < HEADER_BYTES ? current.bytes.size() : HEADER_BYTES;
    for (int i = 0; i < inner.length; i++) inner.bytes[i] = current.bytes[i];
    if (current.outcome == DROP_WHILE_PARSING) timing = WHILE_PARSING;
    if (current.outcome == EITHER) timing = NEAR_SAVE;
    taken = sb.crypto_return(current.tag, current.decrypt_error, current.next_header, inner, timing);
    returns++;
    if ((current.outcome == DROP || current.outcome == DROP_WHILE_PARSING) && taken)
      fail($sformatf("bench: return tag %02h meant to be dropped names a waiting context", current.tag));
    if (current.outcome == ACCEPT && !taken)
      fail($sformatf("crypto return tag %02h names no waiting context", current.tag));
  endfunction

  // INJECTED RETURNS
  function automatic void inject(bit [7:0] tag, bit [7:0] bytes [$], bit decrypt_error,
                                 bit [7:0] next_header, int outcome);
    job_t job;
    job.tag = tag;
    job.bytes = bytes;
    job.decrypt_error = decrypt_error;
    job.next_header = next_header;
    job.due = cycle;
    job.outcome = outcome;
    jobs.push_front(job);
  endfunction

  // Answer the request on the port before it is taken
  function automatic void answer_early();
    packet item = sb.request(req_tag, req_offset);
    if (item == null) return;
    answered_early[req_tag] = 1'b1;
    inject(req_tag, item.inner, item.decrypt_error, item.next_header, ACCEPT);
  endfunction

  // Answer a request that is still queued behind the port
  function automatic void answer_ahead(bit [7:0] tag, packet item);
    answered_early[tag] = 1'b1;
    inject(tag, item.inner, item.decrypt_error, item.next_header, EITHER);
  endfunction

  function automatic bit idle();
    return jobs.size() == 0 && !sending;
  endfunction

endmodule

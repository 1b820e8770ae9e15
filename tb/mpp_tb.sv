// Self-checking top-level testbench of the packet header parser.
`timescale 1ns / 1ps

module mpp_tb;

  import ref_model::*;
  import parse_graph::*;
  import packet_factory::*;
  import scoreboard::*;

  // CLOCKS AND RESETS
  logic pkt_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic pkt_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;
  real  period_ns = 1.0416;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) pkt_clk = ~pkt_clk;
  end

  // The fabric clock starts off the packet clock's edges
  initial begin
    #0.37;
    forever #1.0 ahb_clk = ~ahb_clk;
  end

  // DESIGN PORTS
  logic         pkt_in_tvalid;
  logic         pkt_in_tready;
  logic [511:0] pkt_in_tdata;
  logic [63:0]  pkt_in_tkeep;
  logic         pkt_in_tlast;
  logic         vec_out_valid;
  logic         vec_out_ready;
  logic [511:0] vec_out_data;
  logic [31:0]  vec_out_cvalid;
  logic [7:0]   vec_out_status;
  logic         crypto_req_valid;
  logic         crypto_req_ready;
  logic [7:0]   crypto_req_tag;
  logic [6:0]   crypto_req_offset;
  logic         crypto_rsp_tvalid;
  logic         crypto_rsp_tready;
  logic [511:0] crypto_rsp_tdata;
  logic [63:0]  crypto_rsp_tkeep;
  logic         crypto_rsp_tlast;
  logic [7:0]   crypto_rsp_tid;
  logic [8:0]   crypto_rsp_tuser;
  logic         ahb_hsel;
  logic [19:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  mpp_top dut (
    .pkt_clk            (pkt_clk),
    .ahb_clk            (ahb_clk),
    .pkt_rst_n          (pkt_rst_n),
    .ahb_rst_n          (ahb_rst_n),
    .pkt_in_tvalid      (pkt_in_tvalid),
    .pkt_in_tready      (pkt_in_tready),
    .pkt_in_tdata       (pkt_in_tdata),
    .pkt_in_tkeep       (pkt_in_tkeep),
    .pkt_in_tlast       (pkt_in_tlast),
    .vec_out_valid      (vec_out_valid),
    .vec_out_ready      (vec_out_ready),
    .vec_out_data       (vec_out_data),
    .vec_out_cvalid     (vec_out_cvalid),
    .vec_out_status     (vec_out_status),
    .crypto_req_valid   (crypto_req_valid),
    .crypto_req_ready   (crypto_req_ready),
    .crypto_req_tag     (crypto_req_tag),
    .crypto_req_offset  (crypto_req_offset),
    .crypto_rsp_tvalid  (crypto_rsp_tvalid),
    .crypto_rsp_tready  (crypto_rsp_tready),
    .crypto_rsp_tdata   (crypto_rsp_tdata),
    .crypto_rsp_tkeep   (crypto_rsp_tkeep),
    .crypto_rsp_tlast   (crypto_rsp_tlast),
    .crypto_rsp_tid     (crypto_rsp_tid),
    .crypto_rsp_tuser   (crypto_rsp_tuser),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // BENCH COMPONENTS
  ahb_manager u_ahb (
    .clk       (ahb_clk),
    .rst_n     (ahb_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  packet_source u_source (
    .clk    (pkt_clk),
    .tvalid (pkt_in_tvalid),
    .tready (pkt_in_tready),
    .tdata  (pkt_in_tdata),
    .tkeep  (pkt_in_tkeep),
    .tlast  (pkt_in_tlast)
  );

  crypto_engine u_crypto (
    .clk        (pkt_clk),
    .req_valid  (crypto_req_valid),
    .req_ready  (crypto_req_ready),
    .req_tag    (crypto_req_tag),
    .req_offset (crypto_req_offset),
    .rsp_tvalid (crypto_rsp_tvalid),
    .rsp_tready (crypto_rsp_tready),
    .rsp_tdata  (crypto_rsp_tdata),
    .rsp_tkeep  (crypto_rsp_tkeep),
    .rsp_tlast  (crypto_rsp_tlast),
    .rsp_tid    (crypto_rsp_tid),
    .rsp_tuser  (crypto_rsp_tuser)
  );

  vector_sink u_sink (
    .clk    (pkt_clk),
    .valid  (vec_out_valid),
    .ready  (vec_out_ready),
    .data   (vec_out_data),
    .cvalid (vec_out_cvalid),
    .status (vec_out_status)
  );

  // REGISTER MAP
  localparam bit [19:0] CTRL          = 20'h00000;
  localparam bit [19:0] START         = 20'h00004;
  localparam bit [19:0] STATUS        = 20'h00008;
  localparam bit [19:0] DROP_COUNT    = 20'h0000C;
  localparam bit [19:0] DECRYPT_COUNT = 20'h00010;
  localparam bit [19:0] VECTOR_COUNT  = 20'h00014;

  localparam int WORD_MATCH   = 0;
  localparam int WORD_NEXT    = 4;
  localparam int WORD_EXTRACT = 8;
  localparam int WORD_COMMIT  = 16;
  localparam int WORD_LOAD    = 17;

  // Cycles from taking the last beat of a two-beat crypto return to the
  // resume engine's first transition: three to the engine's pins in the top
  // pipeline, then the pin register, the header buffer and Stage A. A one-beat
  // return takes one more.
  localparam int RETURN_TO_FIRST_TRANSITION = 6;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  function automatic bit [19:0] engine_word(int engine, int word);
    return 20'h80000 + 20'(engine) * 20'h10000 + 20'(word) * 20'd4;
  endfunction

  // RUN SETTINGS
  string    test_name = "workload";
  int       seed = 1;
  tables    graph;
  factory   make;
  longint   pkt_cycle = 0;
  bit       checks_on = 1'b0;
  bit [31:0] staged [4][18];
  bit       staged_known [4][18];

  always @(posedge pkt_clk) pkt_cycle <= pkt_cycle + 1;

  // WATCHDOG
  initial begin
    real limit_us = 100.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("MISMATCH watchdog: run still going after %0.1f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // PACKET-DOMAIN RESET WINDOW
  // From three cycles after pkt_rst_n falls until two cycles after it rises,
  // the synchronized reset holds every packet port idle. The release is
  // checked only after a reset long enough to have been seen.
  int  cycles_low = 0;
  int  cycles_high = 100;
  bit  reset_long = 1'b0;

  always @(posedge pkt_clk) begin
    if (!pkt_rst_n) begin
      cycles_low <= cycles_low + 1;
      cycles_high <= 0;
      if (cycles_low >= 3) reset_long <= 1'b1;
    end else begin
      cycles_low <= 0;
      if (cycles_high < 100) cycles_high <= cycles_high + 1;
    end
    if (checks_on && ((!pkt_rst_n && cycles_low >= 3) || (pkt_rst_n && reset_long && cycles_high < 2))) begin
      if (pkt_in_tready) fail("pkt_in_tready high during pkt_rst_n");
      if (crypto_rsp_tready) fail("crypto_rsp_tready high during pkt_rst_n");
      if (vec_out_valid) fail("vec_out_valid high during pkt_rst_n");
      if (crypto_req_valid) fail("crypto_req_valid high during pkt_rst_n");
    end
    if (pkt_rst_n && cycles_high >= 2) reset_long <= 1'b0;
    if (checks_on && scan_out != '0) fail($sformatf("scan_out %05h in functional operation", scan_out));
  end

  // COMMON TASKS
  task automatic pkt_cycles(int count);
    repeat (count) @(posedge pkt_clk);
  endtask

  task automatic ahb_cycles(int count);
    repeat (count) @(posedge ahb_clk);
  endtask

  task automatic halt_packet_side(bit value);
    u_source.halt = value;
    u_crypto.halt = value;
    u_sink.halt = value;
  endtask

  // Write one staging word unless it already holds the value
  task automatic stage(int engine, int word, bit [31:0] value);
    if (staged_known[engine][word] && staged[engine][word] == value) return;
    u_ahb.write(engine_word(engine, word), value);
    staged[engine][word] = value;
    staged_known[engine][word] = 1'b1;
  endtask

  task automatic forget_staging(int engine);
    for (int word = 0; word < 18; word++) staged_known[engine][word] = 1'b0;
  endtask

  task automatic stage_state(int engine, tables source, bit [7:0] state);
    for (int j = 0; j < 4; j++) stage(engine, WORD_MATCH + j, source.match_row[state][32*j +: 32]);
    for (int j = 0; j < 2; j++) stage(engine, WORD_NEXT + j, source.next_row[state][32*j +: 32]);
    for (int j = 0; j < 8; j++) stage(engine, WORD_EXTRACT + j, source.extract_row[state[7:2]][32*j +: 32]);
  endtask

  task automatic program_engine(int engine, tables source);
    bit [7:0] states [$];
    bit       class_done [64];
    foreach (class_done[c]) class_done[c] = 1'b0;
    used_states(states);
    foreach (states[i]) begin
      bit [7:0] state = states[i];
      stage_state(engine, source, state);
      u_ahb.write(engine_word(engine, WORD_COMMIT),
                  {22'd0, !class_done[state[7:2]], 1'b1, state});
      class_done[state[7:2]] = 1'b1;
    end
  endtask

  task automatic commit_state(int engine, tables source, bit [7:0] state);
    stage_state(engine, source, state);
    u_ahb.write(engine_word(engine, WORD_COMMIT), {22'd0, 2'b11, state});
  endtask

  task automatic configure(tables source);
    u_ahb.write(START, {19'd0, source.start_lookahead, source.start_state});
    u_ahb.write(CTRL, 32'hF);
  endtask

  // Counters and contexts in use against the model
  task automatic check_registers(string when);
    u_ahb.expect_read(STATUS, sb.in_use(), {"STATUS ", when});
    u_ahb.expect_read(DROP_COUNT, sb.ring.drop_count, {"DROP_COUNT ", when});
    u_ahb.expect_read(DECRYPT_COUNT, sb.ring.decrypt_count, {"DECRYPT_COUNT ", when});
    u_ahb.expect_read(VECTOR_COUNT, sb.ring.vector_count, {"VECTOR_COUNT ", when});
  endtask

  // Wait until every packet sent has left as a vector
  task automatic drain(string what, int limit = 20000);
    int waited = 0;
    while (!(u_source.idle() && u_crypto.idle() && sb.in_use() == 0)) begin
      @(posedge pkt_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles, %0d contexts in flight", what, limit,
                       sb.in_use()));
        return;
      end
    end
    pkt_cycles(8);
  endtask

  task automatic wait_accepted(longint count);
    int waited = 0;
    while (u_source.accepted < count) begin
      @(posedge pkt_clk);
      if (++waited > 20000) begin
        fail("pkt_in stopped taking packets");
        return;
      end
    end
  endtask

  task automatic send(packet item);
    u_source.send(item);
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited = 0;
    while (!u_source.idle()) begin
      @(posedge pkt_clk);
      waited++;
      if (waited > limit) begin
        fail("pkt_in stopped taking packets");
        return;
      end
    end
  endtask

  task automatic defaults();
    u_source.gap_percent = 0;
    u_crypto.ready_percent = 100;
    u_crypto.latency = 20;
    u_crypto.latency_spread = 0;
    u_crypto.beat_gap_percent = 0;
    u_crypto.error_every = 0;
    u_sink.ready_percent = 100;
    u_sink.pause_every = 0;
    u_sink.pause_length = 0;
  endtask

  // STARTUP
  task automatic startup();
    pkt_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    halt_packet_side(1'b1);
    pkt_cycles(12);
    @(posedge ahb_clk);
    #0.1;
    ahb_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    halt_packet_side(1'b0);
    checks_on = 1'b1;
    u_ahb.checking = 1'b1;
    ahb_cycles(20);

    u_ahb.expect_read(CTRL, 32'h0, "CTRL after reset");
    u_ahb.expect_read(START, 32'h0, "START after reset");
    check_registers("after reset");
    for (int engine = 0; engine < 4; engine++) program_engine(engine, graph);
    configure(graph);
    $display("tables programmed at %0t", $time);
  endtask

  // MEASUREMENT
  // Vectors per cycle between two vector indices of the sink
  function automatic real rate_between(int first, int last);
    longint cycles = u_sink.taken_cycle[last] - u_sink.taken_cycle[first];
    return cycles > 0 ? real'(last - first) / real'(cycles) : 0.0;
  endfunction

  // Vector spacing jitters by a cycle, so each end of the window may be one
  // cycle off the steady rate.
  function automatic bit full_rate(int first, int last);
    longint cycles = u_sink.taken_cycle[last] - u_sink.taken_cycle[first];
    return 2 * longint'(last - first) + 2 >= cycles;
  endfunction

  // WORKLOAD
  // Back-to-back packets of four transitions. Every phase keeps each packet
  // within two beats, so pkt_in can take one every two cycles.
  task automatic run_workload();
    int     base;
    int     count;
    real    mpps;
    int     samples [$];
    int     backlog_max = 0;
    int     burst = 0;
    int     burst_max = 0;
    longint previous_take = -10;
    longint stalls;

    u_crypto.latency = 24;

    // Mixed traffic, one packet in four resuming. The window of 3000 vectors
    // keeps the jitter at its ends below the last printed digit.
    base = u_sink.taken;
    count = 3400;
    for (int i = 0; i < count; i++) begin
      if (i % 8 == 3) send(make.tunnel(78, 1'b1));
      else if (i % 8 == 7) send(make.esp_transport(make.random.word(), 64));
      else send(make.vlan_packet(make.random.chance(50), make.random.range(96, 128)));
    end
    drain("mixed workload");
    mpps = rate_between(base + 200, base + count - 200) * 1000.0 / period_ns;
    $display("FIGURE mpps %0.1f", mpps);
    $display("FIGURE workload_start_ns %0.1f", real'(u_sink.taken_cycle[base + 200]) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(u_sink.taken_cycle[base + count - 200]) * period_ns);
    if (!full_rate(base + 200, base + count - 200))
      fail($sformatf("mixed workload below one vector in two cycles: %0.1f Mpps", mpps));

    // Every packet resumes
    base = u_sink.taken;
    count = 3400;
    for (int i = 0; i < count; i++) send(make.tunnel(78, 1'b1));
    drain("resume workload");
    mpps = rate_between(base + 200, base + count - 200) * 1000.0 / period_ns;
    $display("FIGURE mpps_resume %0.1f", mpps);
    if (!full_rate(base + 200, base + count - 200))
      fail($sformatf("resume workload below one vector in two cycles: %0.1f Mpps", mpps));

    // Every packet resumes while vec_out_ready drops for 4 cycles in 64
    base = u_sink.taken;
    count = 1000;
    stalls = u_source.stalled;
    u_sink.pause_every = 64;
    u_sink.pause_length = 4;
    for (int i = 0; i < count; i++) send(make.tunnel(78, 1'b1));
    while (!u_source.idle()) begin
      @(posedge pkt_clk);
      if (sb.in_use() > backlog_max) backlog_max = sb.in_use();
      if (u_sink.cycle % 64 == 0) samples.push_back(sb.in_use());
      if (vec_out_valid && vec_out_ready) begin
        burst = previous_take == pkt_cycle - 1 ? burst + 1 : 1;
        previous_take = pkt_cycle;
        if (burst > burst_max) burst_max = burst;
      end
    end
    drain("workload with output pauses");
    u_sink.pause_every = 0;
    $display("FIGURE backlog_max %0d", backlog_max);
    $display("FIGURE vectors_back_to_back %0d", burst_max);
    $display("FIGURE pkt_in_stalls_with_pauses %0d", u_source.stalled - stalls);
    if (backlog_max >= CONTEXTS) fail("the ring filled during output pauses");
    if (samples.size() > 8 && samples[samples.size() - 2] > samples[3] + 4)
      fail($sformatf("backlog grows during output pauses: %0d contexts, then %0d", samples[3],
                     samples[samples.size() - 2]));
    if (burst_max < 3) fail($sformatf("vectors never leave back to back (longest run %0d)", burst_max));

    check_registers("after the workload");
  endtask

  // RESETS
  bit [63:0] ahb_cycle = 0;
  always @(posedge ahb_clk) ahb_cycle <= ahb_cycle + 1;

  task automatic expect_response(int response, int expected, string what);
    if (response != expected)
      fail($sformatf("AHB %s: response %0d, expected %0d", what, response, expected));
  endtask

  task automatic traffic(int count);
    for (int i = 0; i < count; i++) send(make.any_packet());
  endtask

  task automatic plain_traffic(int count);
    for (int i = 0; i < count; i++) send(make.vlan_packet(make.random.chance(50), 96));
  endtask

  task automatic packet_reset_long();
    bit [31:0] data;
    bit [31:0] old_value = staged[3][WORD_MATCH];
    bit [31:0] new_value = ~old_value;
    int        response;
    bit [63:0] fall;
    bit [63:0] rise;
    longint    accepted;
    bit [7:0]  stale_tag;
    packet     item;

    traffic(300);
    wait_accepted(80);

    // Reset three cycles into a staging write
    @(posedge ahb_clk);
    fork
      u_ahb.access(1'b1, engine_word(3, WORD_MATCH), new_value, data, response);
      begin
        ahb_cycles(3);
        #0.1;
        stale_tag = u_crypto.last_request_tag;
        pkt_rst_n = 1'b0;
        halt_packet_side(1'b1);
        sb.reset();
        fall = ahb_cycle;
      end
    join
    if (response == ABORTED) fail("AHB: access cut by pkt_rst_n did not end");

    // Accesses while the reset is held
    while (ahb_cycle - fall < 6) @(posedge ahb_clk);
    u_ahb.access(1'b0, CTRL, '0, data, response);
    expect_response(response, ERROR, "read during pkt_rst_n");
    u_ahb.access(1'b1, START, 32'h55, data, response);
    expect_response(response, ERROR, "write during pkt_rst_n");
    while (ahb_cycle - fall < 16) @(posedge ahb_clk);

    // Release, with an access, a packet and a stale return in the first cycle
    #0.1;
    pkt_rst_n = 1'b1;
    rise = ahb_cycle;
    halt_packet_side(1'b0);
    accepted = u_source.accepted;
    for (int i = 0; i < 4; i++) send(make.vlan_packet(1'b0, 96));
    item = make.tunnel(78, 1'b1);
    u_crypto.inject(stale_tag, item.inner, 1'b0, 8'h00, u_crypto.DROP);
    u_ahb.access(1'b1, START, 32'h55, data, response);
    expect_response(response, ERROR, "write in the first cycle after pkt_rst_n");
    while (ahb_cycle - rise < 16) @(posedge ahb_clk);

    // Registers cleared, tables kept, nothing taken while the engines are off
    u_ahb.expect_read(CTRL, 32'h0, "CTRL after pkt_rst_n");
    u_ahb.expect_read(START, 32'h0, "START after pkt_rst_n");
    check_registers("after pkt_rst_n");
    if (u_source.accepted != accepted) fail("pkt_in took a packet with every engine disabled");
    u_ahb.read(engine_word(3, WORD_MATCH), data);
    if (data != old_value && data != new_value)
      fail($sformatf("staging word cut by pkt_rst_n reads %08h, neither %08h nor %08h", data,
                     old_value, new_value));
    staged[3][WORD_MATCH] = data;
    configure(graph);
    traffic(150);
    drain("traffic after pkt_rst_n");
    check_registers("after traffic following pkt_rst_n");
    if (sb.ring.drop_count != 1) fail("bench: stale return after pkt_rst_n not consumed");
  endtask

  task automatic packet_reset_short();
    bit [31:0] data;
    bit [31:0] old_value = staged[2][WORD_MATCH + 1];
    bit [31:0] new_value = old_value ^ 32'h00FF_FF00;
    int        response;
    bit [63:0] rise;

    traffic(200);
    wait_accepted(60);
    @(posedge ahb_clk);
    fork
      u_ahb.access(1'b1, engine_word(2, WORD_MATCH + 1), new_value, data, response);
      begin
        ahb_cycles(2);
        #0.1;
        pkt_rst_n = 1'b0;
        halt_packet_side(1'b1);
        sb.reset();
        pkt_cycles(3);
        #0.1;
        pkt_rst_n = 1'b1;
        rise = ahb_cycle;
        halt_packet_side(1'b0);
      end
    join
    if (response == ABORTED) fail("AHB: access cut by a short pkt_rst_n did not end");
    while (ahb_cycle - rise < 16) @(posedge ahb_clk);

    // Every access must now get its own answer
    configure(graph);
    u_ahb.write(engine_word(3, WORD_NEXT), 32'hA5A5_0001);
    u_ahb.write(engine_word(2, WORD_NEXT + 1), 32'h5A5A_0002);
    u_ahb.expect_read(engine_word(3, WORD_NEXT), 32'hA5A5_0001, "staging after short pkt_rst_n");
    u_ahb.expect_read(engine_word(2, WORD_NEXT + 1), 32'h5A5A_0002, "staging after short pkt_rst_n");
    u_ahb.expect_read(START, {19'd0, graph.start_lookahead, graph.start_state}, "START after short pkt_rst_n");
    u_ahb.expect_read(CTRL, 32'hF, "CTRL after short pkt_rst_n");
    staged[3][WORD_NEXT] = 32'hA5A5_0001;
    staged[2][WORD_NEXT + 1] = 32'h5A5A_0002;
    u_ahb.read(engine_word(2, WORD_MATCH + 1), data);
    if (data != old_value && data != new_value)
      fail($sformatf("staging word cut by a short pkt_rst_n reads %08h", data));
    staged[2][WORD_MATCH + 1] = data;
    traffic(150);
    drain("traffic after a short pkt_rst_n");
    check_registers("after a short pkt_rst_n");
  endtask

  // One ahb_rst_n pulse, some cycles into an access
  task automatic cut_access(bit write, bit [19:0] address, bit [31:0] value, int delay);
    bit [31:0] data;
    int        response;
    @(posedge ahb_clk);
    fork
      u_ahb.access(write, address, value, data, response);
      begin
        ahb_cycles(1 + delay);
        #0.1;
        ahb_rst_n = 1'b0;
      end
    join
    release_ahb_reset();
  endtask

  // Returns at the second edge after the rise, where the subordinate leaves
  // reset, so that the next access is in the first cycle after the reset
  task automatic release_ahb_reset();
    ahb_cycles(5);
    #0.1;
    ahb_rst_n = 1'b1;
    ahb_cycles(2);
  endtask

  task automatic first_access(bit [19:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    int        response;
    u_ahb.access(1'b1, address, value, data, response);
    expect_response(response, OKAY, what);
    if (u_ahb.wait_states == 0) fail($sformatf("AHB %s: answered without wait states", what));
  endtask

  task automatic ahb_reset_cases();
    bit [31:0] data;
    int        delays [9] = '{1, 2, 3, 4, 5, 6, 8, 10, 13};
    bit [7:0]  states [$];

    used_states(states);
    traffic(1500);
    u_source.gap_percent = 30;

    // A pulse with no access in flight
    @(posedge ahb_clk);
    #0.1;
    ahb_rst_n = 1'b0;
    release_ahb_reset();
    first_access(engine_word(3, WORD_MATCH + 3), 32'h5000_0000, "write in the first cycle after an idle ahb_rst_n");
    u_ahb.expect_read(engine_word(3, WORD_MATCH + 3), 32'h5000_0000, "write after an idle ahb_rst_n");

    foreach (delays[i]) begin
      bit [31:0] first = 32'h1000_0000 + 32'(i);
      bit [31:0] second = 32'h2000_0000 + 32'(i);
      bit [31:0] third = 32'h3000_0000 + 32'(i);
      bit [31:0] fourth = 32'h4000_0000 + 32'(i);
      bit [7:0]  state = states[i];

      // A write cut by the reset lands whole or not at all
      u_ahb.write(engine_word(3, WORD_MATCH + 2), first);
      u_ahb.write(engine_word(3, WORD_MATCH + 1), second);
      cut_access(1'b1, engine_word(3, WORD_MATCH + 2), third, delays[i]);
      first_access(engine_word(3, WORD_MATCH + 3), fourth, "write in the first cycle after ahb_rst_n");
      u_ahb.expect_read(engine_word(3, WORD_MATCH + 1), second, "staging beside a write cut by ahb_rst_n");
      u_ahb.expect_read(engine_word(3, WORD_MATCH + 3), fourth, "write after ahb_rst_n");
      u_ahb.read(engine_word(3, WORD_MATCH + 2), data);
      if (data != first && data != third)
        fail($sformatf("staging write cut by ahb_rst_n after %0d cycles reads %08h", delays[i], data));

      // A table read cut by the reset, then a write that must be performed
      u_ahb.write(engine_word(0, WORD_LOAD), {24'd0, state});
      cut_access(1'b0, engine_word(0, WORD_MATCH + (i % 4)), '0, delays[i]);
      first_access(engine_word(3, WORD_NEXT), fourth ^ 32'hFFFF, "write after a read cut by ahb_rst_n");
      u_ahb.expect_read(engine_word(3, WORD_NEXT), fourth ^ 32'hFFFF, "write after ahb_rst_n");
      u_ahb.expect_read(engine_word(0, WORD_MATCH + (i % 4)), graph.match_row[state][32*(i % 4) +: 32],
                        "match row loaded before ahb_rst_n");
    end
    forget_staging(0);
    forget_staging(3);
    u_source.gap_percent = 0;
    drain("traffic during ahb_rst_n", 40000);
    check_registers("after ahb_rst_n");
  endtask

  // pkt_rst_n with all 128 contexts done and unreleased. Packets then go
  // through one at a time, so the release pointer meets every context with
  // nothing behind it.
  task automatic packet_reset_full_ring();
    longint accepted = u_source.accepted;

    u_sink.ready_percent = 0;
    plain_traffic(CONTEXTS);
    wait_accepted(accepted + CONTEXTS);
    pkt_cycles(60);
    u_ahb.expect_read(STATUS, 32'd128, "STATUS before pkt_rst_n with a full ring");
    restart_packet_domain();
    u_sink.ready_percent = 100;
    check_registers("after pkt_rst_n with a full ring");
    for (int i = 0; i < CONTEXTS + 2; i++) begin
      send(make.vlan_packet(make.random.chance(50), 96));
      drain("one packet after pkt_rst_n with a full ring");
    end
    check_registers("after every context following pkt_rst_n");
  endtask

  // pkt_rst_n with a register write as the last access. The packet side keeps
  // the access's address and data through the reset, so the write must not
  // be performed again once the reset ends.
  task automatic packet_reset_after_writes();
    u_ahb.write(CTRL, 32'hF);
    pulse_packet_reset();
    ahb_cycles(17);
    u_ahb.expect_read(CTRL, 32'h0, "CTRL after pkt_rst_n that follows a CTRL write");
    u_ahb.expect_read(START, 32'h0, "START after pkt_rst_n that follows a CTRL write");

    u_ahb.write(START, 32'h1A5C);
    pulse_packet_reset();
    ahb_cycles(17);
    u_ahb.expect_read(START, 32'h0, "START after pkt_rst_n that follows a START write");
    u_ahb.expect_read(CTRL, 32'h0, "CTRL after pkt_rst_n that follows a START write");
    configure(graph);
  endtask

  task automatic run_resets();
    u_sink.ready_percent = 80;
    u_crypto.latency = 30;
    packet_reset_long();
    packet_reset_short();
    packet_reset_full_ring();
    packet_reset_after_writes();
    u_sink.ready_percent = 80;
    ahb_reset_cases();
  endtask

  // CRYPTO RETURNS
  task automatic wait_request(longint count);
    int waited = 0;
    while (u_crypto.requests < count) begin
      @(posedge pkt_clk);
      if (++waited > 2000) begin
        fail("no crypto request");
        return;
      end
    end
  endtask

  task automatic wait_returns(longint count);
    int waited = 0;
    while (u_crypto.returns < count) begin
      @(posedge pkt_clk);
      if (++waited > 4000) begin
        fail("crypto returns not consumed");
        return;
      end
    end
  endtask

  function automatic bit [7:0] tag_of_arrival(int arrival);
    return {sb.ring.lap_of(arrival), 7'(arrival % CONTEXTS)};
  endfunction

  task automatic run_crypto_errors();
    packet     item;
    packet     other;
    bit [7:0]  tag;
    bit [7:0]  noise [$];
    int        waited;
    longint    returns;

    for (int i = 0; i < 40; i++) noise.push_back(make.random.octet());

    // Wrong lap and an unexpected context, then the real return
    u_crypto.latency = 200;
    item = make.tunnel(78, 1'b1);
    send(item);
    wait_request(1);
    tag = u_crypto.last_request_tag;
    other = make.tunnel(78, 1'b1);
    u_crypto.inject(tag ^ 8'h80, other.inner, 1'b0, 8'h00, u_crypto.DROP);
    u_crypto.inject(tag ^ 8'h40, noise, 1'b0, 8'h00, u_crypto.DROP);
    drain("stale and unexpected returns");

    // Duplicates while resuming, while done and after release
    u_crypto.latency = 10;
    u_sink.ready_percent = 0;
    returns = u_crypto.returns;
    send(make.tunnel(78, 1'b1));
    wait_request(2);
    tag = u_crypto.last_request_tag;
    wait_returns(returns + 1);
    u_crypto.inject(tag, item.inner, 1'b0, 8'h00, u_crypto.DROP);
    pkt_cycles(150);
    u_crypto.inject(tag, item.inner, 1'b1, 8'h00, u_crypto.DROP);
    pkt_cycles(50);

    // Unexpected return for a plain packet that is done but not taken
    send(make.vlan_packet(1'b0, 96));
    pkt_cycles(150);
    u_crypto.inject(tag_of_arrival(sb.ring.arrivals - 1), noise, 1'b0, 8'h00, u_crypto.DROP);
    pkt_cycles(50);
    u_sink.ready_percent = 100;
    drain("duplicate returns");
    u_crypto.inject(tag, item.inner, 1'b0, 8'h00, u_crypto.DROP);
    drain("return after release");

    // Decrypt error
    item = make.tunnel(78, 1'b1);
    item.decrypt_error = 1'b1;
    send(item);
    item = make.esp_transport(16'h1234, 64);
    item.decrypt_error = 1'b1;
    send(item);
    drain("decrypt errors");

    // A return before its request is taken
    u_crypto.ready_percent = 0;
    send(make.tunnel(78, 1'b1));
    waited = 0;
    while (!crypto_req_valid && waited < 2000) begin
      @(posedge pkt_clk);
      waited++;
    end
    if (!crypto_req_valid) fail("no crypto request");
    pkt_cycles(10);
    u_crypto.answer_early();
    pkt_cycles(120);
    u_crypto.ready_percent = 100;
    drain("early return");
    check_registers("after directed returns");
    if (sb.ring.drop_count != 6) fail($sformatf("bench: %0d drops counted, 6 intended", sb.ring.drop_count));
    if (sb.ring.decrypt_count != 2) fail("bench: decrypt errors not sent");

    // Decrypt errors behind a full output. With no vector taken, three
    // vectors fill the output register and its queue, so no failed context
    // can be released in the cycle after its tag check, and each one must
    // keep its mark in the ring state until the output moves. Three rounds
    // put such a mark on every one of the 128 contexts.
    u_crypto.latency = 10;
    u_crypto.ready_percent = 100;
    for (int round = 0; round < 3; round++) begin
      u_sink.ready_percent = 0;
      for (int i = 0; i < 3; i++) send(make.vlan_packet(1'b0, 96));
      pkt_cycles(60);
      for (int i = 0; i < 120; i++) begin
        item = make.tunnel(78, 1'b1);
        item.decrypt_error = 1'b1;
        send(item);
      end
      wait_sent();
      pkt_cycles(100);
      u_sink.ready_percent = 100;
      drain("decrypt errors behind a full output");
    end

    // Mixed traffic, returns out of order, some failed, stray returns
    u_crypto.latency = 30;
    u_crypto.latency_spread = 80;
    u_crypto.error_every = 7;
    u_sink.ready_percent = 85;
    traffic(500);
    while (!u_source.idle()) begin
      pkt_cycles(97);
      if (sb.in_use() < 48) begin
        int far = sb.ring.arrivals + 64;
        bit lap = make.random.chance(50);
        u_crypto.inject({lap, 7'(far % CONTEXTS)}, noise, 1'b0, 8'h00, u_crypto.DROP);
      end
    end
    drain("mixed traffic with stray returns");
    check_registers("after mixed returns");
  endtask

  // RUNTS
  function automatic void expect_pass(packet item, bit [3:0] cause, bit [31:0] must_be_valid,
                                      bit [31:0] must_be_invalid, string what);
    pass_result pass = parse(graph, item.first_bytes(), graph.start_state, graph.start_lookahead,
                             1'b0, 1'b0, 8'h00);
    if (pass.cause != cause || (pass.result.cvalid & must_be_valid) != must_be_valid ||
        (pass.result.cvalid & must_be_invalid) != 0)
      fail($sformatf("bench: %s gives cause %0d cvalid %08h", what, pass.cause, pass.result.cvalid));
  endfunction

  function automatic void expect_resume(packet item, bit [3:0] cause, string what);
    pass_result first = parse(graph, item.first_bytes(), graph.start_state, graph.start_lookahead,
                              1'b0, 1'b0, 8'h00);
    pass_result second = parse(graph, item.inner_bytes(), first.next_state, first.next_lookahead, 1'b1,
                               first.trailer, item.next_header);
    if (first.cause != CAUSE_SAVE || second.cause != cause)
      fail($sformatf("bench: %s gives causes %0d and %0d", what, first.cause, second.cause));
  endfunction

  // Headers that end where a lookahead with all masks zero, or the byte after
  // a length field, falls outside them. Each pair of engines runs alone, so
  // that every engine parses each case.
  task automatic cuts_past_fields();
    bit [3:0] pairs [2] = '{4'h5, 4'hA};
    bit [7:0] frame [$];
    packet    item;

    foreach (pairs[p]) begin
      u_ahb.write(CTRL, {28'd0, pairs[p]});

      // IPv6 with no next header, cut inside the field after it
      for (int length = 22; length <= 23; length++) begin
        item = make.cut(make.ipv6_packet(BRANCH_OTHER, 96), length);
        expect_pass(item, CAUSE_END, 32'h0000_01BF, 32'h01FF_FE00, "bare IPv6 runt");
        send(item);
        frame = {};
        make.ethernet(frame, 16'h86DD);
        make.ipv6(frame, 8'd59);
        make.trim(frame, length);
        item = make.vxlan_carrying(frame);
        expect_resume(item, CAUSE_END, "bare IPv6 runt behind VXLAN");
        send(item);
        frame = {};
        make.ipv6(frame, 8'd59);
        make.trim(frame, length - 14);
        item = make.esp_carrying(8'h29, frame);
        expect_resume(item, CAUSE_END, "bare IPv6 runt behind ESP");
        send(item);
      end

      // UDP to the echo port, cut at its end, so the loop state reads nothing
      item = make.cut(make.plain_udp(PORT_ECHO, 96), 42);
      expect_pass(item, CAUSE_LOOP, 32'h1E00_1FBF, 32'h0, "UDP echo runt");
      send(item);
      frame = {};
      make.ethernet(frame, 16'h0800);
      make.ipv4(frame, 8'd17, 5);
      make.udp(frame, PORT_ECHO);
      item = make.vxlan_carrying(frame);
      expect_resume(item, CAUSE_LOOP, "UDP echo runt behind VXLAN");
      send(item);
      frame = {};
      make.udp(frame, PORT_ECHO);
      item = make.esp_carrying(8'd17, frame);
      expect_resume(item, CAUSE_LOOP, "UDP echo runt behind ESP");
      send(item);

      // TCP cut one and two bytes past its data offset
      for (int length = 13; length <= 14; length++) begin
        item = make.cut(make.plain_tcp(5, 5, 96), 34 + length);
        expect_pass(item, CAUSE_END, 32'h1E00_1FBF, 32'h4000_0000, "TCP cut after its data offset");
        send(item);
        frame = {};
        make.ethernet(frame, 16'h0800);
        make.ipv4(frame, 8'd6, 5);
        make.tcp(frame, make.random.word(), 5);
        make.trim(frame, 34 + length);
        item = make.vxlan_carrying(frame);
        expect_resume(item, CAUSE_END, "TCP cut after its data offset behind VXLAN");
        send(item);
        frame = {};
        make.tcp(frame, make.random.word(), 5);
        make.trim(frame, length);
        item = make.esp_carrying(8'd6, frame);
        expect_resume(item, CAUSE_END, "TCP cut after its data offset behind ESP");
        send(item);
      end
      drain("cuts past fields");
    end
    u_ahb.write(CTRL, 32'hF);
  endtask

  task automatic run_runts();
    packet item;
    for (int round = 0; round < 4; round++) begin
      for (int spacing = 0; spacing < 3; spacing++) begin
        // Cut inside the TCP length field
        send(make.plain_tcp(5, 5, 96));
        for (int i = 0; i < spacing; i++) send(make.vlan_packet(1'b0, 96));
        item = make.cut(make.plain_tcp(5, 5, 96), round % 2 == 0 ? 44 : 46);
        expect_pass(item, CAUSE_TRUNCATED, 32'h1E00_0000, 32'h6000_0000, "TCP runt");
        send(item);

        // Cut inside the Ethernet and the IPv4 lookahead fields
        send(make.plain_tcp(5, 5, 96));
        for (int i = 0; i < spacing; i++) send(make.vlan_packet(1'b1, 96));
        item = make.cut(make.plain_tcp(5, 5, 96), 13);
        expect_pass(item, CAUSE_TRUNCATED, 32'h0000_003F, 32'h0000_0040, "Ethernet runt");
        send(item);
        send(make.vlan_packet(1'b0, 96));
        item = make.cut(make.plain_tcp(5, 5, 96), 24);
        expect_pass(item, CAUSE_TRUNCATED, 32'h0000_01BF, 32'h0000_1E00, "IPv4 runt");
        send(item);

        // A 60-byte frame has its whole TCP header
        item = make.plain_tcp(5, 5, 60);
        expect_pass(item, CAUSE_END, 32'h7E00_1FBF, 32'h0, "60-byte TCP frame");
        send(item);
      end
    end

    // Empty, short, long and option-carrying packets
    send(make.cut(make.vlan_packet(1'b0, 96), 0));
    send(make.cut(make.vlan_packet(1'b0, 96), 1));
    send(make.plain_tcp(5, 5, 54));
    send(make.plain_tcp(15, 5, 96));
    send(make.plain_tcp(5, 15, 300));
    send(make.plain_tcp(6, 8, 96));
    send(make.cut(make.plain_tcp(8, 5, 96), 40));
    send(make.vlan_packet(1'b1, 256));
    drain("runts");
    u_source.gap_percent = 25;
    u_sink.ready_percent = 70;
    for (int i = 0; i < 200; i++) begin
      send(make.plain_tcp(make.random.range(5, 8), 5, 96));
      send(make.cut(make.any_packet(), make.random.range(0, 96)));
    end
    drain("random runts");
    cuts_past_fields();

    // Headers and crypto returns that end at every byte of a second beat
    u_source.gap_percent = 0;
    u_sink.ready_percent = 100;
    for (int length = 64; length <= 96; length++) begin
      send(make.tcp_of_length(length));
      send(make.tunnel_of_length(length));
    end
    drain("lengths on a second beat");
    check_registers("after runts");
  endtask

  // ESP
  task automatic run_esp();
    packet      item;
    pass_result first;
    pass_result second;
    bit [7:0]   dispatched [4] = '{8'd6, 8'd17, 8'd4, 8'd41};
    bit [7:0]   frame [$];

    // Transport mode with an inner port that looks like IPv4
    item = make.esp_transport(16'h4A10, 64);
    first = parse(graph, item.first_bytes(), graph.start_state, graph.start_lookahead, 1'b0, 1'b0, 8'h00);
    second = parse(graph, item.inner_bytes(), first.next_state, first.next_lookahead, 1'b1,
                   first.trailer, item.next_header);
    if (first.cause != CAUSE_SAVE || !first.trailer || second.cause != CAUSE_END ||
        second.result.container[25] != 16'h4A10 || second.result.cvalid[30:25] != 6'h3F)
      fail("bench: ESP transport case not built as intended");
    send(item);
    drain("ESP transport");

    for (int i = 0; i < 60; i++) begin
      case (i % 5)
        0: send(make.esp_transport(16'h4A10, make.random.range(20, 96)));
        1: send(make.esp_transport(make.random.word(), make.random.range(20, 96)));
        2: send(make.esp_tunnel());
        3: send(make.esp_in_udp());
        default: begin
          item = make.esp_transport(make.random.word(), 64);
          item.next_header = 8'd59;
          send(item);
        end
      endcase
    end
    drain("ESP mix");

    // Next headers one bit away from each value that the dispatch state
    // takes. Engine 2 resumes alone, and two returns that run to the loop
    // limit hold its first two header buffers, so each ESP return lands in
    // the third.
    u_ahb.write(CTRL, 32'h7);
    frame = {};
    make.ethernet(frame, 16'h0800);
    make.ipv4(frame, 8'd17, 5);
    make.udp(frame, PORT_ECHO);
    foreach (dispatched[v]) begin
      for (int b = 0; b < 8; b++) begin
        send(make.vxlan_carrying(frame));
        send(make.vxlan_carrying(frame));
        pkt_cycles(16);
        item = make.esp_transport(make.random.word(), make.random.range(40, 96));
        item.next_header = dispatched[v] ^ (8'h01 << b);
        send(item);
        drain("ESP next header one bit off");
      end
    end
    u_ahb.write(CTRL, 32'hF);

    u_crypto.latency = 40;
    u_crypto.latency_spread = 60;
    u_crypto.beat_gap_percent = 20;
    u_sink.ready_percent = 60;
    for (int i = 0; i < 200; i++) begin
      if (make.random.chance(50)) send(make.esp_transport(make.random.word(), make.random.range(0, 130)));
      else send(make.any_packet());
    end
    drain("ESP under back-pressure");
    check_registers("after ESP");
  endtask

  // Lookahead fields in the middle and at the far end of the window, in
  // first passes and in resumes behind VXLAN and ESP, then back to back to
  // reach every header buffer
  task automatic lookahead_probes();
    int    offsets [4] = '{1, 15, 16, 31};
    packet item;

    u_sink.ready_percent = 100;
    foreach (offsets[i]) begin
      for (int hit = 1; hit >= 0; hit--) begin
        item = make.probe_packet(offsets[i], hit[0]);
        expect_pass(item, hit ? CAUSE_END : CAUSE_NO_MATCH, 32'h0, 32'h0, "lookahead probe");
        send(item);
        item = make.probe_tunnel(offsets[i], hit[0]);
        expect_resume(item, hit ? CAUSE_END : CAUSE_NO_MATCH, "lookahead probe behind VXLAN");
        send(item);
        item = make.probe_esp(offsets[i], hit[0]);
        expect_resume(item, hit ? CAUSE_END : CAUSE_NO_MATCH, "lookahead probe behind ESP");
        send(item);
      end
      drain("lookahead probes");
    end

    for (int i = 0; i < 120; i++) begin
      int offset = offsets[make.random.below(4)];
      bit hit = make.random.chance(80);
      case (i % 3)
        0: send(make.probe_packet(offset, hit));
        1: send(make.probe_tunnel(offset, hit));
        default: send(make.probe_esp(offset, hit));
      endcase
    end
    drain("lookahead probes back to back");

    // Behind an options header of one unit the probe sits at offset 70, so
    // its window runs 6 bytes past a 96-byte header
    foreach (offsets[i]) begin
      for (int hit = 1; hit >= 0; hit--) begin
        send(make.probe_packet(offsets[i], hit[0], 1));
        send(make.probe_tunnel(offsets[i], hit[0], 1));
      end
    end
    drain("lookahead probes past the header end");
  endtask

  // IPV6
  task automatic run_ipv6();
    packet item;
    for (int branch = 0; branch < 4; branch++) begin
      item = make.ipv6_packet(branch, 96);
      expect_pass(item, CAUSE_END, 32'h01FF_FFBF, 32'h0, "IPv6 packet");
      send(item);
    end
    drain("IPv6 branches");
    for (int i = 0; i < 200; i++) begin
      item = make.ipv6_packet(make.random.below(4), make.random.range(54, 140));
      if (make.random.chance(20)) item = make.cut(item, make.random.range(14, 80));
      send(item);
      if (make.random.chance(30)) send(make.any_packet());
    end
    u_sink.ready_percent = 75;
    drain("IPv6 mix");

    // Up to ten VLAN tags move the address states to window offsets up to 62
    for (int i = 0; i < 66; i++) send(make.stacked_ipv6(i % 11, 96));
    drain("IPv6 behind VLAN stacks");
    lookahead_probes();
    check_registers("after IPv6");
  endtask

  // REGISTER MAP
  task automatic register_checks();
    bit [31:0] data;
    u_ahb.expect_read(CTRL, 32'hF, "CTRL");
    u_ahb.write(20'h00018, 32'hFFFF_FFFF);
    u_ahb.write(20'h40000, 32'hFFFF_FFFF);
    u_ahb.expect_read(20'h00018, 32'h0, "unused address");
    u_ahb.expect_read(20'h40000, 32'h0, "unused address");
    u_ahb.expect_read(20'h7FFFC, 32'h0, "unused address");
    u_ahb.write(STATUS, 32'hFF);
    u_ahb.write(DROP_COUNT, 32'h1234);
    u_ahb.write(DECRYPT_COUNT, 32'h1234);
    u_ahb.write(VECTOR_COUNT, 32'h1234);
    check_registers("after writes to read-only registers");

    // Bit 18 of an engine address is ignored
    u_ahb.write(engine_word(1, WORD_MATCH + 3) | 20'h40000, 32'hC0FF_EE01);
    u_ahb.expect_read(engine_word(1, WORD_MATCH + 3), 32'hC0FF_EE01, "engine word through bit 18");
    staged[1][WORD_MATCH + 3] = 32'hC0FF_EE01;
    u_ahb.expect_read(engine_word(2, 6), 32'h0, "engine word 6");
    u_ahb.expect_read(engine_word(2, 7), 32'h0, "engine word 7");
    u_ahb.expect_read(engine_word(2, 18), 32'h0, "engine word 18");
    u_ahb.expect_read(engine_word(2, 16383), 32'h0, "engine word 16383");

    // Address phases that must not be taken
    u_ahb.ghost(CTRL, 32'h0);
    u_ahb.ghost(START, 32'h0);
    u_ahb.expect_read(CTRL, 32'hF, "CTRL after an address phase with hready low");
    u_ahb.expect_read(START, {19'd0, graph.start_lookahead, graph.start_state},
                      "START after an address phase with hready low");
  endtask

  // STAGING WORDS
  // Every staging word of every engine holds its own value: each engine's words are written from the
  // highest down, so that a word that took a later write's value (or a read's) reads wrong, and all
  // are read back after every engine has been written.
  task automatic staging_sweep();
    bit [31:0] value;
    for (int engine = 0; engine < 4; engine++)
      for (int word = 15; word >= 0; word--) begin
        if (word == 6 || word == 7) continue;
        value = {8'(engine), 8'(word), 16'h5A3C ^ 16'(engine * 16 + word)};
        u_ahb.write(engine_word(engine, word), value);
        staged[engine][word] = value;
        staged_known[engine][word] = 1'b1;
      end
    for (int engine = 0; engine < 4; engine++)
      for (int word = 0; word < 16; word++) begin
        if (word == 6 || word == 7) continue;
        u_ahb.expect_read(engine_word(engine, word), staged[engine][word], "staging word after writes to the others");
      end
  endtask

  // TABLE UPDATE
  task automatic run_table_update();
    tables     updated = build_updated();
    bit [31:0] data;

    u_ahb.busy_idle = 1'b1;
    register_checks();
    staging_sweep();
    for (int i = 0; i < 2500; i++) begin
      case (make.random.below(6))
        0, 1:    send(make.vlan_packet(make.random.chance(50), 96));
        2:       send(make.plain_tcp(make.random.range(5, 7), 5, 96));
        3:       send(make.plain_udp(make.plain_port(), 96));
        4:       send(make.ipv6_packet(make.random.below(4), 96));
        default: send(make.arp());
      endcase
    end
    wait_accepted(200);

    // Staging writes alone change nothing
    for (int engine = 0; engine < 2; engine++) stage_state(engine, updated, IPV4);
    sb.first_tables.push_back(updated);
    pkt_cycles(200);

    // Commits under traffic
    for (int engine = 0; engine < 2; engine++)
      u_ahb.write(engine_word(engine, WORD_COMMIT), {22'd0, 2'b11, IPV4});
    void'(sb.first_tables.pop_front());
    if (u_source.idle()) fail("bench: traffic ended before the table update");
    drain("traffic across the table update", 40000);
    $display("FIGURE vectors_old_graph %0d", sb.matched_candidate[0]);
    $display("FIGURE vectors_new_graph %0d", sb.matched_candidate[1]);
    if (sb.matched_candidate[0] == 0 || sb.matched_candidate[1] == 0)
      fail("bench: the update did not fall inside the traffic");

    // Rows read back through LOAD
    for (int engine = 0; engine < 4; engine += 2) begin
      tables expected = engine == 0 ? updated : graph;
      u_ahb.write(engine_word(engine, WORD_LOAD), {24'd0, IPV4});
      for (int j = 0; j < 4; j++)
        u_ahb.expect_read(engine_word(engine, WORD_MATCH + j), expected.match_row[IPV4][32*j +: 32], "loaded match row");
      for (int j = 0; j < 2; j++)
        u_ahb.expect_read(engine_word(engine, WORD_NEXT + j), expected.next_row[IPV4][32*j +: 32], "loaded next row");
      for (int j = 0; j < 8; j++)
        u_ahb.expect_read(engine_word(engine, WORD_EXTRACT + j), expected.extract_row[IPV4 >> 2][32*j +: 32],
                          "loaded extract row");
      forget_staging(engine);
    end
    u_ahb.read(engine_word(0, 6), data);
    if (data != 0) fail("engine word 6 does not read as zero");
    check_registers("after the table update");

    moved_start();
    extract_sweep();
    check_registers("after START moves");
    commit_while_held();
    commit_mid_pass();
    check_registers("after commits during passes");
  endtask

  // START MOVES
  // Write START with nothing in flight, and parse by the same graph from
  // the new start state
  task automatic point_start(tables source);
    drain("before a START write");
    u_ahb.write(START, {19'd0, source.start_lookahead, source.start_state});
    sb.first_tables[0] = source;
  endtask

  function automatic tables started_at(bit [7:0] state, bit [4:0] lookahead);
    tables moved = sb.first_tables[0].copy();
    moved.start_state = state;
    moved.start_lookahead = lookahead;
    return moved;
  endfunction

  // Packets that begin at the network header, then packets that begin with
  // the probed field, whose first transition reaches byte 32
  task automatic moved_start();
    tables    home = sb.first_tables[0];
    int       lengths [6] = '{32, 33, 64, 96, 31, 0};
    bit [4:0] probed [2] = '{5'd1, 5'd31};

    point_start(started_at(IPV4, LOOK_IPV4));
    for (int i = 0; i < 60; i++) begin
      case (i % 4)
        0:       send(make.strip(make.plain_tcp(make.random.range(5, 7), 5, 96), 14));
        1:       send(make.strip(make.plain_udp(make.plain_port(), 96), 14));
        2:       send(make.strip(make.tunnel(78, make.random.chance(50)), 14));
        default: send(make.strip(make.esp_transport(make.random.word(), 64), 18));
      endcase
    end

    point_start(started_at(IPV6_FIRST, LOOK_IPV6));
    for (int i = 0; i < 60; i++) send(make.strip(make.ipv6_packet(i % 4, make.random.range(60, 140)), 14));

    foreach (probed[p]) begin
      point_start(started_at(PROBE, probed[p]));
      for (int i = 0; i < 90; i++) begin
        int length = i < 12 ? lengths[i % 6] : (make.random.chance(75) ? 96 : make.random.range(0, 96));
        send(make.probe_raw(probed[p], make.random.chance(70), length));
      end
    end

    point_start(home);
  endtask

  // Every extract command into every container, from engine 0 alone
  task automatic extract_sweep();
    tables home = sb.first_tables[0];
    tables sweep = build_sweep(home);
    packet item;

    u_ahb.write(CTRL, 32'hD);
    stage_state(0, sweep, SWEEP);
    u_ahb.write(engine_word(0, WORD_COMMIT), {22'd0, 2'b11, SWEEP});
    point_start(sweep);
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int j = 0; j < 32; j++) begin
        bit [255:0] row = sweep_row(j, pattern);
        drain("extract sweep row");
        for (int w = 0; w < 3; w++) stage(0, WORD_EXTRACT + w, row[32*w +: 32]);
        u_ahb.write(engine_word(0, WORD_COMMIT), {22'd0, 2'b10, SWEEP});
        sweep.extract_row[SWEEP[7:2]] = row;
        item = make.random_bytes(96);
        send(item);
        send(make.inverted(item));
      end
    end
    point_start(home);
    u_ahb.write(CTRL, 32'hF);
  endtask

  // COMMITS DURING PASSES
  // Every pass walks the loop state (0x30) sixteen times, two bytes a step,
  // and takes the byte under each step into container 1. The committed next
  // row ends the walk at its first step.
  task automatic commit_mid_pass();
    tables     home = sb.first_tables[0];
    tables     walk = home.copy();
    tables     ended;
    bit [31:0] any = rule(16'h0000, 16'h0000);
    bit [15:0] again = go(LOOP, 5'd0);
    bit [15:0] last = {3'b001, 5'd0, LOOP};
    int        old_count = sb.matched_candidate[0];
    int        new_count = sb.matched_candidate[1];

    walk.match_row[LOOP] = rules(any, any, any, any);
    walk.next_row[LOOP] = results(again, again, again, again);
    walk.extract_row[LOOP[7:2]] = '0;
    walk.extract_row[LOOP[7:2]][15:0] = take_byte(0, 1);
    walk.extract_row[LOOP[7:2]][207:192] = fixed_length(2);
    walk.start_state = LOOP;
    walk.start_lookahead = 5'd0;
    ended = walk.copy();
    ended.next_row[LOOP] = results(last, last, last, last);

    drain("before the walk graph");
    for (int engine = 0; engine < 2; engine++) commit_state(engine, walk, LOOP);
    point_start(walk);
    for (int engine = 0; engine < 2; engine++) begin
      for (int j = 0; j < 2; j++) stage(engine, WORD_NEXT + j, ended.next_row[LOOP][32*j +: 32]);
    end

    // Walks back to back, with the commit among them
    sb.first_tables.push_back(ended);
    for (int i = 0; i < 80; i++) begin
      packet item = make.random_bytes(96);
      item.kind = "walk of state 0x30";
      send(item);
    end
    pkt_cycles(200);
    for (int engine = 0; engine < 2; engine++)
      u_ahb.write(engine_word(engine, WORD_COMMIT), {22'd0, 2'b01, LOOP});
    void'(sb.first_tables.pop_front());
    if (u_source.idle()) fail("bench: the walks ended before the commit");
    drain("walks across a commit");
    if (sb.matched_candidate[0] == old_count || sb.matched_candidate[1] == new_count)
      fail("bench: the commit did not fall inside the walks");

    point_start(home);
    for (int engine = 0; engine < 2; engine++) commit_state(engine, home, LOOP);
  endtask

  // Engine 0 parses alone and every pass ends in a save, so with
  // crypto_req_ready low its results wait and each last transition is made
  // again until the requests move. The commit in between moves class 5's
  // command from container 0 to container 5.
  task automatic commit_while_held();
    tables     home = sb.first_tables[0];
    tables     held = home.copy();
    tables     moved;
    bit [7:0]  first_state = 8'h10;
    bit [7:0]  last_state = 8'h14;
    bit [31:0] any = rule(16'h0000, 16'h0000);
    bit [15:0] onward = go(last_state, 5'd0);
    bit [15:0] saved = save(TCP, 5'd0, 1'b0);
    bit        committed = 1'b0;
    int        waited = 0;

    held.match_row[first_state] = rules(any, any, any, any);
    held.next_row[first_state] = results(onward, onward, onward, onward);
    held.extract_row[first_state[7:2]] = '0;
    held.extract_row[first_state[7:2]][207:192] = fixed_length(2);
    held.match_row[last_state] = rules(any, any, any, any);
    held.next_row[last_state] = results(saved, saved, saved, saved);
    held.extract_row[last_state[7:2]] = '0;
    held.extract_row[last_state[7:2]][15:0] = take_byte(0, 0);
    held.extract_row[last_state[7:2]][207:192] = fixed_length(2);
    held.start_state = first_state;
    held.start_lookahead = 5'd0;
    moved = held.copy();
    moved.extract_row[last_state[7:2]][15:0] = take_byte(0, 5);

    u_ahb.write(CTRL, 32'hD);
    commit_state(0, held, first_state);
    commit_state(0, held, last_state);
    point_start(held);
    stage(0, WORD_EXTRACT, moved.extract_row[last_state[7:2]][31:0]);

    // Fill the request queue and the engine's result buffer
    u_crypto.ready_percent = 0;
    sb.first_tables.push_back(moved);
    for (int i = 0; i < 16; i++) begin
      packet item = make.random_bytes(20);
      packet inner = make.random_bytes(24);
      item.kind = "held at state 0x14";
      item.inner = inner.bytes;
      send(item);
    end
    pkt_cycles(100);

    // The commit may wait for the held passes, so the requests are let go
    // while its transfer is still open
    fork
      begin
        u_ahb.write(engine_word(0, WORD_COMMIT), {22'd0, 2'b10, last_state});
        committed = 1'b1;
      end
    join_none
    pkt_cycles(40);
    u_crypto.ready_percent = 100;
    while (!committed) begin
      @(posedge pkt_clk);
      if (++waited > 4000) begin
        fail("commit of class 5 to engine 0 still open 4000 cycles after the held results could leave");
        break;
      end
    end
    void'(sb.first_tables.pop_front());
    drain("held results across a commit");

    point_start(home);
    commit_state(0, home, first_state);
    commit_state(0, home, last_state);
    u_ahb.write(CTRL, 32'hF);
  endtask

  // BACK-PRESSURE
  task automatic fill_contexts(bit with_saves);
    longint    accepted = u_source.accepted;
    int        ready_seen = 0;
    bit [31:0] data;

    u_sink.ready_percent = 0;
    for (int i = 0; i < 140; i++) begin
      if (with_saves && i % 3 == 0) send(make.tunnel(78, 1'b1));
      else send(make.vlan_packet(1'b0, 96));
    end
    while (u_source.accepted - accepted < CONTEXTS) begin
      @(posedge pkt_clk);
      if (++ready_seen > 20000) begin
        fail($sformatf("only %0d packets taken with vec_out stopped", u_source.accepted - accepted));
        break;
      end
    end
    ready_seen = 0;
    repeat (400) begin
      @(posedge pkt_clk);
      if (pkt_in_tready) ready_seen++;
    end
    if (ready_seen > 0) fail($sformatf("pkt_in_tready high in %0d cycles with 128 contexts in use", ready_seen));
    if (u_source.accepted - accepted != CONTEXTS)
      fail($sformatf("%0d packets taken with vec_out stopped", u_source.accepted - accepted));
    u_ahb.expect_read(STATUS, 32'd128, "STATUS with every context in use");
    u_sink.ready_percent = 100;
    drain("full ring");
  endtask

  function automatic packet one_beat();
    return make.cut(make.vlan_packet(make.random.chance(50), 96), make.random.range(1, 64));
  endfunction

  task automatic ring_overrun(string text);
    fail(text);
    // The design holds more packets than contexts, so both sides start again
    restart_packet_domain();
    u_sink.credits = -1;
    u_sink.ready_percent = 100;
  endtask

  // One-beat packets back to back against the last free context, first with
  // vec_out stopped, then with one vector taken at a time
  task automatic single_beat_ring();
    longint accepted = u_source.accepted;
    int     waited = 0;

    u_sink.ready_percent = 0;
    for (int i = 0; i < CONTEXTS + 12; i++) send(one_beat());
    while (u_source.accepted - accepted < CONTEXTS && waited < 4000) begin
      @(negedge pkt_clk);
      waited++;
    end
    pkt_cycles(100);
    if (u_source.accepted - accepted != CONTEXTS) begin
      ring_overrun($sformatf("pkt_in took %0d one-beat packets with vec_out stopped, expected exactly %0d",
                             u_source.accepted - accepted, CONTEXTS));
      return;
    end

    u_sink.credits = 0;
    u_sink.ready_percent = 100;
    for (int step = 0; step < 40; step++) begin
      while (u_source.queue.size() < 4) send(one_beat());
      u_sink.credits = 1;
      repeat (12) begin
        @(negedge pkt_clk);
        if (sb.in_use() > CONTEXTS) begin
          ring_overrun({$sformatf("pkt_in took a one-beat packet with all %0d contexts in use: ", CONTEXTS),
                        $sformatf("%0d packets accepted and %0d vectors taken, ", sb.ring.arrivals,
                                  sb.ring.vector_count),
                        $sformatf("expected at most %0d more accepted than taken", CONTEXTS)});
          return;
        end
      end
    end
    u_sink.credits = -1;
    drain("one-beat packets against a full ring");
  endtask

  // Ports stay closed while no engine of their pass is enabled
  task automatic engine_enables();
    int     open_cycles = 0;
    longint returns;
    longint accepted = u_source.accepted;

    u_ahb.write(CTRL, 32'hC);
    send(make.vlan_packet(1'b0, 96));
    repeat (100) begin
      @(posedge pkt_clk);
      if (pkt_in_tready) open_cycles++;
    end
    if (open_cycles > 0 || u_source.accepted != accepted)
      fail("pkt_in_tready high with no first-pass engine enabled");

    u_ahb.write(CTRL, 32'h1);
    returns = u_crypto.returns;
    send(make.tunnel(78, 1'b1));
    wait_request(u_crypto.requests + 1);
    open_cycles = 0;
    repeat (200) begin
      @(posedge pkt_clk);
      if (crypto_rsp_tready) open_cycles++;
    end
    if (open_cycles > 0 || u_crypto.returns != returns)
      fail("crypto_rsp_tready high with no resume engine enabled");

    u_ahb.write(CTRL, 32'h6);
    traffic(150);
    drain("engines 1 and 2");
    u_ahb.write(CTRL, 32'h9);
    traffic(150);
    drain("engines 0 and 3");
    u_ahb.write(CTRL, 32'hF);
    disable_mid_burst();
  endtask

  // Each engine is switched off at a sweep of points in a burst of saves,
  // and must still finish every packet already given to it
  task automatic disable_mid_burst();
    bit [3:0] values [4] = '{4'hE, 4'hD, 4'hB, 4'h7};
    int       limit = 1000;

    u_crypto.latency = 4;
    foreach (values[v]) begin
      string stops = "";
      for (int delay = 0; delay < 48; delay += 3) begin
        int waited = 0;
        for (int i = 0; i < 20; i++) send(make.tunnel(78, 1'b1));
        pkt_cycles(delay);
        u_ahb.write(CTRL, {28'd0, values[v]});
        while (!(u_source.idle() && u_crypto.idle() && sb.in_use() == 0) && waited < limit) begin
          @(posedge pkt_clk);
          waited++;
        end
        if (waited == limit) stops = {stops, $sformatf(" %0d (%0d in flight)", delay, sb.in_use())};
        u_ahb.write(CTRL, 32'hF);
        drain("burst after an engine was switched off");
      end
      if (stops != "")
        fail({$sformatf("CTRL 0x%h written in a burst of saves: every packet expected on vec_out, ", values[v]),
              $sformatf("but vectors stopped for %0d cycles, until CTRL returned to F, ", limit),
              $sformatf("for writes at cycles%s", stops)});
    end
    u_crypto.latency = 20;
  endtask

  // Plain saves go on while crypto_req_ready holds the request queue full
  // with its four requests. The four packets are answered before their
  // requests are taken, so every vector must leave while the requests wait.
  task automatic requests_held();
    longint requests = u_crypto.requests;
    longint taken = u_sink.taken;
    int     first = sb.ring.arrivals;
    int     waited = 0;
    packet  tunnels [4];

    u_crypto.ready_percent = 0;
    u_sink.ready_percent = 100;
    for (int i = 0; i < 4; i++) begin
      tunnels[i] = make.tunnel(78, 1'b1);
      send(tunnels[i]);
    end
    wait_sent();
    pkt_cycles(60);
    for (int i = 0; i < 4; i++) u_crypto.answer_ahead(tag_of_arrival(first + i), tunnels[i]);
    plain_traffic(60);
    while (u_sink.taken - taken < 64) begin
      @(posedge pkt_clk);
      if (++waited > 4000) begin
        fail($sformatf("%0d of 64 vectors taken while four crypto requests wait", u_sink.taken - taken));
        break;
      end
    end
    if (u_crypto.requests != requests || !crypto_req_valid) fail("crypto requests not held");
    u_crypto.ready_percent = 100;
    drain("crypto requests held");
  endtask

  // With the ring full, each vector taken frees its own context and no other.
  // One vector is taken at a time, and the next packet fills the freed context
  // and ends its first pass before the following one, so the head passes every
  // context while the context behind it holds the newest packet.
  task automatic step_full_ring();
    longint accepted = u_source.accepted;

    u_crypto.latency = 20;
    u_sink.ready_percent = 100;
    u_sink.credits = 0;
    plain_traffic(CONTEXTS);
    wait_accepted(accepted + CONTEXTS);
    pkt_cycles(40);
    for (int step = 0; step < CONTEXTS; step++) begin
      if (step % 4 == 3) send(make.tunnel(78, 1'b1));
      else send(make.vlan_packet(make.random.chance(50), 96));
      u_sink.credits = 1;
      wait_accepted(accepted + CONTEXTS + step + 1);
      pkt_cycles(48);
      if (u_sink.credits != 0) fail("full ring: head vector not offered");
    end
    u_sink.credits = -1;
    drain("full ring taken one at a time");
  endtask

  task automatic run_backpressure();
    engine_enables();
    fill_contexts(1'b0);
    single_beat_ring();
    step_full_ring();
    requests_held();
    u_crypto.latency = 300;
    fill_contexts(1'b1);
    check_registers("after a full ring");

    // Random stalls on every port and slow, reordered returns
    u_source.gap_percent = 20;
    u_sink.ready_percent = 30;
    u_crypto.ready_percent = 40;
    u_crypto.latency = 40;
    u_crypto.latency_spread = 200;
    u_crypto.beat_gap_percent = 25;
    traffic(500);
    drain("random back-pressure", 60000);
    check_registers("after random back-pressure");

    // Slow returns in order
    defaults();
    u_crypto.latency = 700;
    for (int i = 0; i < 300; i++) begin
      if (i % 2 == 0) send(make.tunnel(make.random.range(20, 96), make.random.chance(50)));
      else send(make.any_packet());
    end
    drain("slow returns", 60000);
    check_registers("after slow returns");
  endtask

  // RESUME LATENCY
  // The specification's five cycles after the last transition, seen from the
  // last return beat
  function automatic int latency_bound(int transitions, int beats);
    return RETURN_TO_FIRST_TRANSITION + (beats == 1 ? 1 : 0) + 2 * (transitions - 1) + 5;
  endfunction

  task automatic run_latency();
    int worst [5];
    foreach (worst[t]) worst[t] = -1;
    u_crypto.latency = 12;
    for (int i = 0; i < 12; i++) begin
      packet      item;
      pass_result first;
      pass_result second;
      int         measured;
      int         beats;
      case (i % 3)
        0: item = make.tunnel(78, 1'b1);
        1: item = make.tunnel(78, 1'b0);
        default: item = make.esp_transport(make.random.word(), 64);
      endcase
      first = parse(graph, item.first_bytes(), graph.start_state, graph.start_lookahead, 1'b0, 1'b0, 8'h00);
      second = parse(graph, item.inner_bytes(), first.next_state, first.next_lookahead, 1'b1,
                     first.trailer, item.next_header);
      beats = (item.inner.size() + 63) / 64;
      send(item);
      drain("single resume");
      measured = int'(u_sink.valid_rise_cycle - u_crypto.last_beat_cycle);
      if (measured > worst[second.transitions]) worst[second.transitions] = measured;
      if (measured > latency_bound(second.transitions, beats))
        fail($sformatf("resume of %0d transitions: vec_out_valid %0d cycles after the last return beat, limit %0d",
                       second.transitions, measured, latency_bound(second.transitions, beats)));
    end
    for (int t = 1; t < 5; t++) begin
      if (worst[t] >= 0) $display("FIGURE resume_latency_%0d_transitions %0d", t, worst[t]);
    end
    $display("FIGURE resume_latency %0d", worst[4]);
    if (worst[4] < 0) fail("bench: no resume of four transitions measured");
  endtask

`ifdef RESUME_PROBE
  // RESUME PROBE
  // The sign-off bench keeps to the ports, so this probe into the resume
  // engines is compiled only for the latency check. It samples on the falling
  // edge, when the cycle's values have settled and the vector on vec_out is
  // still the head of the ring.
  int       resume_latency_limit = 5;
  longint   resume_end [256];        // cycle of the last transition, by tag
  longint   output_busy = -1;        // last cycle with a vector valid
  longint   output_stalled = -1;     // last cycle with vec_out_ready low
  bit       vector_new = 1'b1;       // a valid vector in this cycle is a new one
  bit [7:0] head_tag;
  longint   head_end;
  int       resume_measured = 0;
  int       resume_worst = -1;
  string    resume_worst_vector = "";

  initial begin
    void'($value$plusargs("resume_latency_limit=%d", resume_latency_limit));
    foreach (resume_end[t]) resume_end[t] = -1;
  end

  always @(negedge pkt_clk) begin
    if (!pkt_rst_n) begin
      foreach (resume_end[t]) resume_end[t] = -1;
      vector_new = 1'b1;
    end else begin
      // Last transitions of both resume engines
      if (dut.u_pe2.u_loop.result_valid)
        resume_end[dut.u_pe2.u_io.tag[dut.u_pe2.u_loop.result_buffer]] = pkt_cycle;
      if (dut.u_pe3.u_loop.result_valid)
        resume_end[dut.u_pe3.u_io.tag[dut.u_pe3.u_loop.result_buffer]] = pkt_cycle;

      // First cycle of each vector, measured without contention only
      if (vec_out_valid && vector_new && sb.in_use() > 0) begin
        head_tag = sb.ring.in_flight[0].tag();
        head_end = resume_end[head_tag];
        resume_end[head_tag] = -1;
        if (head_end >= 0 && output_busy < head_end && output_stalled < head_end && vec_out_ready) begin
          resume_measured++;
          if (pkt_cycle - head_end > resume_worst) begin
            resume_worst = int'(pkt_cycle - head_end);
            resume_worst_vector = $sformatf("arrival %0d (tag %02h)", sb.ring.in_flight[0].arrival, head_tag);
          end
        end
      end

      if (vec_out_valid) output_busy = pkt_cycle;
      if (!vec_out_ready) output_stalled = pkt_cycle;
      vector_new = !vec_out_valid || vec_out_ready;
    end
  end

  task automatic report_resume_probe();
    if (resume_measured == 0) begin
      fail("bench: no resumed vector without contention was measured");
      return;
    end
    $display("FIGURE resume_to_out_max %0d", resume_worst);
    $display("FIGURE resume_to_out_vectors %0d", resume_measured);
    if (resume_worst > resume_latency_limit)
      fail($sformatf("vec_out_valid %0d cycles after the resume engine's last transition for %s, limit %0d",
                     resume_worst, resume_worst_vector, resume_latency_limit));
  endtask
`endif

  // MODEL COUNTEREXAMPLES
  task automatic pulse_packet_reset();
    @(posedge pkt_clk);
    #0.1;
    pkt_rst_n = 1'b0;
    halt_packet_side(1'b1);
    sb.reset();
    pkt_cycles(3);
    #0.1;
    pkt_rst_n = 1'b1;
    halt_packet_side(1'b0);
  endtask

  task automatic restart_packet_domain();
    pulse_packet_reset();
    ahb_cycles(17);
    configure(graph);
  endtask

  task automatic run_models();
    packet     item;
    packet     earlier;
    bit [7:0]  noise [$];
    bit [7:0]  tag;
    longint    sent_cycle;
    longint    request_delay = -1;
    longint    taken;
    longint    returns;
    int        waited;

    for (int i = 0; i < 60; i++) noise.push_back(make.random.octet());

    // 1: a return for a context that is still parsing
    restart_packet_domain();
    item = make.tunnel(78, 1'b1);
    send(item);
    wait_sent();
    u_crypto.inject(tag_of_arrival(0), noise, 1'b0, 8'h00, u_crypto.DROP_WHILE_PARSING);
    drain("counterexample 1");
    check_registers("after counterexample 1");
    if (sb.ring.drop_count != 1) fail("bench: counterexample 1 return not dropped");

    // 2: a job from before pkt_rst_n, returned before any new packet
    restart_packet_domain();
    u_crypto.latency = 1000;
    item = make.tunnel(78, 1'b1);
    send(item);
    wait_request(u_crypto.requests + 1);
    tag = u_crypto.last_request_tag;
    pulse_packet_reset();
    returns = u_crypto.returns;
    u_crypto.inject(tag, item.inner, 1'b0, 8'h00, u_crypto.DROP);
    taken = u_sink.taken;
    ahb_cycles(17);
    configure(graph);
    wait_returns(returns + 1);
    pkt_cycles(40);
    if (u_sink.taken != taken) fail("vector released for a return after pkt_rst_n");
    u_crypto.latency = 20;
    send(make.tunnel(78, 1'b1));
    drain("counterexample 2");
    check_registers("after counterexample 2");

    // 3: a return starting up to four cycles before the request appears,
    // after an earlier packet has left other contents in the same context
    for (int early = -1; early <= 4; early++) begin
      restart_packet_domain();
      u_crypto.latency = 20;
      u_crypto.ready_percent = 100;
      earlier = make.tunnel(78, 1'b0);
      send(earlier);
      drain("counterexample 3, earlier packet");
      plain_traffic(CONTEXTS - 1);
      drain("counterexample 3, one lap");

      u_crypto.ready_percent = 0;
      item = make.tunnel(78, 1'b1);
      send(item);
      wait_sent();
      sent_cycle = pkt_cycle;
      tag = tag_of_arrival(sb.ring.arrivals - 1);
      if (early < 0) begin
        waited = 0;
        while (!crypto_req_valid && waited < 1000) begin
          @(posedge pkt_clk);
          waited++;
        end
        request_delay = pkt_cycle - sent_cycle;
        $display("FIGURE request_delay %0d", request_delay);
      end else begin
        while (pkt_cycle < sent_cycle + request_delay - early) @(posedge pkt_clk);
        if (crypto_req_valid && early > 0) fail("bench: crypto request earlier than calibrated");
        returns = u_crypto.returns;
        u_crypto.inject(tag, item.inner, 1'b0, 8'h00, u_crypto.EITHER);
        wait_returns(returns + 1);
      end
      u_crypto.ready_percent = 100;
      drain("counterexample 3");
      check_registers($sformatf("after counterexample 3, return %0d cycles early", early));
    end
  endtask

  // RANDOM TRAFFIC
  task automatic run_random();
    bit [7:0]  states [$];
    bit [7:0]  noise [$];
    used_states(states);
    for (int i = 0; i < 40; i++) noise.push_back(make.random.octet());
    u_source.gap_percent = 10;
    u_sink.ready_percent = 70;
    u_crypto.ready_percent = 80;
    u_crypto.latency = 25;
    u_crypto.latency_spread = 50;
    u_crypto.beat_gap_percent = 10;
    u_crypto.error_every = 9;
    u_ahb.busy_idle = 1'b1;
    traffic(700);

    // Table reads under traffic
    while (!u_source.idle()) begin
      int       engine = make.random.below(4);
      bit [7:0] state = states[make.random.below(states.size())];
      int       word = make.random.below(4);
      u_ahb.write(engine_word(engine, WORD_LOAD), {24'd0, state});
      u_ahb.expect_read(engine_word(engine, WORD_MATCH + word), graph.match_row[state][32*word +: 32],
                        "match row loaded under traffic");
      forget_staging(engine);
      if (sb.in_use() < 48) begin
        int far = sb.ring.arrivals + 64;
        bit lap = make.random.chance(50);
        u_crypto.inject({lap, 7'(far % CONTEXTS)}, noise, 1'b0, 8'h00, u_crypto.DROP);
      end
    end
    drain("random traffic", 60000);
    check_registers("after random traffic");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    foreach (staged_known[e, w]) staged_known[e][w] = 1'b0;
    graph = build();
    make = new(64'(seed));
    u_source.random = new(64'(seed) + 64'd101);
    u_crypto.random = new(64'(seed) + 64'd202);
    u_sink.random = new(64'(seed) + 64'd303);
    sb = new(graph);
    defaults();
    $display("run %s seed %0d period %0.4f ns", test_name, seed, period_ns);

    startup();
    case (test_name)
      "workload":      run_workload();
      "resets":        run_resets();
      "crypto_errors": run_crypto_errors();
      "runts":         run_runts();
      "esp":           run_esp();
      "ipv6":          run_ipv6();
      "table_update":  run_table_update();
      "backpressure":  run_backpressure();
      "latency":       run_latency();
      "random":        run_random();
      "models":        run_models();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
`ifdef RESUME_PROBE
    report_resume_probe();
`endif

    $display("FIGURE vectors %0d", u_sink.taken);
    $display("FIGURE ahb_longest_wait %0d", u_ahb.longest_wait);
    $display("FIGURE cycles %0d", pkt_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

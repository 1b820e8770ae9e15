// Top level of the packet header parser: four parse engines and the context logic around them.
module mpp_top (
  // CLOCKS AND RESETS
  input  logic         pkt_clk,
  input  logic         ahb_clk,
  input  logic         pkt_rst_n,
  input  logic         ahb_rst_n,

  // PACKET IN
  input  logic         pkt_in_tvalid,
  output logic         pkt_in_tready,
  input  logic [511:0] pkt_in_tdata,
  input  logic [63:0]  pkt_in_tkeep,
  input  logic         pkt_in_tlast,

  // VECTOR OUT
  output logic         vec_out_valid,
  input  logic         vec_out_ready,
  output logic [511:0] vec_out_data,
  output logic [31:0]  vec_out_cvalid,
  output logic [7:0]   vec_out_status,

  // CRYPTO REQUEST
  output logic         crypto_req_valid,
  input  logic         crypto_req_ready,
  output logic [7:0]   crypto_req_tag,
  output logic [6:0]   crypto_req_offset,

  // CRYPTO RETURN
  input  logic         crypto_rsp_tvalid,
  output logic         crypto_rsp_tready,
  input  logic [511:0] crypto_rsp_tdata,
  input  logic [63:0]  crypto_rsp_tkeep,
  input  logic         crypto_rsp_tlast,
  input  logic [7:0]   crypto_rsp_tid,
  input  logic [8:0]   crypto_rsp_tuser,

  // CONFIGURATION
  input  logic         ahb_hsel,
  input  logic [19:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,        // chains 16 to 19 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  localparam int OUTPUT_ENTRIES = 3;

  // RESETS
  logic pkt_rst;
  logic ahb_rst;
  logic engine_rst_n;

  // PARTITION BUSES
  logic [3:0]        in_valid;
  logic [3:0]        in_ready;
  logic [3:0]        in_first;
  logic [3:0]        in_last;
  logic [3:0][255:0] in_data;
  logic [3:0][6:0]   in_len;
  logic [3:0][7:0]   in_tag;
  logic [3:0][31:0]  in_state;
  logic [3:0]        out_valid;
  logic [3:0]        out_ready;
  logic [3:0]        out_last;
  logic [3:0][255:0] out_data;
  logic [3:0][15:0]  out_cvalid;
  logic [3:0][7:0]   out_tag;
  logic [3:0][31:0]  out_state;
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_ready;
  logic              cfg_write;
  logic [13:0]       cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0]        cfg_rvalid;
  logic [127:0]      cfg_rdata;

  // CONFIGURATION
  logic [3:0]        engine_enable;
  logic [3:0]        engine_open;       // enabled, or a header is held for the engine
  logic [3:0]        sender_held;
  logic [12:0]       start_state;
  logic              drop_event;
  logic              decrypt_event;
  logic              vector_event;

  // RING
  logic              allocate;
  logic [7:0]        tail_tag;
  logic [7:0]        contexts_in_use;
  logic              accept_valid;
  logic [6:0]        accept_index;
  logic              accept_waiting;
  logic              writeback_load;
  logic [6:0]        writeback_load_index;
  logic [7:0]        check_tag;
  logic              check_waiting;
  logic              check_resume;
  logic              check_fail;
  logic              release_valid;
  logic [6:0]        release_index;
  logic              release_failed;
  logic              release_grant;
  logic [7:0]        release_tag;
  logic              release_room;
  logic              direct_take;
  logic              vector_taken;

  // CONTEXT STORE
  logic              request_room;
  logic              request_push;
  logic [14:0]       request_data;
  logic              fetch_valid;
  logic [6:0]        fetch_index;
  logic              merge_read_valid;
  logic [6:0]        merge_read_index;
  logic [575:0]      read_context;
  logic              writeback_valid;
  logic [6:0]        writeback_index;
  logic [575:0]      writeback_context;

  // MERGE AND OUTPUT
  logic              mask_reserve;
  logic              mask_write;
  logic              mask_room;
  logic              mask_room_next;
  logic [1:0]        mask_lookup;
  logic [1:0][31:0]  mask_found;
  logic              direct_valid;
  logic [551:0]      direct_vector;

  // RESET SYNCHRONIZERS
  reset_sync u_pkt_reset (
    .clk         (pkt_clk),
    .rst_n_async (pkt_rst_n),
    .test_mode   (test_mode),
    .rst_sync    (pkt_rst)
  );

  reset_sync u_ahb_reset (
    .clk         (ahb_clk),
    .rst_n_async (ahb_rst_n),
    .test_mode   (test_mode),
    .rst_sync    (ahb_rst)
  );

  assign engine_rst_n = !pkt_rst;

  // CONFIGURATION UNIT
  ahb_cfg u_cfg (
    .ahb_clk         (ahb_clk),
    .ahb_rst         (ahb_rst),
    .pkt_clk         (pkt_clk),
    .pkt_rst         (pkt_rst),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .engine_enable   (engine_enable),
    .start_state     (start_state),
    .contexts_in_use (contexts_in_use),
    .drop_event      (drop_event),
    .decrypt_event   (decrypt_event),
    .vector_event    (vector_event),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata)
  );

  // PARSE ENGINES
  // An engine whose bit is cleared still takes the header already loaded for it.
  assign engine_open = engine_enable | sender_held;

  parse_engine u_pe0 (
    .pkt_clk    (pkt_clk),
    .pkt_rst_n  (engine_rst_n),
    .in_valid   (in_valid[0]),
    .in_ready   (in_ready[0]),
    .in_first   (in_first[0]),
    .in_last    (in_last[0]),
    .in_data    (in_data[0]),
    .in_len     (in_len[0]),
    .in_tag     (in_tag[0]),
    .in_state   (in_state[0]),
    .out_valid  (out_valid[0]),
    .out_ready  (out_ready[0]),
    .out_last   (out_last[0]),
    .out_data   (out_data[0]),
    .out_cvalid (out_cvalid[0]),
    .out_tag    (out_tag[0]),
    .out_state  (out_state[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_ready  (cfg_ready[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[32*0 +: 32]),
    .role       (1'b0),
    .enable     (engine_open[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  parse_engine u_pe1 (
    .pkt_clk    (pkt_clk),
    .pkt_rst_n  (engine_rst_n),
    .in_valid   (in_valid[1]),
    .in_ready   (in_ready[1]),
    .in_first   (in_first[1]),
    .in_last    (in_last[1]),
    .in_data    (in_data[1]),
    .in_len     (in_len[1]),
    .in_tag     (in_tag[1]),
    .in_state   (in_state[1]),
    .out_valid  (out_valid[1]),
    .out_ready  (out_ready[1]),
    .out_last   (out_last[1]),
    .out_data   (out_data[1]),
    .out_cvalid (out_cvalid[1]),
    .out_tag    (out_tag[1]),
    .out_state  (out_state[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_ready  (cfg_ready[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[32*1 +: 32]),
    .role       (1'b0),
    .enable     (engine_open[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  parse_engine u_pe2 (
    .pkt_clk    (pkt_clk),
    .pkt_rst_n  (engine_rst_n),
    .in_valid   (in_valid[2]),
    .in_ready   (in_ready[2]),
    .in_first   (in_first[2]),
    .in_last    (in_last[2]),
    .in_data    (in_data[2]),
    .in_len     (in_len[2]),
    .in_tag     (in_tag[2]),
    .in_state   (in_state[2]),
    .out_valid  (out_valid[2]),
    .out_ready  (out_ready[2]),
    .out_last   (out_last[2]),
    .out_data   (out_data[2]),
    .out_cvalid (out_cvalid[2]),
    .out_tag    (out_tag[2]),
    .out_state  (out_state[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_ready  (cfg_ready[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[32*2 +: 32]),
    .role       (1'b1),
    .enable     (engine_open[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  parse_engine u_pe3 (
    .pkt_clk    (pkt_clk),
    .pkt_rst_n  (engine_rst_n),
    .in_valid   (in_valid[3]),
    .in_ready   (in_ready[3]),
    .in_first   (in_first[3]),
    .in_last    (in_last[3]),
    .in_data    (in_data[3]),
    .in_len     (in_len[3]),
    .in_tag     (in_tag[3]),
    .in_state   (in_state[3]),
    .out_valid  (out_valid[3]),
    .out_ready  (out_ready[3]),
    .out_last   (out_last[3]),
    .out_data   (out_data[3]),
    .out_cvalid (out_cvalid[3]),
    .out_tag    (out_tag[3]),
    .out_state  (out_state[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_ready  (cfg_ready[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[32*3 +: 32]),
    .role       (1'b1),
    .enable     (engine_open[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // Chains 16 to 19 are stitched after placement
  assign scan_out[19:16] = 4'b0000;

  // INGRESS
  ingress u_ingress (
    .clk             (pkt_clk),
    .rst             (pkt_rst),
    .test_mode       (test_mode),
    .pkt_in_tvalid   (pkt_in_tvalid),
    .pkt_in_tready   (pkt_in_tready),
    .pkt_in_tdata    (pkt_in_tdata),
    .pkt_in_tkeep    (pkt_in_tkeep),
    .pkt_in_tlast    (pkt_in_tlast),
    .engine_enable   (engine_enable[1:0]),
    .sender_held     (sender_held[1:0]),
    .start_state     (start_state),
    .tail_tag        (tail_tag),
    .contexts_in_use (contexts_in_use),
    .allocate        (allocate),
    .in_ready        (in_ready[1:0]),
    .in_valid        (in_valid[1:0]),
    .in_first        (in_first[1:0]),
    .in_last         (in_last[1:0]),
    .in_data         (in_data[1:0]),
    .in_len          (in_len[1:0]),
    .in_tag          (in_tag[1:0]),
    .in_state        (in_state[1:0])
  );

  // RING
  ctx_ring #(
    .OUTPUT_ENTRIES (OUTPUT_ENTRIES)
  ) u_ring (
    .clk             (pkt_clk),
    .rst             (pkt_rst),
    .allocate        (allocate),
    .tail_tag        (tail_tag),
    .contexts_in_use (contexts_in_use),
    .accept_valid    (accept_valid),
    .accept_index    (accept_index),
    .accept_waiting  (accept_waiting),
    .writeback_load       (writeback_load),
    .writeback_load_index (writeback_load_index),
    .check_tag       (check_tag),
    .check_waiting   (check_waiting),
    .check_resume    (check_resume),
    .check_fail      (check_fail),
    .release_valid   (release_valid),
    .release_index   (release_index),
    .release_failed  (release_failed),
    .release_grant   (release_grant),
    .release_tag     (release_tag),
    .release_room    (release_room),
    .direct_take     (direct_take),
    .vector_taken    (vector_taken)
  );

  // CONTEXT STORE
  ctx_store u_store (
    .clk               (pkt_clk),
    .rst               (pkt_rst),
    .test_mode         (test_mode),
    .out_valid         (out_valid[1:0]),
    .out_last          (out_last[1:0]),
    .out_data          (out_data[1:0]),
    .out_cvalid        (out_cvalid[1:0]),
    .out_tag           (out_tag[1:0]),
    .out_state         (out_state[1:0]),
    .out_ready         (out_ready[1:0]),
    .writeback_valid   (writeback_valid),
    .writeback_index   (writeback_index),
    .writeback_context (writeback_context),
    .writeback_load       (writeback_load),
    .writeback_load_index (writeback_load_index),
    .accept_valid      (accept_valid),
    .accept_index      (accept_index),
    .accept_waiting    (accept_waiting),
    .request_room      (request_room),
    .request_push      (request_push),
    .request_data      (request_data),
    .fetch_valid       (fetch_valid),
    .fetch_index       (fetch_index),
    .merge_valid       (merge_read_valid),
    .merge_index       (merge_read_index),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .release_grant     (release_grant),
    .read_context      (read_context)
  );

  // CRYPTO INTERFACE
  crypto_if u_crypto (
    .clk               (pkt_clk),
    .rst               (pkt_rst),
    .test_mode         (test_mode),
    .crypto_req_valid  (crypto_req_valid),
    .crypto_req_ready  (crypto_req_ready),
    .crypto_req_tag    (crypto_req_tag),
    .crypto_req_offset (crypto_req_offset),
    .request_push      (request_push),
    .request_data      (request_data),
    .request_room      (request_room),
    .crypto_rsp_tvalid (crypto_rsp_tvalid),
    .crypto_rsp_tready (crypto_rsp_tready),
    .crypto_rsp_tdata  (crypto_rsp_tdata),
    .crypto_rsp_tkeep  (crypto_rsp_tkeep),
    .crypto_rsp_tlast  (crypto_rsp_tlast),
    .crypto_rsp_tid    (crypto_rsp_tid),
    .crypto_rsp_tuser  (crypto_rsp_tuser),
    .engine_enable     (engine_enable[3:2]),
    .sender_held       (sender_held[3:2]),
    .drop_event        (drop_event),
    .decrypt_event     (decrypt_event),
    .check_tag         (check_tag),
    .check_waiting     (check_waiting),
    .check_resume      (check_resume),
    .check_fail        (check_fail),
    .fetch_valid       (fetch_valid),
    .fetch_index       (fetch_index),
    .fetch_state       (read_context[535:512]),
    .mask_reserve      (mask_reserve),
    .mask_write        (mask_write),
    .mask_room         (mask_room),
    .mask_room_next    (mask_room_next),
    .in_ready          (in_ready[3:2]),
    .in_valid          (in_valid[3:2]),
    .in_first          (in_first[3:2]),
    .in_last           (in_last[3:2]),
    .in_data           (in_data[3:2]),
    .in_len            (in_len[3:2]),
    .in_tag            (in_tag[3:2]),
    .in_state          (in_state[3:2])
  );

  mask_buffer u_masks (
    .clk         (pkt_clk),
    .rst         (pkt_rst),
    .reserve     (mask_reserve),
    .reserve_tag (check_tag),
    .room        (mask_room),
    .room_next   (mask_room_next),
    .write       (mask_write),
    .write_mask  (read_context[575:544]),
    .lookup      (mask_lookup),
    .lookup_tag  (out_tag[3:2]),
    .lookup_mask (mask_found)
  );

  // MERGE
  merge u_merge (
    .clk               (pkt_clk),
    .rst               (pkt_rst),
    .test_mode         (test_mode),
    .out_valid         (out_valid[3:2]),
    .out_last          (out_last[3:2]),
    .out_data          (out_data[3:2]),
    .out_cvalid        (out_cvalid[3:2]),
    .out_tag           (out_tag[3:2]),
    .out_state         (out_state[3:2]),
    .out_ready         (out_ready[3:2]),
    .mask_lookup       (mask_lookup),
    .mask_found        (mask_found),
    .read_valid        (merge_read_valid),
    .read_index        (merge_read_index),
    .saved_vector      (read_context[511:0]),
    .release_tag       (release_tag),
    .release_room      (release_room),
    .direct_take       (direct_take),
    .direct_valid      (direct_valid),
    .direct_vector     (direct_vector),
    .writeback_load       (writeback_load),
    .writeback_load_index (writeback_load_index),
    .writeback_valid   (writeback_valid),
    .writeback_index   (writeback_index),
    .writeback_context (writeback_context)
  );

  // EGRESS
  egress #(
    .OUTPUT_ENTRIES (OUTPUT_ENTRIES)
  ) u_egress (
    .clk            (pkt_clk),
    .rst            (pkt_rst),
    .test_mode      (test_mode),
    .release_grant  (release_grant),
    .release_failed (release_failed),
    .read_vector    (read_context[511:0]),
    .read_mask      (read_context[575:544]),
    .read_status    (read_context[543:536]),
    .direct_valid   (direct_valid),
    .direct_vector  (direct_vector),
    .vec_out_valid  (vec_out_valid),
    .vec_out_ready  (vec_out_ready),
    .vec_out_data   (vec_out_data),
    .vec_out_cvalid (vec_out_cvalid),
    .vec_out_status (vec_out_status),
    .vector_taken   (vector_taken),
    .vector_event   (vector_event)
  );

endmodule

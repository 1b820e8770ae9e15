`timescale 1ns/1ps
// Four-state reset check of mpp_top: control outputs known after both resets.
module xcheck_tb;

  localparam real PKT_HALF_NS = 0.5208;
  localparam real AHB_HALF_NS = 1.0;
  localparam int  SETTLE_CYCLES = 10;
  localparam int  CHECK_CYCLES = 400;
  localparam int  REPORT_LIMIT = 20;

  // CLOCKS AND RESETS
  logic pkt_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic pkt_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;

  always #(PKT_HALF_NS) pkt_clk = ~pkt_clk;

  initial begin
    #0.3;
    forever #(AHB_HALF_NS) ahb_clk = ~ahb_clk;
  end

  // INPUTS AT REST
  logic         pkt_in_tvalid = 1'b0;
  logic [511:0] pkt_in_tdata = '0;
  logic [63:0]  pkt_in_tkeep = '0;
  logic         pkt_in_tlast = 1'b0;
  logic         vec_out_ready = 1'b1;
  logic         crypto_req_ready = 1'b1;
  logic         crypto_rsp_tvalid = 1'b0;
  logic [511:0] crypto_rsp_tdata = '0;
  logic [63:0]  crypto_rsp_tkeep = '0;
  logic         crypto_rsp_tlast = 1'b0;
  logic [7:0]   crypto_rsp_tid = '0;
  logic [8:0]   crypto_rsp_tuser = '0;
  logic         ahb_hsel = 1'b0;
  logic [19:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;

  // OUTPUTS
  logic         pkt_in_tready;
  logic         vec_out_valid;
  logic [511:0] vec_out_data;
  logic [31:0]  vec_out_cvalid;
  logic [7:0]   vec_out_status;
  logic         crypto_req_valid;
  logic [7:0]   crypto_req_tag;
  logic [6:0]   crypto_req_offset;
  logic         crypto_rsp_tready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [19:0]  scan_out;

  mpp_top dut (
    .pkt_clk           (pkt_clk),
    .ahb_clk           (ahb_clk),
    .pkt_rst_n         (pkt_rst_n),
    .ahb_rst_n         (ahb_rst_n),
    .pkt_in_tvalid     (pkt_in_tvalid),
    .pkt_in_tready     (pkt_in_tready),
    .pkt_in_tdata      (pkt_in_tdata),
    .pkt_in_tkeep      (pkt_in_tkeep),
    .pkt_in_tlast      (pkt_in_tlast),
    .vec_out_valid     (vec_out_valid),
    .vec_out_ready     (vec_out_ready),
    .vec_out_data      (vec_out_data),
    .vec_out_cvalid    (vec_out_cvalid),
    .vec_out_status    (vec_out_status),
    .crypto_req_valid  (crypto_req_valid),
    .crypto_req_ready  (crypto_req_ready),
    .crypto_req_tag    (crypto_req_tag),
    .crypto_req_offset (crypto_req_offset),
    .crypto_rsp_tvalid (crypto_rsp_tvalid),
    .crypto_rsp_tready (crypto_rsp_tready),
    .crypto_rsp_tdata  (crypto_rsp_tdata),
    .crypto_rsp_tkeep  (crypto_rsp_tkeep),
    .crypto_rsp_tlast  (crypto_rsp_tlast),
    .crypto_rsp_tid    (crypto_rsp_tid),
    .crypto_rsp_tuser  (crypto_rsp_tuser),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (3'd2),
    .ahb_hburst        (3'd0),
    .ahb_hprot         (4'd3),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CONTROL OUTPUTS BY CLOCK
  // The data buses (vec_out_data, vec_out_cvalid, vec_out_status,
  // crypto_req_tag, crypto_req_offset, ahb_hrdata) are qualified by these
  // and are not checked.
  logic pkt_checking = 1'b0;
  logic ahb_checking = 1'b0;
  int   pkt_checked = 0;
  int   ahb_checked = 0;
  int   unknown = 0;

  task automatic report(input string name, input string value);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $display("XCHECK %s is %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge pkt_clk) begin
    if (pkt_checking) begin
      pkt_checked++;
      if ($isunknown(pkt_in_tready))     report("pkt_in_tready", $sformatf("%b", pkt_in_tready));
      if ($isunknown(vec_out_valid))     report("vec_out_valid", $sformatf("%b", vec_out_valid));
      if ($isunknown(crypto_req_valid))  report("crypto_req_valid", $sformatf("%b", crypto_req_valid));
      if ($isunknown(crypto_rsp_tready)) report("crypto_rsp_tready", $sformatf("%b", crypto_rsp_tready));
      if ($isunknown(scan_out))          report("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge ahb_clk) begin
    if (ahb_checking) begin
      ahb_checked++;
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))     report("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // SEQUENCE
  initial begin
    repeat (8) @(posedge ahb_clk);
    #0.1;
    pkt_rst_n = 1'b1;
    #0.7;
    ahb_rst_n = 1'b1;

    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge pkt_clk);
        pkt_checking = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge ahb_clk);
        ahb_checking = 1'b1;
      end
    join

    // One register read keeps the handshake moving while outputs are watched.
    repeat (20) @(posedge ahb_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 20'h00008;
    @(posedge ahb_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (100) begin
      if (ahb_hreadyout !== 1'b1) @(posedge ahb_clk);
    end

    repeat (CHECK_CYCLES) @(posedge ahb_clk);

    if (unknown == 0 && pkt_checked > 0 && ahb_checked > 0) begin
      $display("XCHECK PASS: no X or Z on control outputs in %0d pkt_clk and %0d ahb_clk cycles", pkt_checked, ahb_checked);
    end else begin
      $display("XCHECK FAIL: %0d samples with X or Z on control outputs", unknown);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: time limit reached, %0d samples with X or Z on control outputs", unknown);
    $finish;
  end

endmodule

// AHB configuration unit: AHB-Lite subordinate, clock-domain handshake and registers.
module ahb_cfg (
  input  logic         ahb_clk,
  input  logic         ahb_rst,          // synchronized, active high (reset_sync output)
  input  logic         pkt_clk,
  input  logic         pkt_rst,          // synchronized, active high (reset_sync output)
  input  logic         ahb_hsel,
  // Every transfer is taken as a 32-bit word access, so haddr[1:0],
  // htrans[0] and the size, burst and protection attributes are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic [3:0]   engine_enable,    // CTRL[3:0], pkt domain
  output logic [12:0]  start_state,      // START[12:0], pkt domain
  input  logic [7:0]   contexts_in_use,  // STATUS[7:0]
  input  logic         drop_event,       // one-cycle pulses, pkt domain
  input  logic         decrypt_event,
  input  logic         vector_event,
  output logic [3:0]   cfg_valid,        // one per engine
  output logic         cfg_write,
  output logic [13:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ready,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata         // engine e at bits 32e+31:32e
);

  // HANDSHAKE BETWEEN THE DOMAINS

  logic        req;                      // ahb_clk
  logic [19:2] hold_addr;                // ahb_clk, stable while req is high
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ahb_seen;
  logic        flush_req;
  logic        ack;                      // pkt_clk
  logic        pkt_fresh;
  logic        flush_ack;
  logic [31:0] read_data;                // pkt_clk, stable while ack is high

  // PACKET SIDE REGISTER PORT

  logic        reg_write;
  logic [18:2] reg_addr;
  logic [12:0] reg_wdata;
  logic [31:0] reg_rdata;

  ahb_subordinate u_ahb_subordinate (
    .ahb_clk       (ahb_clk),
    .ahb_rst       (ahb_rst),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr[19:2]),
    .htrans_active (ahb_htrans[1]),
    .hwrite        (ahb_hwrite),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .req           (req),
    .hold_addr     (hold_addr),
    .hold_write    (hold_write),
    .hold_wdata    (hold_wdata),
    .ahb_seen      (ahb_seen),
    .flush_req     (flush_req),
    .ack           (ack),
    .pkt_fresh     (pkt_fresh),
    .flush_ack     (flush_ack),
    .read_data     (read_data)
  );

  cfg_access u_cfg_access (
    .pkt_clk    (pkt_clk),
    .pkt_rst    (pkt_rst),
    .req        (req),
    .hold_addr  (hold_addr),
    .hold_write (hold_write),
    .hold_wdata (hold_wdata),
    .ahb_seen   (ahb_seen),
    .flush_req  (flush_req),
    .ack        (ack),
    .pkt_fresh  (pkt_fresh),
    .flush_ack  (flush_ack),
    .read_data  (read_data),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata)
  );

  cfg_regs u_cfg_regs (
    .pkt_clk         (pkt_clk),
    .pkt_rst         (pkt_rst),
    .write           (reg_write),
    .addr            (reg_addr),
    .wdata           (reg_wdata),
    .rdata           (reg_rdata),
    .engine_enable   (engine_enable),
    .start_state     (start_state),
    .contexts_in_use (contexts_in_use),
    .drop_event      (drop_event),
    .decrypt_event   (decrypt_event),
    .vector_event    (vector_event)
  );

endmodule

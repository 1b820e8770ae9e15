// Packet half of the configuration handshake, with register and engine word access.
module cfg_access (
  input  logic         pkt_clk,
  input  logic         pkt_rst,
  input  logic         req,
  input  logic [19:2]  hold_addr,
  input  logic         hold_write,
  input  logic [31:0]  hold_wdata,
  input  logic         ahb_seen,
  input  logic         flush_req,
  output logic         ack,
  output logic         pkt_fresh,
  output logic         flush_ack,
  output logic [31:0]  read_data,
  output logic         reg_write,
  output logic [18:2]  reg_addr,
  output logic [12:0]  reg_wdata,
  input  logic [31:0]  reg_rdata,
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [13:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ready,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SEND,
    RESPONSE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        ahb_seen_sync;
  logic        flush_req_sync;
  logic        start;
  logic [19:2] addr;
  logic        write;
  logic [31:0] wdata;
  logic [1:0]  engine;

  // SYNCHRONIZERS

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (pkt_clk),
    .rst      (pkt_rst),
    .async_in (req),
    .sync_out (req_sync)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ahb_seen_sync (
    .clk      (pkt_clk),
    .rst      (pkt_rst),
    .async_in (ahb_seen),
    .sync_out (ahb_seen_sync)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_flush_req_sync (
    .clk      (pkt_clk),
    .rst      (pkt_rst),
    .async_in (flush_req),
    .sync_out (flush_req_sync)
  );

  // RESET HANDSHAKES

  // pkt_fresh also keeps this side disarmed: it clears only while req is
  // seen low, so no request raised before the reset is ever performed.
  always_ff @(posedge pkt_clk) begin
    if (pkt_rst) begin
      pkt_fresh <= 1'b1;
    end else if (ahb_seen_sync && !req_sync) begin
      pkt_fresh <= 1'b0;
    end
  end

  always_ff @(posedge pkt_clk) begin
    if (pkt_rst) begin
      flush_ack <= 1'b0;
    end else if (!flush_req_sync) begin
      flush_ack <= 1'b0;
    end else if (state == IDLE && !req_sync) begin
      flush_ack <= 1'b1;
    end
  end

  // ACCESS SEQUENCE

  assign start = state == IDLE && req_sync && !pkt_fresh && !flush_req_sync && !flush_ack;

  assign engine = addr[17:16];

  always_ff @(posedge pkt_clk) begin
    if (pkt_rst) begin
      state     <= IDLE;
      ack       <= 1'b0;
      cfg_valid <= '0;
    end else begin
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (addr[19]) begin
            state <= SEND;
          end else begin
            state <= ACKNOWLEDGE;
            ack   <= 1'b1;
          end
        end

        SEND: begin
          if (cfg_ready[engine]) begin
            state             <= RESPONSE;
            cfg_valid[engine] <= 1'b1;
          end
        end

        RESPONSE: begin
          if (cfg_rvalid[engine]) begin
            state <= ACKNOWLEDGE;
            ack   <= 1'b1;
          end
        end

        // ACKNOWLEDGE, and any unused code
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // CAPTURED TRANSFER

  // The held fields are stable from before req rises until ack is seen, so
  // they are taken once, in the cycle that starts the access.
  always_ff @(posedge pkt_clk) begin
    if (start) begin
      addr  <= hold_addr;
      write <= hold_write;
      wdata <= hold_wdata;
    end
  end

  always_ff @(posedge pkt_clk) begin
    if (state == DECODE && !addr[19] && !write) begin
      read_data <= reg_rdata;
    end else if (state == RESPONSE && cfg_rvalid[engine] && !write) begin
      read_data <= cfg_rdata[32 * engine +: 32];
    end
  end

  // REGISTER AND ENGINE PORTS

  assign reg_write = state == DECODE && !addr[19] && write;
  assign reg_addr  = addr[18:2];
  assign reg_wdata = wdata[12:0];

  assign cfg_write = write;
  assign cfg_addr  = addr[15:2];
  assign cfg_wdata = wdata;

endmodule

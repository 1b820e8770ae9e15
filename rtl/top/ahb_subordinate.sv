// AHB-Lite subordinate and the AHB half of the configuration handshake.
module ahb_subordinate (
  input  logic        ahb_clk,
  input  logic        ahb_rst,
  input  logic        hsel,
  input  logic [19:2] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        req,
  output logic [19:2] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  output logic        ahb_seen,
  output logic        flush_req,
  input  logic        ack,
  input  logic        pkt_fresh,
  input  logic        flush_ack,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   fresh_sync;
  logic   flush_ack_sync;
  logic   flush_wait;          // until flush_ack is seen low again
  logic   transfer;
  logic   request_allowed;

  // SYNCHRONIZERS

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (ahb_clk),
    .rst      (ahb_rst),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_fresh_sync (
    .clk      (ahb_clk),
    .rst      (ahb_rst),
    .async_in (pkt_fresh),
    .sync_out (fresh_sync)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_flush_ack_sync (
    .clk      (ahb_clk),
    .rst      (ahb_rst),
    .async_in (flush_ack),
    .sync_out (flush_ack_sync)
  );

  // TRANSFER CONTROL

  assign transfer = hsel && htrans_active && hready;

  assign request_allowed = !flush_req && !flush_wait && !ahb_seen && !ack_sync;

  always_ff @(posedge ahb_clk) begin
    if (ahb_rst) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      req       <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          hresp <= 1'b0;
          if (transfer) begin
            state     <= DATA;
            hreadyout <= 1'b0;
          end else begin
            state <= IDLE;
          end
        end

        DATA: begin
          if (fresh_sync) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (request_allowed) begin
            state <= WAIT;
            req   <= 1'b1;
          end
        end

        WAIT: begin
          if (fresh_sync) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            req   <= 1'b0;
          end else if (ack_sync) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            req       <= 1'b0;
          end
        end

        // ERROR_FIRST, and any unused code
        default: begin
          state     <= ERROR_SECOND;
          hreadyout <= 1'b1;
          req       <= 1'b0;
        end
      endcase
    end
  end

  // HELD TRANSFER

  // No reset here: after a reset of this side the packet side may still be
  // sampling the fields of a request that the reset cut.
  always_ff @(posedge ahb_clk) begin
    if (!ahb_rst && (state == IDLE || state == ERROR_SECOND) && transfer) begin
      hold_addr  <= haddr;
      hold_write <= hwrite;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (state == DATA) begin
      hold_wdata <= hwdata;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (state == WAIT && ack_sync) begin
      hrdata <= read_data;
    end
  end

  // PACKET RESET HANDSHAKE

  always_ff @(posedge ahb_clk) begin
    if (ahb_rst) begin
      ahb_seen <= 1'b0;
    end else if (!fresh_sync) begin
      ahb_seen <= 1'b0;
    end else if (!req) begin
      ahb_seen <= 1'b1;
    end
  end

  // FLUSH OF AN ABANDONED REQUEST

  // A request dropped without its acknowledge may still be in progress on
  // the packet side, so no new one is raised until that side reports idle.
  // An ERROR needs this as well as a reset, because pkt_fresh can be cleared
  // on an ahb_seen left over from an earlier packet reset.
  always_ff @(posedge ahb_clk) begin
    if (ahb_rst || (state == WAIT && fresh_sync)) begin
      flush_req  <= 1'b1;
      flush_wait <= 1'b1;
    end else begin
      if (flush_ack_sync) begin
        flush_req <= 1'b0;
      end
      if (!flush_req && !flush_ack_sync) begin
        flush_wait <= 1'b0;
      end
    end
  end

endmodule

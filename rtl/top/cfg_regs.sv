// Configuration registers and event counters of the packet domain.
module cfg_regs (
  input  logic        pkt_clk,
  input  logic        pkt_rst,
  input  logic        write,
  input  logic [18:2] addr,
  input  logic [12:0] wdata,
  output logic [31:0] rdata,
  output logic [3:0]  engine_enable,
  output logic [12:0] start_state,
  input  logic [7:0]  contexts_in_use,
  input  logic        drop_event,
  input  logic        decrypt_event,
  input  logic        vector_event
);

  localparam logic [18:2] CTRL          = 17'd0;
  localparam logic [18:2] START         = 17'd1;
  localparam logic [18:2] STATUS        = 17'd2;
  localparam logic [18:2] DROP_COUNT    = 17'd3;
  localparam logic [18:2] DECRYPT_COUNT = 17'd4;
  localparam logic [18:2] VECTOR_COUNT  = 17'd5;

  logic [31:0] drop_count;
  logic [31:0] decrypt_count;
  logic [31:0] vector_count;

  // WRITABLE REGISTERS

  always_ff @(posedge pkt_clk) begin
    if (pkt_rst) begin
      engine_enable <= '0;
      start_state   <= '0;
    end else if (write) begin
      if (addr == CTRL) begin
        engine_enable <= wdata[3:0];
      end
      if (addr == START) begin
        start_state <= wdata[12:0];
      end
    end
  end

  // COUNTERS

  always_ff @(posedge pkt_clk) begin
    if (pkt_rst) begin
      drop_count <= '0;
    end else if (drop_event) begin
      drop_count <= drop_count + 32'd1;
    end
  end

  always_ff @(posedge pkt_clk) begin
    if (pkt_rst) begin
      decrypt_count <= '0;
    end else if (decrypt_event) begin
      decrypt_count <= decrypt_count + 32'd1;
    end
  end

  always_ff @(posedge pkt_clk) begin
    if (pkt_rst) begin
      vector_count <= '0;
    end else if (vector_event) begin
      vector_count <= vector_count + 32'd1;
    end
  end

  // READ SELECT

  always_comb begin
    case (addr)
      CTRL:          rdata = {28'd0, engine_enable};
      START:         rdata = {19'd0, start_state};
      STATUS:        rdata = {24'd0, contexts_in_use};
      DROP_COUNT:    rdata = drop_count;
      DECRYPT_COUNT: rdata = decrypt_count;
      VECTOR_COUNT:  rdata = vector_count;
      default:       rdata = '0;
    endcase
  end

endmodule

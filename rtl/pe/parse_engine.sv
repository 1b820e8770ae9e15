// Parse engine partition: two packet slots on a shared two-stage transition loop.
module parse_engine #(
  parameter int EXTRACTORS = 6     // 6 to 12
) (
  input  logic         pkt_clk,
  input  logic         pkt_rst_n,

  // BEAT BUS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         in_last,    // the beat count follows from in_first and in_len
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] in_data,
  input  logic [6:0]   in_len,
  input  logic [7:0]   in_tag,
  input  logic [31:0]  in_state,

  // RESULT BUS
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [255:0] out_data,
  output logic [15:0]  out_cvalid,
  output logic [7:0]   out_tag,
  output logic [31:0]  out_state,

  // CONFIGURATION
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [13:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  input  logic         role,
  input  logic         enable,

  // TEST
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,    // used once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // The chains are stitched after placement.
  assign scan_out = 4'b0000;

  // RESET
  logic reset;

  always_ff @(posedge pkt_clk) begin
    reset <= ~pkt_rst_n;
  end

  // IO
  logic [255:0]    beat_data;
  logic [8:0]      beat_write;
  logic [2:0][6:0] buffer_length;
  logic [2:0][1:0] buffer_beats;
  logic [2:0][7:0] buffer_next_header;
  logic            next_valid;
  logic [1:0]      next_buffer;
  logic [7:0]      next_state;
  logic [4:0]      next_lookahead;
  logic            next_trailer;
  logic            start_take;
  logic            can_send;
  logic            result_valid;
  logic [1:0]      result_buffer;
  logic [31:0]     result_state;
  logic            result_second;
  logic [255:0]    result_data;
  logic [15:0]     result_cvalid;

  pe_io u_io (
    .clk                (pkt_clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .role               (role),
    .enable             (enable),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_first           (in_first),
    .in_data            (in_data),
    .in_len             (in_len),
    .in_tag             (in_tag),
    .in_state           (in_state),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_last           (out_last),
    .out_data           (out_data),
    .out_cvalid         (out_cvalid),
    .out_tag            (out_tag),
    .out_state          (out_state),
    .beat_data          (beat_data),
    .beat_write         (beat_write),
    .buffer_length      (buffer_length),
    .buffer_beats       (buffer_beats),
    .buffer_next_header (buffer_next_header),
    .next_valid         (next_valid),
    .next_buffer        (next_buffer),
    .next_state         (next_state),
    .next_lookahead     (next_lookahead),
    .next_trailer       (next_trailer),
    .start_take         (start_take),
    .can_send           (can_send),
    .result_valid       (result_valid),
    .result_buffer      (result_buffer),
    .result_state       (result_state),
    .result_second      (result_second),
    .result_data        (result_data),
    .result_cvalid      (result_cvalid)
  );

  // WINDOW
  logic [1:0]   stage_buffer;
  logic [6:0]   stage_offset;
  logic [4:0]   stage_lookahead;
  logic         stage_trailer;
  logic [32:0]  window_in_header;
  logic [263:0] window;
  logic [32:0]  window_valid;
  logic [15:0]  lookahead;
  logic         lookahead_valid;
  logic         stall;
  logic         extract_byte32;

  pe_window u_window (
    .clk                (pkt_clk),
    .test_mode          (test_mode),
    .beat_data          (beat_data),
    .beat_write         (beat_write),
    .buffer_length      (buffer_length),
    .buffer_beats       (buffer_beats),
    .buffer_next_header (buffer_next_header),
    .stage_buffer       (stage_buffer),
    .stage_offset       (stage_offset),
    .stage_lookahead    (stage_lookahead),
    .stage_trailer      (stage_trailer),
    .extract_byte32     (extract_byte32),
    .window_in_header   (window_in_header),
    .window             (window),
    .window_valid       (window_valid),
    .lookahead          (lookahead),
    .lookahead_valid    (lookahead_valid),
    .stall              (stall)
  );

  // TABLES
  logic         table_enable;
  logic [7:0]   table_address;
  logic         rule_write;
  logic         extract_write;
  logic [127:0] match_data;
  logic [63:0]  next_data;
  logic [255:0] extract_data;
  logic [127:0] match_row;
  logic [63:0]  next_row;
  logic [255:0] extract_row;

  ram_match u_match (
    .clk        (pkt_clk),
    .enable     (table_enable),
    .write      (rule_write),
    .address    (table_address),
    .write_data (match_data),
    .read_data  (match_row)
  );

  ram_next u_next (
    .clk        (pkt_clk),
    .enable     (table_enable),
    .write      (rule_write),
    .address    (table_address),
    .write_data (next_data),
    .read_data  (next_row)
  );

  ram_extract u_extract_table (
    .clk        (pkt_clk),
    .enable     (table_enable),
    .write      (extract_write),
    .address    (table_address[7:2]),
    .write_data (extract_data),
    .read_data  (extract_row)
  );

  // LOOP
  logic       table_access;
  logic       start_hold;
  logic [7:0] loop_address;
  logic       loop_read;
  logic       loop_idle;
  logic       phase;
  logic       extract_enable;
  logic       extract_keep;
  logic       extract_first;

  pe_loop u_loop (
    .clk              (pkt_clk),
    .reset            (reset),
    .role             (role),
    .match_row        (match_row),
    .next_row         (next_row),
    .length_row       (extract_row[207:192]),
    .window_in_header (window_in_header),
    .window           (window),
    .lookahead        (lookahead),
    .lookahead_valid  (lookahead_valid),
    .stall            (stall),
    .start_hold       (start_hold),
    .next_valid       (next_valid),
    .next_buffer      (next_buffer),
    .next_state       (next_state),
    .next_lookahead   (next_lookahead),
    .next_trailer     (next_trailer),
    .start_take       (start_take),
    .can_send         (can_send),
    .result_valid     (result_valid),
    .result_buffer    (result_buffer),
    .result_state     (result_state),
    .table_access     (table_access),
    .loop_address     (loop_address),
    .loop_read        (loop_read),
    .loop_idle        (loop_idle),
    .phase            (phase),
    .stage_buffer     (stage_buffer),
    .stage_offset     (stage_offset),
    .stage_lookahead  (stage_lookahead),
    .stage_trailer    (stage_trailer),
    .extract_enable   (extract_enable),
    .extract_keep     (extract_keep),
    .extract_first    (extract_first)
  );

  // EXTRACT
  pe_extract #(
    .EXTRACTORS (EXTRACTORS)
  ) u_extract (
    .clk            (pkt_clk),
    .test_mode      (test_mode),
    .extract_row    (extract_row),
    .extract_byte32 (extract_byte32),
    .window         (window),
    .window_valid   (window_valid),
    .phase          (phase),
    .extract_enable (extract_enable),
    .extract_keep   (extract_keep),
    .extract_first  (extract_first),
    .result_second  (result_second),
    .result_data    (result_data),
    .result_cvalid  (result_cvalid)
  );

  // CONFIGURATION
  pe_cfg u_cfg (
    .clk           (pkt_clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .loop_address  (loop_address),
    .loop_read     (loop_read),
    .loop_idle     (loop_idle),
    .table_access  (table_access),
    .start_hold    (start_hold),
    .table_enable  (table_enable),
    .table_address (table_address),
    .rule_write    (rule_write),
    .extract_write (extract_write),
    .match_data    (match_data),
    .next_data     (next_data),
    .extract_data  (extract_data),
    .match_row     (match_row),
    .next_row      (next_row),
    .extract_row   (extract_row)
  );

endmodule

// Table access from the configuration bus through the staging registers.
module pe_cfg (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // CONFIGURATION BUS
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [13:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // LOOP
  input  logic [7:0]   loop_address,
  input  logic         loop_read,
  input  logic         loop_idle,
  output logic         table_access,
  output logic         start_hold,

  // TABLE PINS
  output logic         table_enable,
  output logic [7:0]   table_address,
  output logic         rule_write,
  output logic         extract_write,
  output logic [127:0] match_data,
  output logic [63:0]  next_data,
  output logic [255:0] extract_data,
  input  logic [127:0] match_row,
  input  logic [63:0]  next_row,
  input  logic [255:0] extract_row
);

  // PIN REGISTERS
  logic        request;
  logic        request_write;
  logic [13:0] word;
  logic [31:0] write_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  // The fields stay with a commit that waits for the loop.
  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      word <= cfg_addr;
      write_value <= cfg_wdata;
    end
  end

  // DECODE
  logic       low_word;
  logic [3:0] word_index;
  logic       commit_request;
  logic       commit_waiting;      // a commit waits for the passes in flight
  logic       commit;
  logic       load;

  assign low_word = word[13:4] == 10'd0;
  assign word_index = word[3:0];
  assign commit_request = request && request_write && word == 14'd16;
  assign load = request && request_write && word == 14'd17;

  // COMMIT
  // A commit is made only with both slots empty, and no pass starts while it waits, so every pass
  // reads the rows wholly from before or wholly from after it.
  assign start_hold = commit_request | commit_waiting;
  assign commit = start_hold & loop_idle;
  assign table_access = commit | load;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_waiting <= 1'b0;
    end else begin
      commit_waiting <= start_hold & ~loop_idle;
    end
  end

  // TABLE PINS
  // A load takes the table cycle from the slot in Stage B, which then reads again.
  assign table_enable = table_access | loop_read;
  assign table_address = table_access ? write_value[7:0] : loop_address;
  assign rule_write = commit & write_value[8];
  assign extract_write = commit & write_value[9];

  // STAGING REGISTERS
  // Words 0 to 3 match, 4 and 5 next, 8 to 15 extract, kept as one row of 16 words.
  logic [31:0] staging [16];
  logic        load_capture;
  logic [31:0] loaded_row [16];

  always_ff @(posedge clk) begin
    if (reset) begin
      load_capture <= 1'b0;
    end else begin
      load_capture <= load;
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      loaded_row[index] = match_row[32 * index +: 32];
    end
    for (int index = 0; index < 2; index++) begin
      loaded_row[4 + index] = next_row[32 * index +: 32];
    end
    loaded_row[6] = '0;
    loaded_row[7] = '0;
    for (int index = 0; index < 8; index++) begin
      loaded_row[8 + index] = extract_row[32 * index +: 32];
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_staging
    if (index != 6 && index != 7) begin : g_word
      logic word_write;
      logic gated_clk;

      assign word_write = request && request_write && low_word && word_index == 4'(index);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (word_write | load_capture),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      logic [31:0] held;

      always_ff @(posedge gated_clk) begin
        held <= load_capture ? loaded_row[index] : write_value;
      end

      assign staging[index] = held;
    end else begin : g_gap
      assign staging[index] = '0;
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      match_data[32 * index +: 32] = staging[index];
    end
    for (int index = 0; index < 2; index++) begin
      next_data[32 * index +: 32] = staging[4 + index];
    end
    for (int index = 0; index < 8; index++) begin
      extract_data[32 * index +: 32] = staging[8 + index];
    end
  end

  // RESPONSE
  logic        response;
  logic [31:0] read_value;

  assign response = (request & ~load & ~commit_request) | commit | load_capture;
  assign read_value = (request && !request_write && low_word) ? staging[word_index] : 32'h0000_0000;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ready <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_ready <= 1'b1;
      cfg_rvalid <= response;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_value;
  end

endmodule

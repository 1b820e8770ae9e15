// Field extractors writing the two container sets.
module pe_extract #(
  parameter int EXTRACTORS = 8
) (
  input  logic         clk,
  input  logic         test_mode,

  // TABLE ROW, STAGE A
  input  logic [255:0] extract_row,
  output logic         extract_byte32,

  // WINDOW, STAGE B
  input  logic [263:0] window,
  input  logic [32:0]  window_valid,

  // SLOTS
  input  logic         phase,
  input  logic         extract_enable,
  input  logic         extract_keep,
  input  logic         extract_first,

  // RESULT BEATS
  input  logic         result_second,
  output logic [255:0] result_data,
  output logic [15:0]  result_cvalid
);

  // COMMAND REGISTERS
  logic [12*EXTRACTORS-1:0] command;

  always_ff @(posedge clk) begin
    for (int extractor = 0; extractor < EXTRACTORS; extractor++) begin
      command[12 * extractor +: 12] <= extract_row[16 * extractor +: 12];
    end
  end

  logic [4:0] source [EXTRACTORS];
  logic [4:0] destination [EXTRACTORS];
  logic [EXTRACTORS-1:0] single;
  logic [EXTRACTORS-1:0] enabled;

  always_comb begin
    for (int extractor = 0; extractor < EXTRACTORS; extractor++) begin
      source[extractor] = command[12 * extractor +: 5];
      destination[extractor] = command[12 * extractor + 5 +: 5];
      single[extractor] = command[12 * extractor + 10];
      enabled[extractor] = command[12 * extractor + 11];
    end
  end

  // A two-byte field at source 31 reaches byte 32, past the window, which may still be loading.
  always_comb begin
    extract_byte32 = 1'b0;
    for (int extractor = 0; extractor < EXTRACTORS; extractor++) begin
      extract_byte32 = extract_byte32 | (extract_row[16 * extractor + 11] & ~extract_row[16 * extractor + 10] & (extract_row[16 * extractor +: 5] == 5'd31));
    end
  end

  // FIELD SELECT
  // Each lane carries a byte with its valid bit, shifted down to the two bytes at the source.
  logic [8:0]  lane [33];
  logic [15:0] field [EXTRACTORS];
  logic [EXTRACTORS-1:0] fire;

  always_comb begin
    for (int index = 0; index < 33; index++) begin
      lane[index] = {window_valid[index], window[8 * index +: 8]};
    end
  end

  logic [8:0] pick16 [EXTRACTORS][17];
  logic [8:0] pick8 [EXTRACTORS][9];
  logic [8:0] pick4 [EXTRACTORS][5];
  logic [8:0] pick2 [EXTRACTORS][3];
  logic [8:0] pick1 [EXTRACTORS][2];

  // The valid bits run from byte 0, so the second byte's bit covers both.
  always_comb begin
    for (int extractor = 0; extractor < EXTRACTORS; extractor++) begin
      for (int index = 0; index < 17; index++) begin
        pick16[extractor][index] = source[extractor][4] ? lane[index + 16] : lane[index];
      end
      for (int index = 0; index < 9; index++) begin
        pick8[extractor][index] = source[extractor][3] ? pick16[extractor][index + 8] : pick16[extractor][index];
      end
      for (int index = 0; index < 5; index++) begin
        pick4[extractor][index] = source[extractor][2] ? pick8[extractor][index + 4] : pick8[extractor][index];
      end
      for (int index = 0; index < 3; index++) begin
        pick2[extractor][index] = source[extractor][1] ? pick4[extractor][index + 2] : pick4[extractor][index];
      end
      for (int index = 0; index < 2; index++) begin
        pick1[extractor][index] = source[extractor][0] ? pick2[extractor][index + 1] : pick2[extractor][index];
      end
      if (single[extractor]) begin
        field[extractor] = {8'h00, pick1[extractor][0][7:0]};
        fire[extractor] = extract_enable & enabled[extractor] & pick1[extractor][0][8];
      end else begin
        field[extractor] = {pick1[extractor][0][7:0], pick1[extractor][1][7:0]};
        fire[extractor] = extract_enable & enabled[extractor] & pick1[extractor][1][8];
      end
    end
  end

  // CONTAINER SELECT
  // The highest-numbered command that fires on a container wins it.
  logic [31:0] write;
  logic [15:0] write_data [32];

  always_comb begin
    for (int container = 0; container < 32; container++) begin
      logic [EXTRACTORS-1:0] claim;
      logic [EXTRACTORS-1:0] above;
      for (int extractor = 0; extractor < EXTRACTORS; extractor++) begin
        claim[extractor] = fire[extractor] & (destination[extractor] == container[4:0]);
      end
      above = '0;
      for (int extractor = EXTRACTORS - 2; extractor >= 0; extractor--) begin
        above[extractor] = above[extractor + 1] | claim[extractor + 1];
      end
      write[container] = |claim;
      write_data[container] = '0;
      for (int extractor = 0; extractor < EXTRACTORS; extractor++) begin
        write_data[container] = write_data[container] | ({16{claim[extractor] & ~above[extractor]}} & field[extractor]);
      end
    end
  end

  // CONTAINER SETS
  logic slot;

  assign slot = ~phase;

  logic [15:0] container [2][32];
  logic [31:0] container_valid [2];

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar index = 0; index < 32; index++) begin : g_container
      logic gated_clk;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write[index] & extract_keep & (slot == 1'(set))),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      logic [15:0] held;

      always_ff @(posedge gated_clk) begin
        held <= write_data[index];
      end

      assign container[set][index] = held;
    end

    // The first transition of a pass drops the valid bits of the previous packet.
    logic [31:0] valid_bits;

    always_ff @(posedge clk) begin
      if (extract_enable && extract_keep && slot == 1'(set)) begin
        valid_bits <= write | ({32{~extract_first}} & valid_bits);
      end
    end

    assign container_valid[set] = valid_bits;
  end

  // RESULT BEATS
  // The first beat takes this transition's writes directly, the second reads the slot that ended a cycle ago.
  logic [31:0] slot_valid;
  logic [31:0] reading_valid;

  assign slot_valid = container_valid[slot];
  assign reading_valid = container_valid[phase];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      logic [15:0] first_data;
      logic        first_valid;
      first_data = write[index] ? write_data[index] : container[slot][index];
      first_valid = write[index] | (~extract_first & slot_valid[index]);
      if (result_second) begin
        result_data[16 * index +: 16] = reading_valid[index + 16] ? container[phase][index + 16] : 16'h0000;
        result_cvalid[index] = reading_valid[index + 16];
      end else begin
        result_data[16 * index +: 16] = first_valid ? first_data : 16'h0000;
        result_cvalid[index] = first_valid;
      end
    end
  end

endmodule

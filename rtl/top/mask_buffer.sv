// Saved valid masks of resuming contexts, kept by tag from state fetch to merge.
module mask_buffer #(
  parameter int ENTRIES = 8
) (
  input  logic            clk,
  input  logic            rst,

  // RESERVE AT THE TAG CHECK
  input  logic            reserve,
  input  logic [7:0]      reserve_tag,
  output logic            room,
  output logic            room_next,

  // MASK FROM THE STATE FETCH, ONE CYCLE LATER
  input  logic            write,
  input  logic [31:0]     write_mask,

  // LOOKUP AT THE FIRST RESULT BEAT
  input  logic [1:0]      lookup,
  input  logic [1:0][7:0] lookup_tag,
  output logic [1:0][31:0] lookup_mask
);

  localparam int POINTER = $clog2(ENTRIES);

  logic [ENTRIES-1:0]   valid;
  logic [7:0]           tag [ENTRIES];
  logic [31:0]          mask [ENTRIES];
  logic [POINTER-1:0]   free_index;
  logic [POINTER-1:0]   written_index;
  logic [POINTER:0]     used;
  logic [ENTRIES-1:0]   hit [2];
  logic [ENTRIES-1:0]   released;

  // FREE ENTRY
  always_comb begin
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_index = POINTER'(entry);
      end
    end
  end

  // LOOKUP
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      lookup_mask[port] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        hit[port][entry] = lookup[port] && valid[entry] && tag[entry] == lookup_tag[port];
        lookup_mask[port] |= hit[port][entry] ? mask[entry] : 32'd0;
      end
    end
  end

  assign released  = hit[0] | hit[1];
  assign room      = used < (POINTER+1)'(ENTRIES);
  assign room_next = used + (POINTER+1)'(reserve) < (POINTER+1)'(ENTRIES);

  // ENTRIES
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      used  <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (reserve && free_index == POINTER'(entry)) begin
          valid[entry] <= 1'b1;
        end else if (released[entry]) begin
          valid[entry] <= 1'b0;
        end
      end
      used <= used + (POINTER+1)'(reserve)
                   - (POINTER+1)'(hit[0] != '0) - (POINTER+1)'(hit[1] != '0);
    end
  end

  // Every entry that is not valid takes the tag in every cycle, so that the
  // tag registers' enables come from registers and not through the tag
  // check. A reservation goes to a free entry, which is valid after it.
  always_ff @(posedge clk) begin
    if (reserve) begin
      written_index <= free_index;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!valid[entry]) begin
        tag[entry] <= reserve_tag;
      end
    end
    if (write) begin
      mask[written_index] <= write_mask;
    end
  end

endmodule

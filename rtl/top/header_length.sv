// Header length from the keep bits of the beat that ends the header.
module header_length (
  input  logic [63:0] keep,
  input  logic        second_beat,
  output logic [6:0]  len
);

  logic [6:0] count_full;
  logic [5:0] count_half;

  // Keep is a run of ones from bit 0, so each count bit is an OR of run ends.
  always_comb begin
    count_full    = '0;
    count_full[6] = keep[63];
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int run = 0; run < (64 >> (bit_index + 1)); run++) begin
        count_full[bit_index] |= keep[run * (2 << bit_index) + (1 << bit_index) - 1] &
                                 ~keep[run * (2 << bit_index) + (2 << bit_index) - 1];
      end
    end
  end

  always_comb begin
    count_half    = '0;
    count_half[5] = keep[31];
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int run = 0; run < (32 >> (bit_index + 1)); run++) begin
        count_half[bit_index] |= keep[run * (2 << bit_index) + (1 << bit_index) - 1] &
                                 ~keep[run * (2 << bit_index) + (2 << bit_index) - 1];
      end
    end
  end

  // Bytes 64 to 95 come from the first half of the second beat
  assign len = second_beat ? {1'b1, count_half} : count_full;

endmodule

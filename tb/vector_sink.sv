// Consumer of header vectors on vec_out.
module vector_sink (
  input  logic         clk,
  input  logic         valid,
  output logic         ready,
  input  logic [511:0] data,
  input  logic [31:0]  cvalid,
  input  logic [7:0]   status
);

  import packet_factory::*;
  import scoreboard::*;

  // SETTINGS
  bit     halt = 1'b0;
  int     ready_percent = 100;
  int     pause_every = 0;     // ready low for pause_length cycles every pause_every
  int     pause_length = 0;
  longint credits = -1;        // vectors still to take, or -1 for no limit
  prng    random = new(64'd3);

  // STATE
  longint cycle = 0;
  longint taken = 0;
  longint taken_cycle [$];
  longint valid_rise_cycle = -1;
  bit     previous_valid = 1'b0;
  bit     held = 1'b0;
  bit [511:0] held_data;
  bit [31:0]  held_cvalid;
  bit [7:0]   held_status;

  initial ready = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (halt) begin
      ready <= 1'b0;
      held = 1'b0;
      previous_valid = 1'b0;
    end else begin
      if (held && (!valid || data != held_data || cvalid != held_cvalid || status != held_status))
        fail("vec_out changed while valid and not ready");
      held = valid && !ready;
      held_data = data;
      held_cvalid = cvalid;
      held_status = status;

      if (valid && !previous_valid) valid_rise_cycle = cycle;
      previous_valid = valid && !ready;

      if (valid && ready) begin
        sb.vector_taken(data, cvalid, status);
        taken++;
        taken_cycle.push_back(cycle);
        if (credits > 0) credits--;
      end

      if (credits == 0) ready <= 1'b0;
      else if (pause_every > 0 && (cycle % pause_every) < pause_length) ready <= 1'b0;
      else ready <= random.below(100) < ready_percent;
    end
  end

endmodule

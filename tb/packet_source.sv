// AXI4-Stream source of packets on pkt_in.
module packet_source (
  input  logic         clk,
  output logic         tvalid,
  input  logic         tready,
  output logic [511:0] tdata,
  output logic [63:0]  tkeep,
  output logic         tlast
);

  import packet_factory::*;
  import scoreboard::*;

  packet    queue [$];
  packet    current = null;
  int       beat = 0;
  bit       halt = 1'b0;
  int       gap_percent = 0;
  prng      random = new(64'd1);
  longint   cycle = 0;
  longint   accepted = 0;
  longint   stalled = 0;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
  end

  function automatic int beats(packet item);
    int count = (item.bytes.size() + 63) / 64;
    return count == 0 ? 1 : count;
  endfunction

  task automatic present();
    bit [511:0] data = '0;
    bit [63:0]  keep = '0;
    for (int i = 0; i < 64; i++) begin
      int index = 64 * beat + i;
      if (index < current.bytes.size()) begin
        data[8*i +: 8] = current.bytes[index];
        keep[i] = 1'b1;
      end else begin
        data[8*i +: 8] = 8'hA5;   // bytes past the end are driven, not kept
      end
    end
    tvalid <= 1'b1;
    tdata <= data;
    tkeep <= keep;
    tlast <= beat == beats(current) - 1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (halt) begin
      queue.delete();
      current = null;
      beat = 0;
      tvalid <= 1'b0;
      tlast <= 1'b0;
    end else begin
      if (tvalid && tready && current != null) begin
        if (beat == 0) begin
          sb.arrive(current);
          accepted++;
        end
        beat++;
        if (beat == beats(current)) begin
          current = null;
          beat = 0;
        end
      end else if (tvalid && !tready) begin
        stalled++;
      end

      if (current == null && queue.size() > 0 && !(gap_percent > 0 && random.chance(gap_percent))) begin
        current = queue.pop_front();
        beat = 0;
      end
      if (current != null) present();
      else tvalid <= 1'b0;
    end
  end

  function automatic void send(packet item);
    queue.push_back(item);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && current == null;
  endfunction

endmodule

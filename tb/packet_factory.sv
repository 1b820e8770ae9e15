// Packets and crypto payloads built for the bench's parse graph.
package packet_factory;

  import ref_model::*;
  import parse_graph::*;

  // RANDOM NUMBERS
  // Own generator, so that runs repeat whatever the simulator does to $urandom.
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit [7:0] octet();
      return next()[7:0];
    endfunction

    function bit [15:0] word();
      return next()[15:0];
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // PACKET
  class packet;
    string     kind;
    bit [7:0]  bytes [$];        // whole packet as sent on pkt_in
    bit [7:0]  inner [$];        // crypto return, when the packet is saved
    bit [7:0]  next_header;      // ESP next header for crypto_rsp_tuser
    bit        decrypt_error;

    function new(string name);
      kind = name;
      next_header = '0;
      decrypt_error = 1'b0;
    endfunction

    function header first_bytes();
      header hdr = new();
      hdr.length = bytes.size() < HEADER_BYTES ? bytes.size() : HEADER_BYTES;
      for (int i = 0; i < hdr.length; i++) hdr.bytes[i] = bytes[i];
      return hdr;
    endfunction

    function header inner_bytes();
      header hdr = new();
      hdr.length = inner.size() < HEADER_BYTES ? inner.size() : HEADER_BYTES;
      for (int i = 0; i < hdr.length; i++) hdr.bytes[i] = inner[i];
      return hdr;
    endfunction
  endclass

  // HEADER BUILDERS
  class factory;
    prng random;

    function new(bit [63:0] seed);
      random = new(seed);
    endfunction

    function void put16(ref bit [7:0] data [$], input bit [15:0] value);
      data.push_back(value[15:8]);
      data.push_back(value[7:0]);
    endfunction

    function void put_random(ref bit [7:0] data [$], input int count);
      for (int i = 0; i < count; i++) data.push_back(random.octet());
    endfunction

    function void ethernet(ref bit [7:0] data [$], input bit [15:0] ethertype);
      put_random(data, 12);
      put16(data, ethertype);
    endfunction

    function void vlan(ref bit [7:0] data [$], input bit [15:0] ethertype);
      put16(data, random.word());
      put16(data, ethertype);
    endfunction

    function void ipv4(ref bit [7:0] data [$], input bit [7:0] protocol, input int words);
      data.push_back({4'h4, 4'(words)});
      data.push_back(random.octet());
      put16(data, 16'(random.range(64, 1500)));
      put16(data, random.word());
      put16(data, 16'h4000);
      data.push_back(8'(random.range(1, 255)));
      data.push_back(protocol);
      put16(data, random.word());
      put_random(data, 8 + 4 * (words - 5));
    endfunction

    function void ipv6(ref bit [7:0] data [$], input bit [7:0] next_header);
      data.push_back(8'h60);
      put_random(data, 3);
      put16(data, 16'(random.range(20, 1400)));
      data.push_back(next_header);
      data.push_back(8'd64);
      put_random(data, 32);
    endfunction

    function void ipv6_options(ref bit [7:0] data [$], input bit [7:0] next_header, input int units);
      data.push_back(next_header);
      data.push_back(8'(units));
      put_random(data, 6 + 8 * units);
    endfunction

    function void tcp(ref bit [7:0] data [$], input bit [15:0] source_port, input int words);
      put16(data, source_port);
      put16(data, random.word());
      put_random(data, 8);
      data.push_back({4'(words), 4'h0});
      data.push_back(8'h18);
      put16(data, random.word());
      put_random(data, 4 + 4 * (words - 5));
    endfunction

    function void udp(ref bit [7:0] data [$], input bit [15:0] destination_port);
      bit [15:0] source_port = random.word();
      // Keep the random source port off the ports that the graph dispatches on
      if (source_port == PORT_VXLAN || source_port == PORT_NATT || source_port == PORT_ECHO)
        source_port = 16'hC000;
      put16(data, source_port);
      put16(data, destination_port);
      put16(data, 16'(random.range(8, 1400)));
      put16(data, random.word());
    endfunction

    function void vxlan(ref bit [7:0] data [$], input bit [7:0] flags);
      data.push_back(flags);
      put_random(data, 3);
      put_random(data, 3);
      data.push_back(8'h00);
    endfunction

    function void esp(ref bit [7:0] data [$]);
      put_random(data, 8);
    endfunction

    function bit [15:0] plain_port();
      bit [15:0] port = random.word();
      if (port == PORT_VXLAN || port == PORT_NATT || port == PORT_ECHO) port = 16'd80;
      return port;
    endfunction

    function packet finish(packet item, int total);
      if (item.bytes.size() < total) put_random(item.bytes, total - item.bytes.size());
      return item;
    endfunction

    // PACKET KINDS
    // Plain TCP or UDP behind a VLAN tag, four transitions
    function packet vlan_packet(bit use_udp, int total);
      packet item = new(use_udp ? "vlan_udp" : "vlan_tcp");
      ethernet(item.bytes, 16'h8100);
      vlan(item.bytes, 16'h0800);
      ipv4(item.bytes, use_udp ? 8'd17 : 8'd6, 5);
      if (use_udp) udp(item.bytes, plain_port());
      else tcp(item.bytes, random.word(), 5);
      return finish(item, total);
    endfunction

    function packet plain_tcp(int ipv4_words, int tcp_words, int total);
      packet item = new("tcp");
      ethernet(item.bytes, 16'h0800);
      ipv4(item.bytes, 8'd6, ipv4_words);
      tcp(item.bytes, random.word(), tcp_words);
      return finish(item, total);
    endfunction

    function packet plain_udp(bit [15:0] destination_port, int total);
      packet item = new("udp");
      ethernet(item.bytes, 16'h0800);
      ipv4(item.bytes, 8'd17, 5);
      udp(item.bytes, destination_port);
      return finish(item, total);
    endfunction

    // Inner frame of a VXLAN return, four transitions
    function void inner_frame(ref bit [7:0] data [$], input bit tagged_frame);
      ethernet(data, tagged_frame ? 16'h8100 : 16'h0800);
      if (tagged_frame) vlan(data, 16'h0800);
      ipv4(data, 8'd6, 5);
      tcp(data, random.word(), 5);
    endfunction

    // VXLAN: the return is the bytes after the VXLAN header, as in the packet
    function packet tunnel(int inner_total, bit tagged_frame);
      packet item = new("vxlan");
      ethernet(item.bytes, 16'h0800);
      ipv4(item.bytes, 8'd17, 5);
      udp(item.bytes, PORT_VXLAN);
      vxlan(item.bytes, 8'h08);
      inner_frame(item.inner, tagged_frame);
      if (item.inner.size() < inner_total) put_random(item.inner, inner_total - item.inner.size());
      foreach (item.inner[i]) item.bytes.push_back(item.inner[i]);
      return item;
    endfunction

    // VXLAN whose inner frame is again VXLAN, so the resume saves
    function packet nested_tunnel();
      packet item = new("vxlan_nested");
      ethernet(item.bytes, 16'h0800);
      ipv4(item.bytes, 8'd17, 5);
      udp(item.bytes, PORT_VXLAN);
      vxlan(item.bytes, 8'h08);
      ethernet(item.inner, 16'h0800);
      ipv4(item.inner, 8'd17, 5);
      udp(item.inner, PORT_VXLAN);
      vxlan(item.inner, 8'h08);
      put_random(item.inner, 96 - item.inner.size());
      foreach (item.inner[i]) item.bytes.push_back(item.inner[i]);
      return item;
    endfunction

    // ESP in transport mode: the return is the plaintext transport header and
    // the next header comes from the trailer
    function packet esp_transport(bit [15:0] source_port, int inner_total);
      packet item = new("esp_transport");
      ethernet(item.bytes, 16'h8100);
      vlan(item.bytes, 16'h0800);
      ipv4(item.bytes, 8'd50, 5);
      esp(item.bytes);
      tcp(item.inner, source_port, 5);
      if (item.inner.size() < inner_total) put_random(item.inner, inner_total - item.inner.size());
      item.next_header = 8'd6;
      return finish(item, 128);
    endfunction

    // ESP in tunnel mode: the return is an inner IPv4 packet
    function packet esp_tunnel();
      packet item = new("esp_tunnel");
      ethernet(item.bytes, 16'h8100);
      vlan(item.bytes, 16'h0800);
      ipv4(item.bytes, 8'd50, 5);
      esp(item.bytes);
      ipv4(item.inner, 8'd6, 5);
      tcp(item.inner, random.word(), 5);
      put_random(item.inner, 96 - item.inner.size());
      item.next_header = 8'd4;
      return finish(item, 128);
    endfunction

    function packet ipv6_packet(int branch, int total);
      packet item = new("ipv6");
      ethernet(item.bytes, 16'h86DD);
      case (branch)
        BRANCH_TCP: begin
          ipv6(item.bytes, 8'd6);
          tcp(item.bytes, random.word(), 5);
        end
        BRANCH_UDP: begin
          ipv6(item.bytes, 8'd17);
          udp(item.bytes, plain_port());
        end
        BRANCH_OPTIONS: begin
          ipv6(item.bytes, 8'd0);
          ipv6_options(item.bytes, 8'd6, 0);
          tcp(item.bytes, random.word(), 5);
        end
        default: begin
          ipv6(item.bytes, 8'd59);
        end
      endcase
      return finish(item, total);
    endfunction

    // ESP behind UDP port 4500
    function packet esp_in_udp();
      packet item = new("esp_udp");
      ethernet(item.bytes, 16'h0800);
      ipv4(item.bytes, 8'd17, 5);
      udp(item.bytes, PORT_NATT);
      esp(item.bytes);
      udp(item.inner, plain_port());
      put_random(item.inner, random.range(0, 40));
      item.next_header = 8'd17;
      return finish(item, 110);
    endfunction

    function packet arp();
      packet item = new("arp");
      ethernet(item.bytes, 16'h0806);
      return finish(item, 64);
    endfunction

    function packet loop_packet();
      return plain_udp(PORT_ECHO, 96);
    endfunction

    // Inner bytes given whole, behind VXLAN or ESP
    function packet vxlan_carrying(bit [7:0] frame [$]);
      packet item = new("vxlan");
      ethernet(item.bytes, 16'h0800);
      ipv4(item.bytes, 8'd17, 5);
      udp(item.bytes, PORT_VXLAN);
      vxlan(item.bytes, 8'h08);
      item.inner = frame;
      foreach (item.inner[i]) item.bytes.push_back(item.inner[i]);
      return item;
    endfunction

    function packet esp_carrying(bit [7:0] next_header, bit [7:0] payload [$]);
      packet item = new("esp");
      ethernet(item.bytes, 16'h8100);
      vlan(item.bytes, 16'h0800);
      ipv4(item.bytes, 8'd50, 5);
      esp(item.bytes);
      item.inner = payload;
      item.next_header = next_header;
      return finish(item, 128);
    endfunction

    function void trim(ref bit [7:0] data [$], input int length);
      while (data.size() > length) void'(data.pop_back());
      if (data.size() < length) put_random(data, length - data.size());
    endfunction

    // TCP placed so that a header of this length ends in or just past one of
    // its fields, where a length one or two bytes off changes the vector.
    // TCP starts 34 to 78 bytes into the frame, in steps of 4.
    function int tcp_start_for(int length);
      int ends [8] = '{14, 13, 16, 8, 6, 4, 2, 15};
      foreach (ends[i]) begin
        int start = length - ends[i];
        if (start % 4 == 2 && start >= 34 && start <= 78) return start;
      end
      return 78;
    endfunction

    function void tcp_frame(ref bit [7:0] data [$], input int length);
      int start = tcp_start_for(length);
      bit tagged_frame = start > 74 || (start >= 38 && random.chance(50));
      ethernet(data, tagged_frame ? 16'h8100 : 16'h0800);
      if (tagged_frame) vlan(data, 16'h0800);
      ipv4(data, 8'd6, (start - data.size()) / 4);
      tcp(data, random.word(), 5);
      trim(data, length);
    endfunction

    function packet tcp_of_length(int length);
      packet item = new("tcp_length");
      tcp_frame(item.bytes, length);
      return item;
    endfunction

    function packet tunnel_of_length(int length);
      bit [7:0] frame [$];
      tcp_frame(frame, length);
      return vxlan_carrying(frame);
    endfunction

    // Lookahead probe behind an IPv6 options header. The selector byte names
    // the lookahead offset of the probed field, which holds PROBE_VALUE, or
    // that value with one bit inverted.
    function void probe(ref bit [7:0] data [$], input int lookahead, input bit hit, input int units = 0);
      int        start;
      bit [15:0] value = hit ? PROBE_VALUE : PROBE_VALUE ^ (16'h0001 << random.below(16));
      ipv6(data, 8'd0);
      ipv6_options(data, NEXT_PROBE, units);
      start = data.size();
      data.push_back(8'(lookahead));
      put_random(data, 33);
      data[start + lookahead] = value[15:8];
      data[start + lookahead + 1] = value[7:0];
    endfunction

    function packet probe_packet(int lookahead, bit hit, int units = 0);
      packet item = new("probe");
      ethernet(item.bytes, 16'h86DD);
      probe(item.bytes, lookahead, hit, units);
      return finish(item, random.range(96, 128));
    endfunction

    function packet probe_tunnel(int lookahead, bit hit, int units = 0);
      bit [7:0] frame [$];
      ethernet(frame, 16'h86DD);
      probe(frame, lookahead, hit, units);
      trim(frame, 96);
      return vxlan_carrying(frame);
    endfunction

    function packet probe_esp(int lookahead, bit hit);
      bit [7:0] payload [$];
      probe(payload, lookahead, hit);
      trim(payload, random.range(82, 96));
      return esp_carrying(8'h29, payload);
    endfunction

    // The probed field at the start of the header, for START at the probe
    function packet probe_raw(int lookahead, bit hit, int length);
      packet     item = new("probe_raw");
      bit [15:0] value = hit ? PROBE_VALUE : PROBE_VALUE ^ (16'h0001 << random.below(16));
      put_random(item.bytes, 34 + lookahead);
      item.bytes[lookahead] = value[15:8];
      item.bytes[lookahead + 1] = value[7:0];
      trim(item.bytes, length);
      return item;
    endfunction

    // IPv6 behind a stack of VLAN tags
    function packet stacked_ipv6(int tags, int total);
      packet item = new("vlan_ipv6");
      ethernet(item.bytes, tags == 0 ? 16'h86DD : (random.chance(50) ? 16'h88A8 : 16'h8100));
      for (int t = 0; t < tags; t++) vlan(item.bytes, t == tags - 1 ? 16'h86DD : 16'h8100);
      case (random.below(3))
        0:       ipv6(item.bytes, 8'd6);
        1:       ipv6(item.bytes, 8'd17);
        default: ipv6(item.bytes, 8'd59);
      endcase
      return finish(item, total);
    endfunction

    // Random bytes, and the same packet with every bit inverted
    function packet random_bytes(int length);
      packet item = new("random");
      put_random(item.bytes, length);
      return item;
    endfunction

    function packet inverted(packet item);
      packet other = new({item.kind, "_inverted"});
      foreach (item.bytes[i]) other.bytes.push_back(~item.bytes[i]);
      return other;
    endfunction

    // A packet that starts at its network header, for START past Ethernet
    function packet strip(packet item, int count);
      packet short_item = new({item.kind, "_stripped"});
      for (int i = count; i < item.bytes.size(); i++) short_item.bytes.push_back(item.bytes[i]);
      short_item.inner = item.inner;
      short_item.next_header = item.next_header;
      return short_item;
    endfunction

    // Cut a packet to a length
    function packet cut(packet item, int length);
      packet short_item = new({item.kind, "_runt"});
      int outer = item.bytes.size() - item.inner.size();
      for (int i = 0; i < length; i++) short_item.bytes.push_back(item.bytes[i]);
      // A cut tunnel returns what is left after its outer headers
      if (item.kind == "vxlan") begin
        for (int i = outer; i < length; i++) short_item.inner.push_back(item.bytes[i]);
      end
      return short_item;
    endfunction

    // Mixed traffic for the functional runs
    function packet any_packet();
      int pick = random.below(20);
      case (pick)
        0, 1, 2: return vlan_packet(random.chance(50), random.range(96, 200));
        3, 4:    return plain_tcp(random.range(5, 8), random.range(5, 8), random.range(60, 160));
        5:       return plain_udp(plain_port(), random.range(42, 130));
        6, 7, 8: return tunnel(random.range(40, 150), random.chance(50));
        9, 10:   return esp_transport(random.word(), random.range(20, 96));
        11:      return esp_tunnel();
        12, 13:  return ipv6_packet(random.below(4), random.range(60, 140));
        14:      return arp();
        15:      return loop_packet();
        16:      return nested_tunnel();
        17:      return cut(vlan_packet(1'b0, 96), random.range(0, 60));
        18:      return cut(tunnel(96, 1'b1), random.range(20, 95));
        default: return esp_in_udp();
      endcase
    endfunction
  endclass

endpackage

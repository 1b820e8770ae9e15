// Parse graph that the bench programs into every engine.
package parse_graph;

  import ref_model::*;

  // STATES
  localparam bit [7:0] ETH          = 8'd4;
  localparam bit [7:0] ETH_INNER    = 8'd5;
  localparam bit [7:0] VLAN         = 8'd8;
  localparam bit [7:0] IPV4         = 8'd12;
  localparam bit [7:0] IPV6_FIRST   = 8'd16;
  localparam bit [7:0] IPV6_SECOND  = 8'd20;   // 20 to 23, one per branch
  localparam bit [7:0] IPV6_THIRD   = 8'd24;   // 24 to 27, one per branch
  localparam bit [7:0] TCP          = 8'd28;
  localparam bit [7:0] UDP          = 8'd32;
  localparam bit [7:0] VXLAN        = 8'd36;
  localparam bit [7:0] ESP          = 8'd40;
  localparam bit [7:0] DISPATCH     = 8'd44;
  localparam bit [7:0] LOOP         = 8'd48;
  localparam bit [7:0] IPV6_OPTIONS = 8'd52;
  localparam bit [7:0] PROBE_SELECT = 8'd184;
  localparam bit [7:0] PROBE        = 8'd188;
  localparam bit [7:0] SWEEP        = 8'd192;  // reached only while START points at it

  // IPv6 branches carried in the state number
  localparam int BRANCH_TCP     = 0;
  localparam int BRANCH_UDP     = 1;
  localparam int BRANCH_OPTIONS = 2;
  localparam int BRANCH_OTHER   = 3;

  // Lookahead offsets
  localparam bit [4:0] LOOK_ETHERTYPE = 5'd12;
  localparam bit [4:0] LOOK_VLAN      = 5'd2;
  localparam bit [4:0] LOOK_IPV4      = 5'd9;
  localparam bit [4:0] LOOK_IPV6      = 5'd6;
  localparam bit [4:0] LOOK_PORT      = 5'd2;

  localparam bit [15:0] PORT_VXLAN = 16'd4789;
  localparam bit [15:0] PORT_NATT  = 16'd4500;
  localparam bit [15:0] PORT_ECHO  = 16'd7;

  // Lookahead probe behind an options header with next header 253
  localparam bit [7:0]  NEXT_PROBE  = 8'd253;
  localparam bit [15:0] PROBE_VALUE = 16'h5A3C;

  // ROW FIELDS
  function automatic bit [31:0] rule(bit [15:0] value, bit [15:0] mask);
    return {mask, value};
  endfunction

  function automatic bit [15:0] go(bit [7:0] state, bit [4:0] lookahead);
    return {3'b000, lookahead, state};
  endfunction

  function automatic bit [15:0] stop();
    return {3'b001, 5'd0, 8'd0};
  endfunction

  function automatic bit [15:0] save(bit [7:0] state, bit [4:0] lookahead, bit trailer);
    return {trailer, 2'b10, lookahead, state};
  endfunction

  function automatic bit [15:0] take(int source, int container);
    return {4'h0, 1'b1, 1'b0, container[4:0], source[4:0]};
  endfunction

  function automatic bit [15:0] take_byte(int source, int container);
    return {4'h0, 1'b1, 1'b1, container[4:0], source[4:0]};
  endfunction

  function automatic bit [15:0] fixed_length(int bytes);
    return {bytes[6:0], 1'b0, 1'b0, 5'd0, 2'd0};
  endfunction

  function automatic bit [15:0] nibble_length(int field, bit high, int base);
    return {base[6:0], 1'b0, high, field[4:0], 2'd1};
  endfunction

  function automatic bit [15:0] byte_length(int field, bit by_eight, int base);
    return {base[6:0], by_eight, 1'b0, field[4:0], 2'd2};
  endfunction

  function automatic bit [127:0] rules(bit [31:0] rule0, bit [31:0] rule1, bit [31:0] rule2,
                                       bit [31:0] rule3);
    return {rule3, rule2, rule1, rule0};
  endfunction

  function automatic bit [63:0] results(bit [15:0] result0, bit [15:0] result1, bit [15:0] result2,
                                        bit [15:0] result3);
    return {result3, result2, result1, result0};
  endfunction

  // The rows go to a package variable, not a handle argument: Verilator's
  // split of the inlined graph lost such an argument between parts.
  tables current;

  function automatic void set_state(bit [7:0] state, bit [127:0] match, bit [63:0] next);
    current.match_row[state] = match;
    current.next_row[state] = next;
  endfunction

  function automatic void set_class(bit [7:0] state, bit [15:0] length_rule,
                                    bit [15:0] commands [$]);
    bit [255:0] row = '0;
    foreach (commands[i]) row[16*i +: 16] = commands[i];
    row[207:192] = length_rule;
    current.extract_row[state[7:2]] = row;
  endfunction

  // GRAPH
  function automatic tables build();
    bit [31:0] any = rule(16'h0000, 16'h0000);

    current = new();
    current.start_state = ETH;
    current.start_lookahead = LOOK_ETHERTYPE;

    // Ethernet, with no default rule outside a tunnel
    set_class(ETH, fixed_length(14),
              '{take(0, 0), take(2, 1), take(4, 2), take(6, 3), take(8, 4), take(10, 5)});
    set_state(ETH,
              rules(rule(16'h0800, 16'hFFFF), rule(16'h86DD, 16'hFFFF), rule(16'h8100, 16'hFFFF),
                rule(16'h88A8, 16'hFFFF)),
              results(go(IPV4, LOOK_IPV4), go(IPV6_FIRST, LOOK_IPV6), go(VLAN, LOOK_VLAN),
                go(VLAN, LOOK_VLAN)));
    set_state(ETH_INNER,
              rules(rule(16'h0800, 16'hFFFF), rule(16'h86DD, 16'hFFFF), rule(16'h8100, 16'hFFFF), any),
              results(go(IPV4, LOOK_IPV4), go(IPV6_FIRST, LOOK_IPV6), go(VLAN, LOOK_VLAN), stop()));

    // VLAN tag
    set_class(VLAN, fixed_length(4), '{take(0, 6)});
    set_state(VLAN,
              rules(rule(16'h0800, 16'hFFFF), rule(16'h86DD, 16'hFFFF), rule(16'h8100, 16'hFFFF), any),
              results(go(IPV4, LOOK_IPV4), go(IPV6_FIRST, LOOK_IPV6), go(VLAN, LOOK_VLAN), stop()));

    // IPv4, length from IHL
    set_class(IPV4, nibble_length(0, 1'b0, 0),
              '{take(2, 7), take(8, 8), take(12, 9), take(14, 10), take(16, 11), take(18, 12)});
    set_state(IPV4,
              rules(rule(16'h0600, 16'hFF00), rule(16'h1100, 16'hFF00), rule(16'h3200, 16'hFF00), any),
              results(go(TCP, 5'd0), go(UDP, LOOK_PORT), go(ESP, 5'd0), stop()));

    // IPv6 in three steps: bytes 0 to 7, then the addresses from the same window
    set_class(IPV6_FIRST, fixed_length(8),
              '{take(4, 7), take(6, 8), take(8, 9), take(10, 10), take(12, 11), take(14, 12)});
    set_state(IPV6_FIRST,
              rules(rule(16'h0600, 16'hFF00), rule(16'h1100, 16'hFF00), rule(16'h0000, 16'hFF00), any),
              results(go(IPV6_SECOND + BRANCH_TCP, 5'd0), go(IPV6_SECOND + BRANCH_UDP, 5'd0),
                go(IPV6_SECOND + BRANCH_OPTIONS, 5'd0), go(IPV6_SECOND + BRANCH_OTHER, 5'd0)));
    set_class(IPV6_SECOND, fixed_length(0),
              '{take(8, 13), take(10, 14), take(12, 15), take(14, 16), take(16, 17), take(18, 18)});
    set_class(IPV6_THIRD, fixed_length(32),
              '{take(20, 19), take(22, 20), take(24, 21), take(26, 22), take(28, 23), take(30, 24)});
    for (int branch = 0; branch < 4; branch++) begin
      set_state(IPV6_SECOND + branch, rules(any, any, any, any),
                results(go(IPV6_THIRD + branch, 5'd0), stop(), stop(), stop()));
    end
    set_state(IPV6_THIRD + BRANCH_TCP, rules(any, any, any, any),
              results(go(TCP, 5'd0), stop(), stop(), stop()));
    set_state(IPV6_THIRD + BRANCH_UDP, rules(any, any, any, any),
              results(go(UDP, LOOK_PORT), stop(), stop(), stop()));
    set_state(IPV6_THIRD + BRANCH_OPTIONS, rules(any, any, any, any),
              results(go(IPV6_OPTIONS, 5'd0), stop(), stop(), stop()));
    set_state(IPV6_THIRD + BRANCH_OTHER, rules(any, any, any, any),
              results(stop(), stop(), stop(), stop()));

    // Hop-by-hop options, 8-bit length in units of 8 bytes
    set_class(IPV6_OPTIONS, byte_length(1, 1'b1, 8), '{take_byte(0, 31)});
    set_state(IPV6_OPTIONS,
              rules(rule(16'h0600, 16'hFF00), rule(16'h1100, 16'hFF00), rule({NEXT_PROBE, 8'h00}, 16'hFF00), any),
              results(go(TCP, 5'd0), go(UDP, LOOK_PORT), go(PROBE_SELECT, 5'd0), stop()));

    // Lookahead probe. The first byte names the lookahead offset of the
    // probed field, and only PROBE_VALUE there ends the pass without a miss.
    set_class(PROBE_SELECT, fixed_length(0), '{});
    set_state(PROBE_SELECT,
              rules(rule(16'h0100, 16'hFF00), rule(16'h0F00, 16'hFF00), rule(16'h1000, 16'hFF00),
                rule(16'h1F00, 16'hFF00)),
              results(go(PROBE, 5'd1), go(PROBE, 5'd15), go(PROBE, 5'd16), go(PROBE, 5'd31)));
    set_class(PROBE, fixed_length(0), '{take(31, 31)});
    set_state(PROBE,
              rules(rule(PROBE_VALUE, 16'hFFFF), rule(PROBE_VALUE, 16'hFFFF), rule(PROBE_VALUE, 16'hFFFF),
                rule(PROBE_VALUE, 16'hFFFF)),
              results(stop(), stop(), stop(), stop()));

    // TCP, length from the data offset
    set_class(TCP, nibble_length(12, 1'b1, 0),
              '{take(0, 25), take(2, 26), take(4, 27), take(6, 28), take(12, 29), take(14, 30)});
    set_state(TCP, rules(any, any, any, any), results(stop(), stop(), stop(), stop()));

    // UDP
    set_class(UDP, fixed_length(8), '{take(0, 25), take(2, 26), take(4, 27), take(6, 28)});
    set_state(UDP,
              rules(rule(PORT_VXLAN, 16'hFFFF), rule(PORT_ECHO, 16'hFFFF), rule(PORT_NATT, 16'hFFFF), any),
              results(go(VXLAN, 5'd0), go(LOOP, 5'd0), go(ESP, 5'd0), stop()));

    // VXLAN, saved when the I flag is set. The save sits on the catch-all rule 3.
    set_class(VXLAN, fixed_length(8), '{take(4, 31), take_byte(6, 30)});
    set_state(VXLAN,
              rules(rule(16'h0000, 16'h0800), rule(16'h0000, 16'h0800), rule(16'h0000, 16'h0800), any),
              results(stop(), stop(), stop(), save(ETH_INNER, LOOK_ETHERTYPE, 1'b0)));

    // ESP, saved with the next header from the trailer
    set_class(ESP, fixed_length(8), '{take(0, 29), take(2, 31), take(6, 30)});
    set_state(ESP, rules(any, any, any, any),
              results(save(DISPATCH, 5'd0, 1'b1), stop(), stop(), stop()));

    // Protocol dispatch after ESP, with no default rule
    set_class(DISPATCH, fixed_length(0), '{});
    set_state(DISPATCH,
              rules(rule(16'h0006, 16'h00FF), rule(16'h0011, 16'h00FF), rule(16'h0004, 16'h00FF),
                rule(16'h0029, 16'h00FF)),
              results(go(TCP, 5'd0), go(UDP, LOOK_PORT), go(IPV4, LOOK_IPV4), go(IPV6_FIRST, LOOK_IPV6)));

    // Loop without progress. Both commands name container 31, and the later one wins.
    set_class(LOOP, fixed_length(0), '{take(0, 31), take_byte(1, 31)});
    set_state(LOOP, rules(any, any, any, any), results(go(LOOP, 5'd0), stop(), stop(), stop()));

    return current;
  endfunction

  // IPv4 as changed under traffic: UDP is tried first and the addresses swap
  // containers. Match and next rows changed alone would send UDP to TCP.
  function automatic tables build_updated();
    tables graph = build();
    current = graph;
    set_class(IPV4, nibble_length(0, 1'b0, 0),
              '{take(2, 7), take(8, 8), take(12, 11), take(14, 12), take(16, 9), take(18, 10)});
    set_state(IPV4,
              rules(rule(16'h1100, 16'hFF00), rule(16'h0600, 16'hFF00), rule(16'h3200, 16'hFF00),
                rule(16'h0000, 16'h0000)),
              results(go(UDP, LOOK_PORT), go(TCP, 5'd0), go(ESP, 5'd0), stop()));
    return graph;
  endfunction

  // Extract sweep. Pattern 0 sends command i of row j to container j + 6i,
  // so that over the 32 rows every command writes every container alone.
  // Pattern 1 puts commands 2m and 2m + 1 on one container, with some
  // one-byte fields.
  function automatic bit [255:0] sweep_row(int j, int pattern);
    bit [255:0] row = '0;
    for (int i = 0; i < 6; i++) begin
      int source = (j + 5 * i) % 32;
      if (pattern == 0) begin
        row[16*i +: 16] = take(source, (j + 6 * i) % 32);
      end else begin
        source = (3 * j + 7 * i) % 32;
        if ((i + j) % 4 == 3) row[16*i +: 16] = take_byte(source, (j + 11 * (i / 2)) % 32);
        else row[16*i +: 16] = take(source, (j + 11 * (i / 2)) % 32);
      end
    end
    row[207:192] = fixed_length(0);
    return row;
  endfunction

  function automatic void any_rules(tables target, bit [7:0] state);
    bit [31:0] any = rule(16'h0000, 16'h0000);
    target.match_row[state] = rules(any, any, any, any);
    target.next_row[state] = results(stop(), stop(), stop(), stop());
  endfunction

  function automatic tables build_sweep(tables source);
    tables sweep = source.copy();
    any_rules(sweep, SWEEP);
    sweep.extract_row[SWEEP[7:2]] = sweep_row(0, 0);
    sweep.start_state = SWEEP;
    sweep.start_lookahead = 5'd0;
    return sweep;
  endfunction

  // States in programming order, with their classes
  function automatic void used_states(output bit [7:0] states [$]);
    states = '{ETH, ETH_INNER, VLAN, IPV4, IPV6_FIRST,
               IPV6_SECOND + 0, IPV6_SECOND + 1, IPV6_SECOND + 2, IPV6_SECOND + 3,
               IPV6_THIRD + 0, IPV6_THIRD + 1, IPV6_THIRD + 2, IPV6_THIRD + 3,
               IPV6_OPTIONS, TCP, UDP, VXLAN, ESP, DISPATCH, LOOP, PROBE_SELECT, PROBE};
  endfunction

endpackage

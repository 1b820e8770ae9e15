set level $::env(LEVEL)
set out $::env(OUT)
read_db $::env(DB)
set block [ord::get_db_block]

# A test case edits the database in memory only, so the file on disk stays as the flow wrote it.
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
    source $::env(SCAN_CASE)
}

# PARTITION CHAINS
# At the top a partition's chain is one long stage, taken from the partition's own trace.
set partition_chains [dict create]
set partition_summary [dict create scan_flops 0 off_chain 0 repeated 0]
if {[info exists ::env(PARTITION_TRACE)] && $::env(PARTITION_TRACE) ne ""} {
    set file [open $::env(PARTITION_TRACE)/chains.txt]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] > 0} {
            dict set partition_chains [dict get $line chain] $line
        }
    }
    close $file
    set file [open $::env(PARTITION_TRACE)/summary.txt]
    set partition_summary [read $file]
    close $file
}

# Whether a net is the test_mode port's, directly or through buffers
proc follows_test_mode {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "test_mode"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# For an AND gate with test_mode on one input, the net on its other input; empty otherwise
proc gated_by_test_mode {inst} {
    set inputs {}
    set gated 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [follows_test_mode $net]} {
            set gated 1
        } else {
            lappend inputs $net
        }
    }
    if {$gated && [llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

proc bus_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return -1
}

# Every cell output that drives the net, and every input port on it
proc net_sources {net} {
    set sources {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend sources [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend sources [list port $bterm]
        }
    }
    return $sources
}

# CHAIN TRACE
proc traced {error} {
    upvar chain chain length length inverting inverting flops flops
    return [list chain $chain length $length inverting $inverting flops $flops error $error]
}

# Walk back from scan_out through scan flops, buffers and inverters to a scan_in port.
proc trace_chain {out_term} {
    global partition_chains
    set chain [bus_index [$out_term getName]]
    set length 0
    set inverting 0
    set flops {}
    set visited [dict create]
    set net [$out_term getNet]

    while 1 {
        if {$net eq "NULL"} {
            return [traced "open scan path after $length flops"]
        }
        set sources [net_sources $net]
        if {[llength $sources] != 1} {
            return [traced "net [$net getName] has [llength $sources] drivers"]
        }
        lassign [lindex $sources 0] kind source

        if {$kind eq "port"} {
            set start [bus_index [$source getName]]
            if {![string match {scan_in\[*\]} [$source getName]] || $start != $chain} {
                return [traced "starts at [$source getName]"]
            }
            return [traced ""]
        }

        set inst [$source getInst]
        set master [$inst getMaster]
        set pin [[$source getMTerm] getName]
        if {[dict exists $visited [$inst getName]]} {
            return [traced "loop at [$inst getName]"]
        }
        dict set visited [$inst getName] 1

        if {[string match SDF* [$master getName]]} {
            incr length
            if {$pin eq "QN"} {
                incr inverting
            }
            lappend flops [$inst getName]
            set net [[$inst findITerm SI] getNet]
        } elseif {[$master isBlock] && [string match {scan_out\[*\]} $pin]} {
            set inner [bus_index $pin]
            if {![dict exists $partition_chains $inner]} {
                return [traced "no trace of [$master getName] chain $inner"]
            }
            set inner_chain [dict get $partition_chains $inner]
            if {[dict get $inner_chain error] ne ""} {
                return [traced "[$inst getName] chain $inner: [dict get $inner_chain error]"]
            }
            incr length [dict get $inner_chain length]
            incr inverting [dict get $inner_chain inverting]
            set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
        } elseif {[regexp {^(INV|BUF|HB|CKINV)} [$master getName]]} {
            if {[string match *INV* [$master getName]]} {
                incr inverting
            }
            set input {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend input $iterm
                }
            }
            set net [[lindex $input 0] getNet]
        } elseif {[regexp {^AND2} [$master getName]] && [gated_by_test_mode $inst] ne ""} {
            # The scan_out gate: the chain's last flop ANDed with test_mode, which shift holds at 1
            set net [gated_by_test_mode $inst]
        } else {
            return [traced "path through [$inst getName] ([$master getName])"]
        }
    }
}

set out_terms {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend out_terms [list [bus_index [$bterm getName]] $bterm]
    }
}
set chains {}
foreach entry [lsort -integer -index 0 $out_terms] {
    lappend chains [trace_chain [lindex $entry 1]]
}

# COVERAGE
# Every scan flop of this level must sit on exactly one chain, and so must each partition's.
set scan_flops 0
set partitions 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        incr scan_flops
    } elseif {$name eq "parse_engine"} {
        incr partitions
    }
}
set on_chain [dict create]
foreach chain $chains {
    foreach name [dict get $chain flops] {
        dict incr on_chain $name
    }
}
set repeated 0
dict for {name count} $on_chain {
    if {$count > 1} {
        incr repeated
    }
}
set off_chain [expr {$scan_flops - [dict size $on_chain]}]

set file [open $out/chains.txt w]
foreach chain $chains {
    puts $file [dict remove $chain flops]
}
close $file
set file [open $out/summary.txt w]
puts $file [list scan_flops $scan_flops off_chain $off_chain repeated $repeated]
close $file
puts "scan trace: [llength $chains] chains, $scan_flops scan flops, $off_chain on no chain, $repeated on more than one"

set flush [expr {$scan_flops + $partitions * [dict get $partition_summary scan_flops]}]
set off_chain [expr {$off_chain + $partitions * [dict get $partition_summary off_chain]}]
set repeated [expr {$repeated + $partitions * [dict get $partition_summary repeated]}]

# NETLIST
# The hardened partition keeps its own netlist, so it gets no stub at the top.
write_verilog $out/netlist.v

proc port_groups {terms} {
    set groups [dict create]
    foreach term $terms {
        set name [$term getName]
        set direction [string tolower [$term getIoType]]
        set width 1
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            set name $base
            set width [expr {$index + 1}]
        }
        if {[dict exists $groups $name]} {
            set width [expr {max($width, [lindex [dict get $groups $name] 1])}]
        }
        dict set groups $name [list $direction $width [string match {*\[*} [$term getName]]]
    }
    return $groups
}

proc declaration {direction width bus name} {
    if {$bus} {
        return "$direction \[[expr {$width - 1}]:0\] $name"
    }
    return "$direction $name"
}

# CELL STUBS
# Macros, taps and fillers take no part in shift. The clock gate has no model from Liberty.
set file [open $out/stubs.v w]
set written {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $written || $name eq "parse_engine"} {
        continue
    }
    if {[string match ICG* $name]} {
        puts $file "module ${name}(GCLK, CLK, ENA, SE);"
        puts $file "  output GCLK;"
        puts $file "  input CLK, ENA, SE;"
        puts $file "  reg enable_latch;"
        puts $file "  always_latch if (!CLK) enable_latch <= ENA | SE;"
        puts $file "  assign GCLK = CLK & enable_latch;"
        puts $file "endmodule"
        lappend written $name
    } elseif {[$master isBlock] || ![string match *ASAP7* $name] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
        set ports {}
        set lines {}
        set signals {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend signals $mterm
            }
        }
        dict for {port shape} [port_groups $signals] {
            lassign $shape direction width bus
            if {$direction ni {input output inout}} {
                continue
            }
            lappend ports $port
            lappend lines "  [declaration $direction $width $bus $port];"
            if {$direction eq "output"} {
                lappend lines "  assign $port = '0;"
            }
        }
        puts $file "module ${name}([join $ports {, }]);"
        foreach line $lines {
            puts $file $line
        }
        puts $file "endmodule"
        lappend written $name
    }
}
close $file

# TESTBENCH
# Every clock port gets the one shift clock, resets are held inactive and other inputs low.
set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signals $bterm
    }
}
set ports [port_groups $signals]
set connections {}
set scan_width 0
dict for {port shape} $ports {
    lassign $shape direction width bus
    if {$direction eq "output"} {
        if {$port eq "scan_out"} {
            set scan_width $width
            lappend connections "    .scan_out(scan_out)"
        } else {
            lappend connections "    .${port}()"
        }
    } elseif {$port in {scan_en test_mode scan_in}} {
        lappend connections "    .$port\($port\)"
    } elseif {[string match *clk $port]} {
        lappend connections "    .$port\(clock\)"
    } elseif {[string match *_n $port]} {
        lappend connections "    .$port\($width'b[string repeat 1 $width]\)"
    } else {
        lappend connections "    .$port\($width'b0\)"
    }
}

set ports_in_use {}
set lengths {}
set inversions {}
set errors {}
foreach chain $chains {
    lappend ports_in_use [dict get $chain chain]
    if {[dict get $chain error] eq ""} {
        lappend lengths [dict get $chain length]
        lappend inversions [expr {[dict get $chain inverting] % 2}]
    } else {
        lappend lengths -1
        lappend inversions 0
    }
    lappend errors "\"[string map {\" '} [dict get $chain error]]\""
}
set chain_count [llength $chains]

set file [open $out/scan_tb.sv w]
puts $file "module scan_tb;"
puts $file "  localparam int CHAINS = $chain_count;"
puts $file "  localparam int FLUSH = $flush;"
puts $file "  localparam int OFF_CHAIN = $off_chain;"
puts $file "  localparam int REPEATED = $repeated;"
puts $file "  localparam int CHAIN_PORT \[CHAINS\] = '{[join $ports_in_use {, }]};"
puts $file "  localparam int NETLIST_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "  localparam bit NETLIST_INVERT \[CHAINS\] = '{[join $inversions {, }]};"
puts $file "  string trace_error \[CHAINS\] = '{[join $errors {, }]};"
puts $file "  localparam int TOTAL = 4 * FLUSH + 65;"
puts $file ""
puts $file "  logic clock = 1'b0;"
puts $file "  logic scan_en = 1'b0;"
puts $file "  logic test_mode = 1'b1;"
puts $file "  logic \[[expr {$scan_width - 1}]:0\] scan_in = '0;"
puts $file "  wire \[[expr {$scan_width - 1}]:0\] scan_out;"
puts $file ""
puts $file "  $level dut ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file {
  // 10 ns shift clock
  always #5 clock = ~clock;

  bit driven [CHAINS][TOTAL];
  bit observed [CHAINS][TOTAL];
  bit [31:0] lfsr [CHAINS];

  // Zeros, a walking one, zeros, ones, then pseudo-random bits
  function automatic bit pattern(int chain, int cycle);
    bit value;
    if (cycle < FLUSH) return 1'b0;
    if (cycle == FLUSH) return 1'b1;
    if (cycle <= 2 * FLUSH) return 1'b0;
    if (cycle <= 3 * FLUSH) return 1'b1;
    value = lfsr[chain][0];
    lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (value ? 32'h80200003 : 32'h0);
    return value;
  endfunction

  initial begin
    int length;
    int mismatches;
    int first_mismatch;
    bit polarity;
    bit ok;
    string result;

    foreach (lfsr[chain]) lfsr[chain] = 32'h1 + 32'h9E3779B9 * (chain + 1);

    // Two capture edges, then shift
    repeat (2) @(negedge clock);
    scan_en = 1'b1;

    // Bit k is applied after k shift edges and read back L edges later.
    for (int cycle = 0; cycle < TOTAL; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[CHAIN_PORT[chain]];
        driven[chain][cycle] = pattern(chain, cycle);
        scan_in[CHAIN_PORT[chain]] = driven[chain][cycle];
      end
      @(negedge clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = observed[chain][FLUSH];
      length = -1;
      for (int cycle = FLUSH + 1; cycle <= 2 * FLUSH; cycle++) begin
        if (length < 0 && observed[chain][cycle] != polarity) length = cycle - FLUSH;
      end

      mismatches = 0;
      first_mismatch = -1;
      if (length > 0) begin
        for (int cycle = length; cycle < TOTAL; cycle++) begin
          if (observed[chain][cycle] != (driven[chain][cycle - length] ^ polarity)) begin
            if (first_mismatch < 0) first_mismatch = cycle;
            mismatches++;
          end
        end
      end

      ok = trace_error[chain] == "" && length > 0 && length == NETLIST_LENGTH[chain]
           && polarity == NETLIST_INVERT[chain] && mismatches == 0;
      if (length < 0) result = "walking one lost";
      else result = $sformatf("%0d flops, %0s", length, polarity ? "inverted" : "not inverted");
      if (trace_error[chain] != "") result = {result, ", netlist: ", trace_error[chain]};
      else if (length > 0 && length != NETLIST_LENGTH[chain])
        result = {result, $sformatf(", netlist has %0d", NETLIST_LENGTH[chain])};
      else if (length > 0 && polarity != NETLIST_INVERT[chain])
        result = {result, ", netlist differs in inversion"};
      if (mismatches > 0) result = {result, $sformatf(", %0d bits wrong from shift %0d", mismatches, first_mismatch)};
      $display("CHAIN %0d scan_in[%0d] -> scan_out[%0d]: %0s, %0s",
               CHAIN_PORT[chain], CHAIN_PORT[chain], CHAIN_PORT[chain], result, ok ? "PASS" : "FAIL");
    end
    $display("COVERAGE %0d scan flops on no chain, %0d on more than one, %0s",
             OFF_CHAIN, REPEATED, OFF_CHAIN == 0 && REPEATED == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule}
close $file

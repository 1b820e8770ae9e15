// Test input for scripts/scan_data_paths.py, which must fail on it: the top's scan_out[1] comes from
// a flop of the top and not from the partition, and the partition's test_mode pin is tied high.
module mpp_top (scan_en, test_mode, scan_in, scan_out, pkt_clk);
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input pkt_clk;
 wire n1;
 wire n2;
 wire o1;
 wire tie;
 BUFx2_ASAP7_75t_R b1 (.A(scan_in[1]),
    .Y(n1));
 BUFx2_ASAP7_75t_R b2 (.A(scan_en),
    .Y(n2));
 TIEHIx1_ASAP7_75t_R t1 (.H(tie));
 parse_engine u_pe0 (.pkt_clk(pkt_clk),
    .scan_en(n2),
    .test_mode(tie),
    .scan_in({n1,
    scan_in[0]}),
    .scan_out({o1,
    scan_out[0]}));
 SDFHx1_ASAP7_75t_R f9 (.CLK(pkt_clk),
    .D(o1),
    .QN(scan_out[1]),
    .SE(n2),
    .SI(n1));
endmodule

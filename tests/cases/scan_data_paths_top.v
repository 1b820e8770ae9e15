// Test input for scripts/scan_data_paths.py: a top with one partition, its scan_in bits 0 and 1 into
// the partition through a buffer, scan_en and test_mode through buffers, and the partition's scan_out
// to the top's scan_out ports, bit 1 through a buffer.
module mpp_top (scan_en, test_mode, scan_in, scan_out, pkt_clk);
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input pkt_clk;
 wire n1;
 wire n2;
 wire n3;
 wire o1;
 BUFx2_ASAP7_75t_R b1 (.A(scan_in[1]),
    .Y(n1));
 BUFx2_ASAP7_75t_R b2 (.A(scan_en),
    .Y(n2));
 BUFx2_ASAP7_75t_R b3 (.A(test_mode),
    .Y(n3));
 parse_engine u_pe0 (.pkt_clk(pkt_clk),
    .scan_en(n2),
    .test_mode(n3),
    .scan_in({n1,
    scan_in[0]}),
    .scan_out({o1,
    scan_out[0]}));
 BUFx4_ASAP7_75t_R b4 (.A(o1),
    .Y(scan_out[1]));
endmodule

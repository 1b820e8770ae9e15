// Test input for scripts/scan_data_paths.py: a top with one partition, its scan_in bits 0 and 1 into
// the partition through a buffer, scan_en through a buffer.
module mpp_top (scan_en, scan_in, scan_out, pkt_clk);
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input pkt_clk;
 wire n1;
 wire n2;
 BUFx2_ASAP7_75t_R b1 (.A(scan_in[1]),
    .Y(n1));
 BUFx2_ASAP7_75t_R b2 (.A(scan_en),
    .Y(n2));
 parse_engine u_pe0 (.pkt_clk(pkt_clk),
    .scan_en(n2),
    .scan_in({n1,
    scan_in[0]}),
    .scan_out(scan_out));
endmodule

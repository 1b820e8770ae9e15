// Test input for scripts/scan_data_paths.py: a partition whose scan_in bits reach only SI pins, whose
// SE pins follow scan_en through two inverters.
module parse_engine (pkt_clk, scan_en, scan_in, scan_out);
 input pkt_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire h0;
 wire se_n;
 wire se;
 HB4xp67_ASAP7_75t_R hold1 (.A(scan_in[0]),
    .Y(h0));
 INVx2_ASAP7_75t_R i1 (.A(scan_en),
    .Y(se_n));
 INVx2_ASAP7_75t_R i2 (.A(se_n),
    .Y(se));
 SDFHx1_ASAP7_75t_R f0 (.CLK(pkt_clk),
    .D(1'b0),
    .QN(scan_out[0]),
    .SE(se),
    .SI(h0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(pkt_clk),
    .D(1'b0),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(scan_in[1]));
endmodule

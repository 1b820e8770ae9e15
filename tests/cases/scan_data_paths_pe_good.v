// Test input for scripts/scan_data_paths.py: a partition whose scan_in bits reach only SI pins, whose
// SE pins follow scan_en through two inverters, and whose scan_out ports come from AND gates on
// test_mode (one through a buffer and an inverter pair).
module parse_engine (pkt_clk, scan_en, test_mode, scan_in, scan_out);
 input pkt_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire h0;
 wire se_n;
 wire se;
 wire q0;
 wire q1;
 wire tm_n;
 wire tm;
 wire g1_y;
 HB4xp67_ASAP7_75t_R hold1 (.A(scan_in[0]),
    .Y(h0));
 INVx2_ASAP7_75t_R i1 (.A(scan_en),
    .Y(se_n));
 INVx2_ASAP7_75t_R i2 (.A(se_n),
    .Y(se));
 SDFHx1_ASAP7_75t_R f0 (.CLK(pkt_clk),
    .D(1'b0),
    .QN(q0),
    .SE(se),
    .SI(h0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(pkt_clk),
    .D(1'b0),
    .QN(q1),
    .SE(scan_en),
    .SI(scan_in[1]));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(q0),
    .B(test_mode),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_R i3 (.A(test_mode),
    .Y(tm_n));
 INVx1_ASAP7_75t_R i4 (.A(tm_n),
    .Y(tm));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(tm),
    .B(q1),
    .Y(g1_y));
 BUFx2_ASAP7_75t_R ob1 (.A(g1_y),
    .Y(scan_out[1]));
endmodule

// Test input for scripts/scan_data_paths.py, which must fail on it: scan_in[1] also reaches a gate,
// one flop's SE pin follows scan_en inverted, scan_out[0] comes straight from a flop, and the gate
// on scan_out[1] takes scan_en in place of test_mode.
module parse_engine (pkt_clk, scan_en, test_mode, scan_in, scan_out);
 input pkt_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire se_n;
 wire d1;
 wire q1;
 INVx2_ASAP7_75t_R i1 (.A(scan_en),
    .Y(se_n));
 AND2x2_ASAP7_75t_R g1 (.A(scan_in[1]),
    .B(scan_en),
    .Y(d1));
 SDFHx1_ASAP7_75t_R f0 (.CLK(pkt_clk),
    .D(d1),
    .QN(scan_out[0]),
    .SE(se_n),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R f1 (.CLK(pkt_clk),
    .D(1'b0),
    .QN(q1),
    .SE(scan_en),
    .SI(scan_in[1]));
 AND2x2_ASAP7_75t_R g2 (.A(q1),
    .B(scan_en),
    .Y(scan_out[1]));
endmodule

`timescale 1ns/1ps
// Bad input for the reset check: the hreadyout flop of the AHB subordinate loses its reset.
module xcheck_unreset;

  initial begin
    force xcheck_tb.dut.u_cfg.u_ahb_subordinate.hreadyout = 1'bx;
    wait (xcheck_tb.ahb_rst_n === 1'b1);
    @(negedge xcheck_tb.dut.ahb_rst);
    release xcheck_tb.dut.u_cfg.u_ahb_subordinate.hreadyout;
  end

endmodule

// AHB-Lite manager for the configuration port, one transfer at a time.
module ahb_manager (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [19:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import scoreboard::*;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  int  wait_limit = 200;
  int  serial = 0;
  bit  hold_ready = 1'b0;      // another subordinate's wait state on the bus
  bit  busy_idle = 1'b0;
  int  longest_wait = 0;
  int  wait_states = 0;        // of the last transfer
  bit  previous_error_first = 1'b0;
  int  cycles_in_reset = 0;
  int  cycles_after_reset = 0;
  bit  checking = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  assign hready = hreadyout && !hold_ready;

  // RESPONSE CHECKS
  // While the reset is low the subordinate must idle with OKAY. Three cycles
  // are allowed for its synchronizer.
  always @(posedge clk) begin
    if (!rst_n) cycles_in_reset <= cycles_in_reset + 1;
    else cycles_in_reset <= 0;
    if (!rst_n) cycles_after_reset <= 0;
    else if (cycles_after_reset < 2) cycles_after_reset <= cycles_after_reset + 1;
    if (checking && !rst_n && cycles_in_reset >= 3 && (!hreadyout || hresp))
      fail($sformatf("AHB: hreadyout %0b hresp %0b during ahb_rst_n", hreadyout, hresp));
    previous_error_first <= hresp && !hreadyout;
  end

  // TRANSFER
  // Outputs change on the falling edge, so a call right after a rising edge
  // has its address phase at the next edge with hready high. Under Verilator,
  // a value that a task gives with <= at a rising edge is taken by some flops
  // at that same edge, which mixes the fields of two cycles.
  task automatic access(input bit write, input bit [19:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output int response);
    int waited = 0;
    read_data = '0;
    @(negedge clk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= 3'(serial % 3);
    hburst <= 3'(serial % 2);
    hprot <= 4'(serial);
    serial++;

    forever begin
      @(posedge clk);
      if (!rst_n) begin
        @(negedge clk);
        hsel <= 1'b0;
        htrans <= 2'b00;
        response = ABORTED;
        return;
      end
      if (hreadyout) break;
    end

    // The subordinate leaves its reset at the second edge after rst_n rises,
    // and a manager on the same reset starts nothing before that edge
    if (cycles_after_reset < 2)
      fail($sformatf("AHB: address phase of %05h before the subordinate leaves reset", address));

    // With busy_idle set, idle cycles keep hsel high and point a write at
    // CTRL, as a fabric may while the data phase is still open
    @(negedge clk);
    hsel <= busy_idle;
    htrans <= 2'b00;
    if (busy_idle) begin
      haddr <= '0;
      hwrite <= 1'b1;
    end
    hwdata <= data;

    forever begin
      @(posedge clk);
      if (!rst_n) begin
        response = ABORTED;
        return;
      end
      waited++;
      if (hreadyout) break;
      if (waited > wait_limit) begin
        fail($sformatf("AHB: no response to %s of %05h in %0d cycles", write ? "write" : "read",
                       address, wait_limit));
        response = ABORTED;
        return;
      end
    end
    if (waited > longest_wait) longest_wait = waited;
    wait_states = waited - 1;
    read_data = hrdata;
    response = hresp ? ERROR : OKAY;
    if (hresp && !previous_error_first)
      fail($sformatf("AHB: ERROR to %05h without its first cycle", address));
  endtask

  // Address phase while the bus holds hready low, which must be ignored
  task automatic ghost(input bit [19:0] address, input bit [31:0] data);
    @(negedge clk);
    hold_ready <= 1'b1;
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= 1'b1;
    @(negedge clk);
    hold_ready <= 1'b0;
    htrans <= 2'b00;
    haddr <= '0;
    hwdata <= data;
    repeat (2) @(posedge clk);
  endtask

  task automatic write(input bit [19:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    int        response;
    access(1'b1, address, data, ignored, response);
    if (response != OKAY)
      fail($sformatf("AHB: write of %08h to %05h ended with response %0d", data, address, response));
  endtask

  task automatic read(input bit [19:0] address, output bit [31:0] data);
    int response;
    access(1'b0, address, '0, data, response);
    if (response != OKAY)
      fail($sformatf("AHB: read of %05h ended with response %0d", address, response));
  endtask

  task automatic expect_read(input bit [19:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    read(address, data);
    if (data != expected)
      fail($sformatf("AHB: %s at %05h reads %08h, expected %08h", what, address, data, expected));
  endtask

endmodule

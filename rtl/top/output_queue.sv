// Output register with a short queue behind it, for a valid/ready source.
module output_queue #(
  parameter int WIDTH   = 8,
  parameter int ENTRIES = 3            // output register included
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [$clog2(ENTRIES+1)-1:0] count
);

  localparam int QUEUED     = ENTRIES - 1;
  localparam int POINTER    = QUEUED > 1 ? $clog2(QUEUED) : 1;

  logic [WIDTH-1:0]               queue [QUEUED];
  logic [POINTER-1:0]             read_pointer;
  logic [POINTER-1:0]             write_pointer;
  logic [$clog2(QUEUED+1)-1:0]    queued;
  logic                           load_out;
  logic                           from_queue;
  logic                           push_out;
  logic                           push_queue;
  logic                           out_clk;

  assign load_out   = !out_valid || out_ready;
  assign from_queue = load_out && queued != '0;
  assign push_out   = load_out && queued == '0 && push;
  assign push_queue = push && !push_out;
  assign count      = ($clog2(ENTRIES+1))'(queued) + ($clog2(ENTRIES+1))'(out_valid);

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid     <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      queued        <= '0;
    end else begin
      if (load_out) begin
        out_valid <= queued != '0 || push;
      end
      if (from_queue) begin
        read_pointer <= read_pointer == POINTER'(QUEUED - 1) ? '0 : read_pointer + 1'b1;
      end
      if (push_queue) begin
        write_pointer <= write_pointer == POINTER'(QUEUED - 1) ? '0 : write_pointer + 1'b1;
      end
      queued <= queued + ($clog2(QUEUED+1))'(push_queue) - ($clog2(QUEUED+1))'(from_queue);
    end
  end

  // OUTPUT REGISTER
  // Its gate opens on from_queue or push_out. Both load from the queue while
  // it holds an entry and from push_data while it is empty, so the choice
  // comes from a register and not through out_ready.
  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (from_queue || push_out),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= queued != '0 ? queue[read_pointer] : push_data;
  end

  // QUEUE ENTRIES
  for (genvar entry = 0; entry < QUEUED; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_bits;

    // The entry under the write pointer loads push_data in every cycle while
    // it is free, so that the gate's enable comes from registers and not
    // through push and out_ready. A push into the queue moves the pointer on.
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_pointer == POINTER'(entry) && queued != ($clog2(QUEUED+1))'(QUEUED)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_bits <= push_data;
    end

    assign queue[entry] = entry_bits;
  end

endmodule

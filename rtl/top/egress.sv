// Vector output in arrival order.
module egress #(
  parameter int OUTPUT_ENTRIES = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // SOURCES
  input  logic         release_grant,
  input  logic         release_failed,
  input  logic [511:0] read_vector,
  input  logic [31:0]  read_mask,
  input  logic [7:0]   read_status,
  input  logic         direct_valid,
  input  logic [551:0] direct_vector,

  // VECTOR OUTPUT
  output logic         vec_out_valid,
  input  logic         vec_out_ready,
  output logic [511:0] vec_out_data,
  output logic [31:0]  vec_out_cvalid,
  output logic [7:0]   vec_out_status,
  output logic         vector_taken,
  output logic         vector_event
);

  logic         release_arrives;
  logic         release_was_failed;
  logic [7:0]   release_status;
  logic [551:0] push_vector;

  // RELEASE READ DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      release_arrives <= 1'b0;
    end else begin
      release_arrives <= release_grant;
    end
  end

  always_ff @(posedge clk) begin
    release_was_failed <= release_failed;
  end

  // A decrypt error keeps the saved vector and reports cause 5 as resumed.
  assign release_status = release_was_failed ? 8'h85 : read_status;
  assign push_vector    = direct_valid ? direct_vector
                                       : {release_status, read_mask, read_vector};

  output_queue #(
    .WIDTH   (552),
    .ENTRIES (OUTPUT_ENTRIES)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .push      (release_arrives || direct_valid),
    .push_data (push_vector),
    .out_ready (vec_out_ready),
    .out_valid (vec_out_valid),
    .out_data  ({vec_out_status, vec_out_cvalid, vec_out_data}),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign vector_taken = vec_out_valid && vec_out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_event <= 1'b0;
    end else begin
      vector_event <= vector_taken;
    end
  end

endmodule

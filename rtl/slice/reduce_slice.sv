// Reduction slice

module reduce_slice import reduce_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [LINK_BITS-1:0] in_data,
  output logic in_credit,
  input  logic ft_in_valid,
  input  logic [LINK_BITS-1:0] ft_in_data,
  output logic ft_out_valid,
  output logic [LINK_BITS-1:0] ft_out_data,
  input  logic ft_credit_in,
  output logic ft_credit_out,
  output logic out_valid,
  output logic [LINK_BITS-1:0] out_data,
  output logic mc_request,
  output logic [5:0] mc_group,
  input  logic mc_grant,
  output logic err_op_mismatch,
  output logic err_slot_conflict,
  output logic err_repeated_child,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int PART_BITS = (PARTS > 1) ? $clog2(PARTS) : 1;

  logic reset_n;

  logic claim;
  logic claim_allowed;
  logic claim_release;
  logic write_entry;

  logic s1_valid;
  logic [1:0] s1_kind;
  logic [1:0] s1_beat;
  logic [PART_BITS-1:0] s1_part;
  logic [5:0] s1_slot;
  logic [15:0] s1_expected;
  logic [1:0] s1_dtype;
  logic [1:0] s1_op;
  logic [3:0] s1_child;
  logic [15:0] s1_sequence;
  logic [15:0] s1_collective;
  logic [LANES-1:0][LANE_BITS-1:0] s1_payload;

  logic s3_keep;
  logic s3_pass;
  logic [1:0] s3_op;
  logic [1:0] s3_dtype;
  logic s3_write;
  logic s3_complete;
  logic [5:0] s3_slot;
  logic [1:0] s3_beat;
  logic [PART_BITS-1:0] s3_part;
  logic s3_entry;
  logic [LANES-1:0][LANE_BITS-1:0] s3_stored;
  logic [LANES-1:0][LANE_BITS-1:0] s3_incoming;

  logic s4_write;
  logic s4_complete;
  logic [5:0] s4_slot;
  logic [1:0] s4_beat;
  logic [PART_BITS-1:0] s4_part;
  logic s4_entry;

  logic s5_write;
  logic s5_complete;
  logic [5:0] s5_slot;
  logic [1:0] s5_beat;
  logic [PART_BITS-1:0] s5_part;
  logic s5_entry;

  logic s6_complete;
  logic [1:0] s6_beat;
  logic [PART_BITS-1:0] s6_part;
  logic s6_entry;
  logic [LANES-1:0][LANE_BITS-1:0] s6_result;

  logic commit;
  logic [15:0] commit_collective;
  logic [15:0] commit_sequence;
  logic [1:0] commit_op;
  logic [1:0] commit_dtype;
  logic [3:0] commit_child;
  logic [5:0] commit_slot;

  // Register the reset like every other input, so the slice leaves reset one
  // cycle after rst_n rises.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // S0 input buffer and issue
  slice_input_buffer u_input_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_credit(in_credit),
    .claim_allowed(claim_allowed),
    .claim(claim),
    .s1_valid(s1_valid),
    .s1_kind(s1_kind),
    .s1_beat(s1_beat),
    .s1_part(s1_part),
    .s1_slot(s1_slot),
    .s1_expected(s1_expected),
    .s1_dtype(s1_dtype),
    .s1_op(s1_op),
    .s1_child(s1_child),
    .s1_sequence(s1_sequence),
    .s1_collective(s1_collective),
    .s1_payload(s1_payload)
  );

  // S1 and S2 slot match
  match_unit u_match (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(rst_n),
    .scan_en(scan_en),
    .s1_valid(s1_valid),
    .s1_kind(s1_kind),
    .s1_beat(s1_beat),
    .s1_part(s1_part),
    .s1_slot(s1_slot),
    .s1_expected(s1_expected),
    .s1_dtype(s1_dtype),
    .s1_op(s1_op),
    .s1_child(s1_child),
    .s1_sequence(s1_sequence),
    .s1_collective(s1_collective),
    .write_entry(write_entry),
    .s3_keep(s3_keep),
    .s3_pass(s3_pass),
    .s3_op(s3_op),
    .s3_dtype(s3_dtype),
    .s3_write(s3_write),
    .s3_complete(s3_complete),
    .s3_slot(s3_slot),
    .s3_beat(s3_beat),
    .s3_part(s3_part),
    .s3_entry(s3_entry),
    .commit(commit),
    .commit_collective(commit_collective),
    .commit_sequence(commit_sequence),
    .commit_op(commit_op),
    .commit_dtype(commit_dtype),
    .commit_child(commit_child),
    .commit_slot(commit_slot),
    .claim_release(claim_release),
    .err_op_mismatch(err_op_mismatch),
    .err_slot_conflict(err_slot_conflict)
  );

  // S1 to S3 buffer read, S6 write
  accum_buffer u_buffer (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .s1_valid(s1_valid & (s1_kind == KIND_DATA)),
    .s1_slot(s1_slot),
    .s1_beat(s1_beat),
    .s1_part(s1_part),
    .s1_payload(s1_payload),
    .s3_stored(s3_stored),
    .s3_incoming(s3_incoming),
    .s5_write(s5_write),
    .s5_slot(s5_slot),
    .s5_beat(s5_beat),
    .s5_part(s5_part),
    .s6_result(s6_result)
  );

  // S3 to S5 combine lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    combine_lane u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .valid(s3_keep),
      .op(s3_op),
      .dtype(s3_dtype),
      .pass(s3_pass),
      .stored(s3_stored[lane]),
      .incoming(s3_incoming[lane]),
      .result(s6_result[lane])
    );
  end

  // carry the beat beside the lanes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_write <= 1'b0;
      s4_complete <= 1'b0;
      s5_write <= 1'b0;
      s5_complete <= 1'b0;
      s6_complete <= 1'b0;
    end else begin
      s4_write <= s3_write;
      s4_complete <= s3_complete;
      s5_write <= s4_write;
      s5_complete <= s4_complete;
      s6_complete <= s5_complete;
    end
  end

  always_ff @(posedge clk) begin
    s4_slot <= s3_slot;
    s4_beat <= s3_beat;
    s4_part <= s3_part;
    s4_entry <= s3_entry;
    s5_slot <= s4_slot;
    s5_beat <= s4_beat;
    s5_part <= s4_part;
    s5_entry <= s4_entry;
    s6_beat <= s5_beat;
    s6_part <= s5_part;
    s6_entry <= s5_entry;
  end

  // S6 completion FIFO and output link
  completion_unit u_completion (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(rst_n),
    .scan_en(scan_en),
    .claim(claim),
    .claim_release(claim_release),
    .claim_allowed(claim_allowed),
    .write_entry(write_entry),
    .commit(commit),
    .commit_collective(commit_collective),
    .commit_sequence(commit_sequence),
    .commit_op(commit_op),
    .commit_dtype(commit_dtype),
    .commit_child(commit_child),
    .commit_slot(commit_slot),
    .s6_complete(s6_complete),
    .s6_entry(s6_entry),
    .s6_beat(s6_beat),
    .s6_part(s6_part),
    .s6_result(s6_result),
    .mc_request(mc_request),
    .mc_group(mc_group),
    .mc_grant(mc_grant),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  // feedthrough to the east edge
  slice_feedthrough u_feedthrough (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .ft_in_valid(ft_in_valid),
    .ft_in_data(ft_in_data),
    .ft_out_valid(ft_out_valid),
    .ft_out_data(ft_out_data),
    .ft_credit_in(ft_credit_in),
    .ft_credit_out(ft_credit_out)
  );

  // Revision A0 raises no repeated-child error.
  assign err_repeated_child = 1'b0;

  // Leave the chains to the scan stitch after placement, which connects
  // scan_in and scan_out.
  assign scan_out = '0;

endmodule

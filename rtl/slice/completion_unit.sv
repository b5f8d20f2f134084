// Completion unit

module completion_unit import reduce_pkg::*; #(
  localparam int PART_BITS = (PARTS > 1) ? $clog2(PARTS) : 1,
  localparam int PART_WIDTH = LANES * LANE_BITS
) (
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic scan_en,

  // result entries
  input  logic claim,
  input  logic claim_release,
  output logic claim_allowed,
  output logic write_entry,

  // result completed in S2
  input  logic commit,
  input  logic [15:0] commit_collective,
  input  logic [15:0] commit_sequence,
  input  logic [1:0] commit_op,
  input  logic [1:0] commit_dtype,
  input  logic [3:0] commit_child,
  input  logic [5:0] commit_slot,

  // S6 result
  input  logic s6_complete,
  input  logic s6_entry,
  input  logic [1:0] s6_beat,
  input  logic [PART_BITS-1:0] s6_part,
  input  logic [PART_WIDTH-1:0] s6_result,

  // multicast
  output logic mc_request,
  output logic [5:0] mc_group,
  input  logic mc_grant,
  output logic out_valid,
  output logic [LINK_BITS-1:0] out_data
);

  localparam int ENTRIES = 2;

  typedef struct packed {
    logic [15:0] collective;
    logic [15:0] sequence_number;
    logic [1:0] op;
    logic [1:0] dtype;
    logic [3:0] child;
    logic [5:0] slot;
  } result_header_t;

  logic [1:0] claims;
  logic read_entry;
  logic grant;
  logic read_busy;
  logic [1:0] read_beat;
  logic read_now;
  logic read_done;
  logic output_clk;

  result_header_t header [ENTRIES];
  logic [PART_WIDTH-1:0] data [ENTRIES][BEATS][PARTS];
  logic [PAYLOAD_BITS-1:0] read_payload;

  result_header_t out_header;
  logic [1:0] out_beat;
  logic [PAYLOAD_BITS-1:0] out_payload;
  link_word_t out_word;

  // count claimed entries
  assign claim_allowed = claims != 2'(ENTRIES);
  assign read_now = grant | read_busy;
  assign read_done = read_now & (read_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claims <= '0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      grant <= 1'b0;
      read_busy <= 1'b0;
      read_beat <= '0;
      mc_request <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      claims <= claims + 2'(claim) - 2'(claim_release) - 2'(read_done);
      if (commit) begin
        write_entry <= ~write_entry;
      end
      if (read_done) begin
        read_entry <= ~read_entry;
      end
      grant <= mc_grant;
      read_busy <= read_now & (read_beat != 2'd3);
      if (read_now) begin
        read_beat <= read_beat + 2'd1;
      end
      mc_request <= commit;
      out_valid <= read_now;
    end
  end

  // request the multicast
  always_ff @(posedge clk) begin
    if (commit) begin
      mc_group <= commit_collective[5:0];
    end
  end

  // store result headers
  for (genvar e = 0; e < ENTRIES; e++) begin : g_header
    logic header_clk;
    result_header_t fields;

    clock_gate u_gate (
      .clk(clk),
      .enable(commit & (write_entry == 1'(e))),
      .scan_en(scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      fields <= '{
        collective: commit_collective,
        sequence_number: commit_sequence,
        op: commit_op,
        dtype: commit_dtype,
        child: commit_child,
        slot: commit_slot
      };
    end

    assign header[e] = fields;
  end

  // store result beats
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      for (genvar p = 0; p < PARTS; p++) begin : g_part
        logic load;
        logic part_clk;
        logic [PART_WIDTH-1:0] word;

        assign load = s6_complete & (s6_entry == 1'(e)) & (s6_beat == 2'(b)) & (s6_part == PART_BITS'(p));

        clock_gate u_gate (
          .clk(clk),
          .enable(load),
          .scan_en(scan_en),
          .gated_clk(part_clk)
        );

        always_ff @(posedge part_clk) begin
          word <= s6_result;
        end

        assign data[e][b][p] = word;
      end
    end
  end

  // read the granted beat
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      read_payload[p * PART_WIDTH +: PART_WIDTH] = data[read_entry][read_beat][p];
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(read_now),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_header <= header[read_entry];
    out_beat <= read_beat;
    out_payload <= read_payload;
  end

  // drive the output word
  always_comb begin
    out_word = '0;
    out_word.kind = KIND_DATA;
    out_word.beat = out_beat;
    out_word.slot = out_header.slot;
    out_word.dtype = out_header.dtype;
    out_word.op = out_header.op;
    out_word.child = out_header.child;
    out_word.sequence_number = out_header.sequence_number;
    out_word.collective = out_header.collective;
    out_word.payload = out_payload;
  end

  assign out_data = out_word;

  // check claims and grants
  assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n) claims <= 2'(ENTRIES));
  assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n) grant |-> !read_busy);

endmodule

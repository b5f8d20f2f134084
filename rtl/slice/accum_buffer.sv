// Accumulation buffer

module accum_buffer import reduce_pkg::*; #(
  localparam int PART_BITS = (PARTS > 1) ? $clog2(PARTS) : 1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // S1 read
  input  logic s1_valid,
  input  logic [5:0] s1_slot,
  input  logic [1:0] s1_beat,
  input  logic [PART_BITS-1:0] s1_part,
  input  logic [LANES-1:0][LANE_BITS-1:0] s1_payload,

  // S3 operands
  output logic [LANES-1:0][LANE_BITS-1:0] s3_stored,
  output logic [LANES-1:0][LANE_BITS-1:0] s3_incoming,

  // S5 write request, whose result arrives in S6
  input  logic s5_write,
  input  logic [5:0] s5_slot,
  input  logic [1:0] s5_beat,
  input  logic [PART_BITS-1:0] s5_part,

  // S6 result
  input  logic [LANES-1:0][LANE_BITS-1:0] s6_result
);

  localparam int BANKS = 2;
  localparam int BANK_RAMS = BEAT_LANES / 2;
  localparam int PART_RAMS = LANES / 2;

  logic [6:0] read_row;
  logic [6:0] write_row;
  logic [63:0] read_data [BANKS][BANK_RAMS];

  logic s6_write;
  logic [5:0] s6_slot;
  logic [1:0] s6_beat;
  logic [PART_BITS-1:0] s6_part;

  logic s2_valid;
  logic s2_bank;
  logic [LANES-1:0][LANE_BITS-1:0] s2_payload;
  logic [LANES-1:0][LANE_BITS-1:0] s2_stored;

  logic payload_clk;
  logic operand_clk;

  // Place beat b of slot s in bank b[0], row {s, b[1]}, so that the four beats
  // of a chunk alternate between the banks.
  assign read_row = {s1_slot, s1_beat[1]};
  assign write_row = {s6_slot, s6_beat[1]};

  // pipe the write request into S6
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s6_write <= 1'b0;
    end else begin
      s6_write <= s5_write;
    end
  end

  always_ff @(posedge clk) begin
    s6_slot <= s5_slot;
    s6_beat <= s5_beat;
    s6_part <= s5_part;
  end

  // Each RAM holds two lanes of a beat, so one part writes whole RAM words.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar k = 0; k < BANK_RAMS; k++) begin : g_ram
      localparam int PART = k / PART_RAMS;
      localparam int LANE = 2 * (k % PART_RAMS);

      logic read_enable;
      logic write_enable;

      assign read_enable = s1_valid & (s1_beat[0] == 1'(bank)) & (s1_part == PART_BITS'(PART));
      assign write_enable = s6_write & (s6_beat[0] == 1'(bank)) & (s6_part == PART_BITS'(PART));

      ram_128x64 u_ram (
        .clk(clk),
        .scan_en(scan_en),
        .read_enable(read_enable),
        .read_address(read_row),
        .read_data(read_data[bank][k]),
        .write_enable(write_enable),
        .write_address(write_row),
        .write_data({s6_result[LANE + 1], s6_result[LANE]})
      );
    end
  end

  // carry the read into S2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  clock_gate u_payload_gate (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    s2_bank <= s1_beat[0];
    s2_payload <= s1_payload;
  end

  // select the stored lanes of the part
  if (PARTS == 1) begin : g_one_part
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign s2_stored[lane] = read_data[s2_bank][lane / 2][(lane % 2) * LANE_BITS +: LANE_BITS];
    end
  end else begin : g_parts
    logic [PART_BITS-1:0] s2_part;

    always_ff @(posedge payload_clk) begin
      s2_part <= s1_part;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [63:0] part_words [PARTS];

      for (genvar p = 0; p < PARTS; p++) begin : g_part
        assign part_words[p] = read_data[s2_bank][p * PART_RAMS + lane / 2];
      end

      assign s2_stored[lane] = part_words[s2_part][(lane % 2) * LANE_BITS +: LANE_BITS];
    end
  end

  // forward results that the buffer does not hold yet
  if (PARTS == 1) begin : g_forward
    logic [LANES-1:0][LANE_BITS-1:0] s7_result;
    logic s2_from_s6;
    logic s2_from_s7;
    logic s7_clk;

    // A chunk of the same slot is at least four words behind. At four it reads
    // before the write and takes the result from S6, at five it reads in the
    // cycle of the write, which returns an unknown word, and takes it from S7.
    // Only a chunk behind an aborted one comes closer, and it allocates.
    clock_gate u_s7_gate (
      .clk(clk),
      .enable(s6_write),
      .scan_en(scan_en),
      .gated_clk(s7_clk)
    );

    always_ff @(posedge s7_clk) begin
      s7_result <= s6_result;
    end

    // find forwarding hits in S1
    always_ff @(posedge clk) begin
      s2_from_s6 <= s5_write & (s5_slot == s1_slot) & (s5_beat == s1_beat);
      s2_from_s7 <= s6_write & (s6_slot == s1_slot) & (s6_beat == s1_beat);
    end

    // load the S3 operands
    clock_gate u_operand_gate (
      .clk(clk),
      .enable(s2_valid),
      .scan_en(scan_en),
      .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (s2_from_s6) begin
          s3_stored[lane] <= s6_result[lane];
        end else if (s2_from_s7) begin
          s3_stored[lane] <= s7_result[lane];
        end else begin
          s3_stored[lane] <= s2_stored[lane];
        end
      end
      s3_incoming <= s2_payload;
    end

    // check that a read of the word being written is always forwarded
    assert property (@(posedge clk) disable iff (!reset_n)
      s1_valid & s6_write & (read_row == write_row) & (s1_beat[0] == s6_beat[0]) |=> s2_from_s7);

  end else begin : g_direct
    // Chunks of one slot are at least 4 * PARTS >= 8 words apart, beyond the
    // five-word distance of the write, so the buffer always holds the result.
    // A chunk right behind an aborted one can read sooner, but the abort has
    // freed the slot, so that chunk allocates and ignores what it reads.
    clock_gate u_operand_gate (
      .clk(clk),
      .enable(s2_valid),
      .scan_en(scan_en),
      .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      s3_stored <= s2_stored;
      s3_incoming <= s2_payload;
    end
  end

endmodule

// Slice input buffer

module slice_input_buffer import reduce_pkg::*; #(
  localparam int PART_BITS = (PARTS > 1) ? $clog2(PARTS) : 1,
  localparam int PART_WIDTH = LANES * LANE_BITS
) (
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic scan_en,

  // link from the top
  input  logic in_valid,
  input  logic [LINK_BITS-1:0] in_data,
  output logic in_credit,

  // result entries
  input  logic claim_allowed,
  output logic claim,

  // S1 word
  output logic s1_valid,
  output logic [1:0] s1_kind,
  output logic [1:0] s1_beat,
  output logic [PART_BITS-1:0] s1_part,
  output logic [5:0] s1_slot,
  output logic [15:0] s1_expected,
  output logic [1:0] s1_dtype,
  output logic [1:0] s1_op,
  output logic [3:0] s1_child,
  output logic [15:0] s1_sequence,
  output logic [15:0] s1_collective,
  output logic [PART_WIDTH-1:0] s1_payload
);

  localparam int DEPTH = 8;

  logic [LINK_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] header_select;
  logic [DEPTH-1:0] payload_select;
  logic [3:0] count;
  logic [PART_BITS-1:0] part;

  logic [LINK_BITS-1:0] head_bits;
  link_word_t head;
  logic head_valid;
  logic head_data;
  logic last_part;
  logic needs_claim;
  logic issue;
  logic word_done;

  // store arriving words
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [LINK_BITS-1:0] word;

    assign load = in_valid & write_select[i];

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_data;
    end

    assign entry[i] = word;
  end

  // Select the head word with one-hot read pointers, because the S1 RAM
  // addresses and the slot loop's precompute start from this multiplexer. A
  // second copy of the pointer drives the payload, so that the header fields
  // see a small load.
  always_comb begin
    head_bits = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_bits[LINK_BITS-1:PAYLOAD_BITS] |= entry[i][LINK_BITS-1:PAYLOAD_BITS] & {(LINK_BITS - PAYLOAD_BITS){header_select[i]}};
      head_bits[PAYLOAD_BITS-1:0] |= entry[i][PAYLOAD_BITS-1:0] & {PAYLOAD_BITS{payload_select[i]}};
    end
  end

  // decide on the head word
  assign head = link_word_t'(head_bits);
  assign head_valid = count != 4'd0;
  assign head_data = head.kind == KIND_DATA;
  assign last_part = part == PART_BITS'(PARTS - 1);

  // Hold a beat 0 while both result entries are claimed, because its chunk may
  // complete and the completion FIFO takes no back-pressure.
  assign needs_claim = head_data & (head.beat == 2'd0) & (part == '0);
  assign issue = head_valid & (~needs_claim | claim_allowed);
  assign word_done = issue & (last_part | ~head_data);
  assign claim = issue & needs_claim;

  // advance pointers and return credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      header_select <= DEPTH'(1);
      payload_select <= DEPTH'(1);
      count <= '0;
      part <= '0;
      in_credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (word_done) begin
        header_select <= {header_select[DEPTH-2:0], header_select[DEPTH-1]};
        payload_select <= {payload_select[DEPTH-2:0], payload_select[DEPTH-1]};
      end
      count <= count + 4'(in_valid) - 4'(word_done);
      if (issue) begin
        part <= word_done ? '0 : part + 1'b1;
      end
      in_credit <= word_done;
    end
  end

  // issue the head word into S1
  assign s1_valid = issue;
  assign s1_kind = head.kind;
  assign s1_beat = head.beat;
  assign s1_part = part;
  assign s1_slot = head.slot;
  assign s1_expected = head.expected;
  assign s1_dtype = head.dtype;
  assign s1_op = head.op;
  assign s1_child = head.child;
  assign s1_sequence = head.sequence_number;
  assign s1_collective = head.collective;

  // select the payload part
  if (PARTS == 1) begin : g_whole
    assign s1_payload = head.payload;
  end else begin : g_parts
    assign s1_payload = head.payload[part * PART_WIDTH +: PART_WIDTH];
  end

  // check the credit protocol and the pointers
  assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n) in_valid |-> count != 4'(DEPTH));
  assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n) $onehot(write_select) & $onehot(header_select) & (payload_select == header_select));

endmodule

// Ingress channel

module ingress_channel import reduce_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,
  input  logic port_valid,
  output logic port_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HEADER_BITS-1:0] port_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [PAYLOAD_BITS-1:0] port_payload,
  output logic [5:0] lookup_index,
  input  logic lookup_valid,
  input  logic [CHILDREN-1:0] lookup_expected,
  input  logic [3:0] lookup_window_log2,
  input  logic [5:0] lookup_base_row,
  input  logic [2:0] lookup_base_column,
  output logic head_valid,
  output logic head_abort,
  output logic [SLICES-1:0] head_start,
  output link_word_t head_word,
  input  logic take_beat,
  input  logic take_abort,
  output logic error,
  output logic [2:0] cause
);

  localparam int TAG_BITS = 40;

  typedef struct packed {
    logic [1:0] dtype;
    logic [1:0] op;
    logic [3:0] child;
    logic [15:0] sequence_number;
    logic [15:0] collective;
  } fields_t;

  // The slot is kept as its three terms and added at the head.
  typedef struct packed {
    logic [5:0] base_row;
    logic [5:0] row;
    logic wrap;
  } slot_terms_t;

  typedef struct packed {
    logic [SLICES-1:0] slice;
    logic [1:0] beat;
    slot_terms_t slot;
    logic [CHILDREN-1:0] expected;
    fields_t fields;
    logic [PAYLOAD_BITS-1:0] payload;
  } entry_t;

  logic ready;
  logic transfer;
  logic input_clk;
  logic input_valid;
  fields_t input_fields;
  logic [PAYLOAD_BITS-1:0] input_payload;

  logic [1:0] beat_count;
  logic chunk_forwarded;
  logic chunk_clk;
  fields_t chunk_fields;
  logic [CHILDREN-1:0] chunk_expected;
  slot_terms_t chunk_slot;
  logic [SLICES-1:0] chunk_slice;

  logic mismatch;
  logic starts;
  logic drop;
  logic [2:0] drop_cause;
  slot_terms_t mapped_slot;
  logic [SLICES-1:0] mapped_slice;
  logic has_beat;
  logic abort_needed;
  entry_t write_entry;
  logic [SLICES-1:0] write_start;

  logic [1:0] entry_valid;
  logic [1:0] entry_abort;
  logic [1:0] entry_has_beat;
  logic [1:0] entry_starts;
  entry_t entry_data [2];
  logic write_pointer;
  logic read_pointer;
  logic other;
  logic full;
  logic move;
  logic head_void;
  logic head_has_beat;
  logic pop;
  logic clear_abort;
  logic input_next;
  logic [1:0] entries_next;
  entry_t head_entry;
  logic [SLICES-1:0] other_start;
  logic [SLICES-1:0] cleared_start;

  logic short_event;
  logic drop_event;
  logic pending;
  logic [2:0] pending_cause;

  // capture straight from the port
  assign port_ready = ready & port_enable;
  assign transfer = port_valid & port_ready;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(transfer),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_fields <= port_header[TAG_BITS-1:0];
    input_payload <= port_payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer | (input_valid & ~move);
    end
  end

  // compare with beat 0
  assign mismatch = (beat_count != 2'd0) & (input_fields != chunk_fields);
  assign starts = (beat_count == 2'd0) | mismatch;

  // look up the group
  assign lookup_index = input_fields.collective[5:0];

  always_comb begin
    drop = 1'b1;
    drop_cause = CAUSE_GROUP_INVALID;
    if (lookup_valid) begin
      if (!lookup_expected[input_fields.child]) begin
        drop_cause = CAUSE_CHILD_UNEXPECTED;
      end else if ((input_fields.op == 2'd3) | (input_fields.dtype == 2'd3)) begin
        drop_cause = CAUSE_BAD_OPCODE;
      end else begin
        drop = 1'b0;
      end
    end
  end

  // map the sequence to a slice and slot
  slot_map u_map (
    .sequence_low(input_fields.sequence_number[7:0]),
    .window_log2(lookup_window_log2),
    .base_column(lookup_base_column),
    .row(mapped_slot.row),
    .wrap(mapped_slot.wrap),
    .slice(mapped_slice)
  );

  assign mapped_slot.base_row = lookup_base_row;

  // form the buffer entry
  assign has_beat = starts ? ~drop : chunk_forwarded;
  assign abort_needed = mismatch & chunk_forwarded;

  assign write_entry.payload = input_payload;
  assign write_entry.fields = input_fields;
  assign write_entry.expected = starts ? lookup_expected : chunk_expected;
  assign write_entry.slot = starts ? mapped_slot : chunk_slot;
  assign write_entry.slice = starts ? mapped_slice : chunk_slice;
  assign write_entry.beat = starts ? 2'd0 : beat_count;
  assign write_start = (starts & has_beat & ~abort_needed) ? mapped_slice : '0;

  // track the chunk
  clock_gate u_chunk_gate (
    .clk(clk),
    .enable(move & starts),
    .scan_en(scan_en),
    .gated_clk(chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_fields <= input_fields;
    chunk_expected <= lookup_expected;
    chunk_slot <= mapped_slot;
    chunk_slice <= mapped_slice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      chunk_forwarded <= 1'b0;
    end else if (move) begin
      beat_count <= starts ? 2'd1 : beat_count + 2'd1;
      chunk_forwarded <= has_beat;
    end
  end

  // Every beat that leaves the input register takes an entry, and a dropped beat's entry leaves the
  // head in one cycle without a word. That keeps the pointers and ready clear of the group lookup.
  assign full = entry_valid[0] & entry_valid[1];
  assign move = input_valid & ~full;
  assign other = ~read_pointer;
  assign head_has_beat = entry_has_beat[read_pointer];
  assign head_void = head_valid & ~head_abort & ~head_has_beat;
  assign pop = take_beat | (take_abort & ~head_has_beat) | head_void;
  assign clear_abort = take_abort & head_has_beat;

  // write the buffer
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;
    entry_t stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(move & (write_pointer == 1'(e))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_entry;
    end

    assign entry_data[e] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_abort[e] <= 1'b0;
        entry_has_beat[e] <= 1'b0;
        entry_starts[e] <= 1'b0;
      end else if (move & (write_pointer == 1'(e))) begin
        entry_valid[e] <= 1'b1;
        entry_abort[e] <= abort_needed;
        entry_has_beat[e] <= has_beat;
        entry_starts[e] <= starts;
      end else if (read_pointer == 1'(e)) begin
        if (pop) begin
          entry_valid[e] <= 1'b0;
        end
        if (clear_abort) begin
          entry_abort[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ move;
      read_pointer <= read_pointer ^ pop;
    end
  end

  // Keep ready high only while the input register and the buffer hold at most two beats together,
  // because a beat can arrive in the cycle after ready is sampled.
  assign input_next = transfer | (input_valid & ~move);
  assign entries_next = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(move) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (3'(input_next) + 3'(entries_next)) <= 3'd2;
    end
  end

  // Register the head's flags and its chunk start per slice, so that the arbiters start from
  // registers rather than from the read pointer's select.
  assign head_entry = entry_data[read_pointer];
  assign other_start = (entry_starts[other] & entry_has_beat[other] & ~entry_abort[other]) ? entry_data[other].slice : '0;
  assign cleared_start = entry_starts[read_pointer] ? head_entry.slice : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_abort <= 1'b0;
      head_start <= '0;
    end else if (pop) begin
      head_valid <= entry_valid[other] | move;
      head_abort <= entry_valid[other] ? entry_abort[other] : abort_needed;
      head_start <= entry_valid[other] ? other_start : (move ? write_start : '0);
    end else if (clear_abort) begin
      head_abort <= 1'b0;
      head_start <= cleared_start;
    end else if (!head_valid) begin
      head_valid <= move;
      head_abort <= abort_needed;
      head_start <= move ? write_start : '0;
    end
  end

  // present the head word
  assign head_word.kind = KIND_DATA;
  assign head_word.beat = head_entry.beat;
  assign head_word.slot = head_entry.slot.base_row + head_entry.slot.row + 6'(head_entry.slot.wrap);
  assign head_word.expected = head_entry.expected;
  assign head_word.dtype = head_entry.fields.dtype;
  assign head_word.op = head_entry.fields.op;
  assign head_word.child = head_entry.fields.child;
  assign head_word.sequence_number = head_entry.fields.sequence_number;
  assign head_word.collective = head_entry.fields.collective;
  assign head_word.payload = head_entry.payload;

  // report errors
  assign short_event = move & abort_needed;
  assign drop_event = move & starts & drop;

  // A mismatching beat can end a forwarded chunk and be dropped itself. Hold the second event for one
  // cycle, since the next chunk start then raises at most one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
      pending <= 1'b0;
    end else begin
      error <= pending | short_event | drop_event;
      pending <= pending ? (short_event | drop_event) : (short_event & drop_event);
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      cause <= pending_cause;
    end else if (short_event) begin
      cause <= CAUSE_SHORT_CHUNK;
    end else begin
      cause <= drop_cause;
    end
    pending_cause <= drop_cause;
  end

  // check the buffer
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) transfer |-> !(input_valid & ~move));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pending |-> !short_event);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (take_beat | take_abort) |-> head_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take_beat |-> head_has_beat & ~head_abort);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_valid == entry_valid[read_pointer]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_valid |-> head_abort == entry_abort[read_pointer]);

endmodule

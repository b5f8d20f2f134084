// Slot match unit

module match_unit import reduce_pkg::*; #(
  localparam int PART_BITS = (PARTS > 1) ? $clog2(PARTS) : 1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic scan_en,

  // S1 word
  input  logic s1_valid,
  input  logic [1:0] s1_kind,
  input  logic [1:0] s1_beat,
  input  logic [PART_BITS-1:0] s1_part,
  input  logic [5:0] s1_slot,
  input  logic [15:0] s1_expected,
  input  logic [1:0] s1_dtype,
  input  logic [1:0] s1_op,
  input  logic [3:0] s1_child,
  input  logic [15:0] s1_sequence,
  input  logic [15:0] s1_collective,

  // result entry of the completion FIFO
  input  logic write_entry,

  // S3 lane and write control
  output logic s3_keep,
  output logic s3_pass,
  output logic [1:0] s3_op,
  output logic [1:0] s3_dtype,
  output logic s3_write,
  output logic s3_complete,
  output logic [5:0] s3_slot,
  output logic [1:0] s3_beat,
  output logic [PART_BITS-1:0] s3_part,
  output logic s3_entry,

  // result completed in S2
  output logic commit,
  output logic [15:0] commit_collective,
  output logic [15:0] commit_sequence,
  output logic [1:0] commit_op,
  output logic [1:0] commit_dtype,
  output logic [3:0] commit_child,
  output logic [5:0] commit_slot,
  output logic claim_release,

  // drop errors
  output logic err_op_mismatch,
  output logic err_slot_conflict
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  typedef struct packed {
    logic [1:0] op;
    logic [1:0] dtype;
    logic [15:0] mask;
    logic [15:0] sequence_number;
    logic [15:0] collective;
  } slot_entry_t;

  localparam int ENTRY_BITS = $bits(slot_entry_t);

  // slot state beside the RAM
  logic [1:0] slot_state [SLOTS];

  // S1
  logic s1_data;
  logic s1_first;
  logic s1_last;
  logic s1_hit_update;
  logic s1_hit_written;
  logic [1:0] s1_view_state;
  slot_entry_t s1_bypass;
  logic s2_clk;

  // S2
  logic s2_data;
  logic s2_first;
  logic s2_last;
  logic s2_abort;
  logic s2_release;
  logic [5:0] s2_slot;
  logic [1:0] s2_beat;
  logic [PART_BITS-1:0] s2_part;
  logic [15:0] s2_collective;
  logic [15:0] s2_sequence;
  logic [1:0] s2_op;
  logic [1:0] s2_dtype;
  logic [3:0] s2_child;
  logic [15:0] s2_expected;
  logic [1:0] s2_view_state;
  logic s2_bypass;
  logic s2_bypass_tag_equal;
  logic s2_bypass_type_equal;
  logic [15:0] s2_bypass_mask;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  slot_entry_t read_entry;
  logic [15:0] child_bit;
  logic [15:0] need;
  logic whole_alloc;
  logic [15:0] view_mask;
  logic filling;
  logic tag_equal;
  logic type_equal;
  logic whole_combine;
  logic keep;
  logic fresh;
  logic final_chunk;
  logic word_keep;
  logic word_fresh;
  logic word_final;

  // chunk class held from beat 0
  logic held_keep;
  logic held_fresh;
  logic held_final;
  logic [15:0] held_mask;

  // slot update built in S2
  logic next_valid;
  logic [1:0] next_state;
  slot_entry_t next_entry;
  logic next_clk;

  // update register
  logic update_valid;
  logic [5:0] update_slot;
  logic [1:0] update_state;
  slot_entry_t update_entry;

  // decode the S1 word
  assign s1_data = s1_valid & (s1_kind == KIND_DATA);
  assign s1_first = s1_data & (s1_beat == 2'd0) & (s1_part == '0);
  assign s1_last = s1_data & (s1_beat == 2'd3) & (s1_part == PART_BITS'(PARTS - 1));

  // The bypass has two sources, the update register at distance 1 and the
  // write register at distance 2. Sample both one cycle early: the update now
  // built in S2 becomes the update register, and the update register becomes
  // the write register. The younger source wins.
  assign s1_hit_update = next_valid & (s2_slot == s1_slot);
  assign s1_hit_written = update_valid & (update_slot == s1_slot);
  assign s1_bypass = s1_hit_update ? next_entry : update_entry;

  // Read the state flops with the write at the end of S1 passed through, so
  // that S2 holds the value that the flops have in S2.
  always_comb begin
    if (s1_hit_update) begin
      s1_view_state = next_state;
    end else if (s1_hit_written) begin
      s1_view_state = update_state;
    end else begin
      s1_view_state = slot_state[s1_slot];
    end
  end

  // read the slot word
  ram_64x64 u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(s1_first),
    .read_address(s1_slot),
    .read_data(read_data),
    .write_enable(update_valid),
    .write_address(update_slot),
    .write_data({{(64 - ENTRY_BITS){1'b0}}, update_entry})
  );

  // register the word into S2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_data <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_abort <= 1'b0;
      s2_release <= 1'b0;
    end else begin
      s2_data <= s1_data;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_abort <= s1_valid & (s1_kind == KIND_ABORT);
      s2_release <= s1_valid & (s1_kind == KIND_RELEASE);
    end
  end

  clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  // Compare the tag with the bypass entry in S1, so that S2 compares only the
  // RAM word and the loop passes no wide multiplexer first.
  always_ff @(posedge s2_clk) begin
    s2_slot <= s1_slot;
    s2_beat <= s1_beat;
    s2_part <= s1_part;
    s2_collective <= s1_collective;
    s2_sequence <= s1_sequence;
    s2_op <= s1_op;
    s2_dtype <= s1_dtype;
    s2_child <= s1_child;
    s2_expected <= s1_expected;
    s2_view_state <= s1_view_state;
    s2_bypass <= s1_hit_update | s1_hit_written;
    s2_bypass_tag_equal <= {s1_bypass.sequence_number, s1_bypass.collective} == {s1_sequence, s1_collective};
    s2_bypass_type_equal <= {s1_bypass.op, s1_bypass.dtype} == {s1_op, s1_dtype};
    s2_bypass_mask <= s1_bypass.mask;
  end

  // find the children still missing
  assign child_bit = 16'd1 << s2_child;
  assign need = s2_expected & ~child_bit;
  assign whole_alloc = need == 16'd0;

  // Take the slot word from the bypass, else from the RAM. The RAM word is
  // used only when no update in flight names the slot.
  assign read_entry = slot_entry_t'(read_data[ENTRY_BITS-1:0]);
  assign tag_equal = s2_bypass ? s2_bypass_tag_equal : ({read_entry.sequence_number, read_entry.collective} == {s2_sequence, s2_collective});
  assign type_equal = s2_bypass ? s2_bypass_type_equal : ({read_entry.op, read_entry.dtype} == {s2_op, s2_dtype});
  assign view_mask = s2_bypass ? s2_bypass_mask : read_entry.mask;

  // classify beat 0
  assign filling = s2_view_state == FILLING;
  assign whole_combine = (need & ~view_mask) == 16'd0;
  assign keep = ~filling | (tag_equal & type_equal);
  assign fresh = ~filling;
  assign final_chunk = filling ? whole_combine : whole_alloc;

  // later beats follow the class of beat 0
  assign word_keep = s2_first ? keep : held_keep;
  assign word_fresh = s2_first ? fresh : held_fresh;
  assign word_final = s2_first ? final_chunk : held_final;

  // Hold the class and the slot's mask to beat 3. Clearing the kept flag at
  // beat 3 and at an abort makes a stray abort free nothing.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_keep <= 1'b0;
    end else if (s2_first) begin
      held_keep <= keep;
    end else if (s2_last | s2_abort) begin
      held_keep <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_first) begin
      held_fresh <= fresh;
      held_final <= final_chunk;
      held_mask <= view_mask;
    end
  end

  // build the slot update at beat 3, an abort or a release
  assign next_valid = ((s2_last | s2_abort) & held_keep) | s2_release;
  assign next_state = s2_last ? (held_final ? DONE : FILLING) : FREE;

  always_comb begin
    next_entry.op = s2_op;
    next_entry.dtype = s2_dtype;
    next_entry.mask = held_fresh ? child_bit : (held_mask | child_bit);
    next_entry.sequence_number = s2_sequence;
    next_entry.collective = s2_collective;
  end

  // load the update register, which writes the RAM and the state flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= next_valid;
    end
  end

  clock_gate u_next_gate (
    .clk(clk),
    .enable(next_valid),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    update_slot <= s2_slot;
    update_state <= next_state;
    update_entry <= next_entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= FREE;
      end
    end else if (update_valid) begin
      slot_state[update_slot] <= update_state;
    end
  end

  // pass the beat to the lanes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_keep <= 1'b0;
      s3_write <= 1'b0;
      s3_complete <= 1'b0;
    end else begin
      s3_keep <= s2_data & word_keep;
      s3_write <= s2_data & word_keep & ~word_final;
      s3_complete <= s2_data & word_keep & word_final;
    end
  end

  always_ff @(posedge clk) begin
    s3_pass <= word_fresh;
    s3_op <= s2_op;
    s3_dtype <= s2_dtype;
    s3_slot <= s2_slot;
    s3_beat <= s2_beat;
    s3_part <= s2_part;
    s3_entry <= write_entry;
  end

  // complete the result when its beat 3 passes
  assign commit = s2_last & held_keep & held_final;
  assign commit_collective = s2_collective;
  assign commit_sequence = s2_sequence;
  assign commit_op = s2_op;
  assign commit_dtype = s2_dtype;
  assign commit_child = s2_child;
  assign commit_slot = s2_slot;

  // return result entries and raise drop errors
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      claim_release <= 1'b0;
      err_op_mismatch <= 1'b0;
      err_slot_conflict <= 1'b0;
    end else begin
      claim_release <= (s2_first & ~(keep & final_chunk)) | (s2_abort & held_keep & held_final);
      err_op_mismatch <= s2_first & filling & tag_equal & ~type_equal;
      err_slot_conflict <= s2_first & filling & ~tag_equal;
    end
  end

  // check the bypass
  assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    s2_first & ~s2_bypass & (s2_view_state != FREE) |-> !$isunknown(read_data[ENTRY_BITS-1:0]));
  assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n)
    s1_first & update_valid & (update_slot == s1_slot) |=> s2_bypass);
  assert property (@(posedge clk) disable iff (!reset_n || !port_reset_n) !(update_valid & (update_state == 2'd3)));

endmodule

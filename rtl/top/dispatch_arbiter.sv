// Dispatch arbiter of one slice

module dispatch_arbiter import reduce_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CHANNELS-1:0] head_valid,
  input  logic [CHANNELS-1:0] head_abort,
  input  logic [CHANNELS-1:0] head_start,
  input  link_word_t [CHANNELS-1:0] head_word,
  output logic [CHANNELS-1:0] take_beat,
  output logic [CHANNELS-1:0] take_abort,
  input  logic release_request,
  input  logic [5:0] release_slot,
  input  logic credit_return,
  output logic link_valid,
  output link_word_t link_word
);

  localparam int CREDITS = 8;
  localparam int KEPT_CHUNKS = 4;

  logic in_chunk;
  logic [1:0] last_channel;
  logic [CHANNELS-1:0] grant;
  logic [1:0] kept_count;
  logic [3:0] credit;
  logic credit_ok;

  logic [CHANNELS-1:0] request;
  logic granted_valid;
  logic granted_abort;
  logic [1:0] granted_beat;
  logic continue_beat;
  logic continue_abort;
  logic keep;
  logic [CHANNELS-1:0] rotated_pick;
  logic [CHANNELS-1:0] start_pick;
  logic start_chunk;
  logic send_beat;
  logic send_word;
  logic [CHANNELS-1:0] select;
  link_word_t selected_word;
  logic data_clk;
  link_word_t link_data;
  logic [1:0] link_kind;
  logic [5:0] link_slot;

  logic release_waiting;
  logic release_sent;
  logic [SLOTS-1:0] release_pending;
  logic [SLOTS-1:0] release_first;
  logic [5:0] release_first_slot;
  logic [SLOTS-1:0] release_pending_next;
  logic release_clk;

  assign credit_ok = credit != 4'd0;

  // find the channels whose next chunk maps here
  assign request = head_start;

  // continue the chunk in progress
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      grant[c] = last_channel == 2'(c);
    end
  end

  assign granted_valid = |(grant & head_valid);
  assign granted_abort = |(grant & head_abort);
  assign granted_beat = head_word[last_channel].beat;
  assign continue_beat = in_chunk & granted_valid & ~granted_abort & credit_ok;
  assign continue_abort = in_chunk & granted_valid & granted_abort & credit_ok;

  // Keep one bit a slot for the releases that wait on this link, so that a register write never waits on
  // traffic. Two releases of one slot with no chunk between them act as one.
  always_comb begin
    release_first = '0;
    release_first_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (release_pending[slot]) begin
        release_first = '0;
        release_first[slot] = 1'b1;
        release_first_slot = 6'(slot);
      end
    end
  end

  // send a release between chunks, ahead of any new chunk
  assign release_sent = ~in_chunk & release_waiting & credit_ok;

  // let a new release win over the send of the same slot
  always_comb begin
    release_pending_next = release_pending & ~(release_sent ? release_first : '0);
    if (release_request) begin
      release_pending_next[release_slot] = 1'b1;
    end
  end

  clock_gate u_release_gate (
    .clk(clk),
    .enable(release_request | release_sent | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (!rst_n) begin
      release_pending <= '0;
      release_waiting <= 1'b0;
    end else begin
      release_pending <= release_pending_next;
      release_waiting <= |release_pending_next;
    end
  end

  // Keep the grant while the same channel's next chunk maps here, up to four chunks, so that
  // children sending in step spread over the slices. Otherwise pick round robin.
  assign keep = |(grant & request) & (kept_count != 2'(KEPT_CHUNKS - 1));

  always_comb begin
    rotated_pick = '0;
    for (int offset = CHANNELS; offset >= 1; offset--) begin
      if (request[2'(32'(last_channel) + offset)]) begin
        rotated_pick = '0;
        rotated_pick[2'(32'(last_channel) + offset)] = 1'b1;
      end
    end
  end

  assign start_pick = keep ? grant : rotated_pick;
  assign start_chunk = ~in_chunk & ~release_waiting & (|request) & credit_ok;

  // take from the channels
  assign send_beat = continue_beat | start_chunk;
  assign send_word = send_beat | continue_abort | release_sent;
  assign select = in_chunk ? grant : start_pick;
  assign take_beat = send_beat ? select : '0;
  assign take_abort = continue_abort ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_chunk <= 1'b0;
      last_channel <= 2'd0;
      kept_count <= 2'd0;
    end else if (start_chunk) begin
      in_chunk <= 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (start_pick[c]) begin
          last_channel <= 2'(c);
        end
      end
      kept_count <= keep ? kept_count + 2'd1 : 2'd0;
    end else if (continue_abort | (continue_beat & (granted_beat == 2'd3))) begin
      in_chunk <= 1'b0;
    end
  end

  // count credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'(CREDITS);
    end else begin
      credit <= credit + 4'(credit_return) - 4'(send_word);
    end
  end

  // load the link register
  always_comb begin
    selected_word = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      selected_word = selected_word | (select[c] ? head_word[c] : '0);
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(send_beat),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    link_data <= selected_word;
  end

  // An abort repeats the slot of the beat before it, which is the slot of the chunk that it ends.
  always_ff @(posedge clk) begin
    if (send_beat) begin
      link_kind <= KIND_DATA;
      link_slot <= selected_word.slot;
    end else if (release_sent) begin
      link_kind <= KIND_RELEASE;
      link_slot <= release_first_slot;
    end else if (continue_abort) begin
      link_kind <= KIND_ABORT;
    end
  end

  always_comb begin
    link_word = link_data;
    link_word.kind = link_kind;
    link_word.slot = link_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= send_word;
    end
  end

  // check the credits and the release flag
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit <= 4'(CREDITS));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) release_waiting == (|release_pending));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_chunk & granted_valid & ~granted_abort |-> head_word[last_channel].beat != 2'd0);

endmodule

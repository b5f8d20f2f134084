// Slice testbench

`timescale 1ns/1ps

module reduce_slice_tb;

  localparam string REVISION = "A0";

  // link word and slice sizes
  localparam int LINK_BITS = 322;
  localparam int SLOTS = 64;
  localparam int BEATS = 4;
  localparam int CREDITS = 8;
  localparam int CHAINS = 4;

  // codes
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_ABORT = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;
  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_MAX = 2'd1;
  localparam logic [1:0] OP_MIN = 2'd2;
  localparam logic [1:0] TYPE_INT32 = 2'd0;
  localparam logic [1:0] TYPE_FP32 = 2'd1;
  localparam logic [1:0] TYPE_BF16 = 2'd2;
  localparam int CAUSE_OP_MISMATCH = 0;
  localparam int CAUSE_SLOT_CONFLICT = 1;
  localparam int CAUSE_REPEATED_CHILD = 2;

  // limits of the bench
  localparam real WATCHDOG_NS = 150000.0;
  localparam int SETTLE_LIMIT = 3000;
  localparam int ERROR_LIMIT = 20;

  // An error or request whose word left the input buffer this many cycles before a reset must
  // have been seen by then, because a chunk passes the slice in far fewer.
  localparam int FLIGHT_LIMIT = 24;

  // A reset meets an event that the slice's ports showed in this many cycles up to the last
  // edge before the reset takes effect.
  localparam int MEET_WINDOW = 4;

  // situations that a reset can meet
  localparam int MEET_DROP = 0;
  localparam int MEET_MISMATCH = 1;
  localparam int MEET_CONFLICT = 2;
  localparam int MEET_REPEATED = 3;
  localparam int MEET_REQUEST = 4;
  localparam int MEET_RESULT = 5;
  localparam int MEET_FEEDTHROUGH = 6;
  localparam int MEET_CREDIT = 7;
  localparam int MEET_KINDS = 8;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] beat;
    logic [5:0] slot;
    logic [15:0] expected;
    logic [1:0] data_type;
    logic [1:0] op;
    logic [3:0] child;
    logic [15:0] sequence_number;
    logic [15:0] collective;
    logic [255:0] payload;
  } word_t;

  typedef enum int { FREE, FILLING, DONE } state_e;
  typedef enum int { ALLOCATE, ALLOCATE_LAST, COMBINE, LAST, DROP } class_e;

  typedef struct {
    logic [15:0] collective;
    logic [15:0] sequence_number;
    logic [1:0] op;
    logic [1:0] data_type;
    logic [15:0] expected;
  } tag_t;

  typedef struct {
    word_t word;
    int gap;
    bit mark;
  } queued_t;

  typedef struct {
    int cause;
    int word_index;
  } error_t;

  typedef struct {
    word_t header;
    logic [255:0] data [BEATS];
    int word_index;
    longint request_edge;
  } result_t;

  typedef struct {
    longint edge_number;
    int beat;
    result_t result;
  } scheduled_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [LINK_BITS-1:0] in_data = '0;
  logic in_credit;
  logic ft_in_valid = 1'b0;
  logic [LINK_BITS-1:0] ft_in_data = '0;
  logic ft_out_valid;
  logic [LINK_BITS-1:0] ft_out_data;
  logic ft_credit_in = 1'b0;
  logic ft_credit_out;
  logic out_valid;
  logic [LINK_BITS-1:0] out_data;
  logic mc_request;
  logic [5:0] mc_group;
  logic mc_grant = 1'b0;
  logic err_op_mismatch;
  logic err_slot_conflict;
  logic err_repeated_child;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  reduce_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_credit(in_credit),
    .ft_in_valid(ft_in_valid),
    .ft_in_data(ft_in_data),
    .ft_out_valid(ft_out_valid),
    .ft_out_data(ft_out_data),
    .ft_credit_in(ft_credit_in),
    .ft_credit_out(ft_credit_out),
    .out_valid(out_valid),
    .out_data(out_data),
    .mc_request(mc_request),
    .mc_group(mc_group),
    .mc_grant(mc_grant),
    .err_op_mismatch(err_op_mismatch),
    .err_slot_conflict(err_slot_conflict),
    .err_repeated_child(err_repeated_child),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed = 1;
  real clk_period_ns = 0.833;
  real clk_high_ns = 0.416;
  real clk_low_ns = 0.417;
  int unsigned random_state = 1;

  // slot model
  state_e slot_state [SLOTS];
  tag_t slot_tag [SLOTS];
  logic [15:0] slot_mask [SLOTS];
  logic [255:0] slot_data [SLOTS][BEATS];

  // slots and tags of random traffic
  localparam int RANDOM_SLOTS = 4;
  localparam int RANDOM_TAGS = 3;
  int random_slots [RANDOM_SLOTS];
  tag_t random_tags [RANDOM_SLOTS][RANDOM_TAGS];

  // chunk in progress on the link
  bit chunk_open;
  class_e chunk_class;
  word_t chunk_header;
  logic [255:0] chunk_result [BEATS];

  // expected events
  queued_t word_queue [$];
  error_t error_queue [$];
  result_t request_queue [$];
  result_t waiting_results [$];
  scheduled_t out_schedule [$];
  int words_in_buffer [$];
  longint credit_edge [int];

  // link and grant state
  int credits = 0;
  int gap_left = 0;
  bit gap_loaded = 0;
  int words_sent = 0;
  longint mark_edge = 0;
  longint last_grant_edge = 0;
  longint grant_ready_edge = 0;
  int grant_delay_min = 0;
  int grant_delay_max = 0;
  bit grants_held = 0;
  int feedthrough_percent = 0;

  // reset state
  bit reset_request = 0;
  logic reset_now = 1'b0;
  logic reset_at_edge = 1'b1;
  logic reset_at_previous;
  bit checks_armed = 0;
  bit in_reset = 0;
  longint last_event_edge [MEET_KINDS];
  int reset_meets [MEET_KINDS] = '{default: 0};
  int reset_targets = 0;
  int resets = 0;
  int reset_cycles = 0;
  int drops_lost [3] = '{default: 0};
  int results_lost = 0;

  // counts
  longint edge_count = 0;
  longint last_progress_edge = 0;
  int errors = 0;
  int results_checked = 0;
  int beats_checked = 0;
  int drops_checked = 0;
  int requests_checked = 0;
  int feedthrough_checked = 0;
  int words_taken = 0;
  int max_words_held = 0;
  int drop_counts [3] = '{default: 0};

  // feedthrough inputs for the coming edge
  logic ft_valid_driven = 1'b0;
  logic [LINK_BITS-1:0] ft_data_driven = '0;
  logic ft_credit_driven = 1'b0;

  // report failures
  function automatic void fail(input string message);
    errors++;
    $display("ERROR at edge %0d: %s", edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // draw random numbers
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // Draw some elements from a short list of edge values, so that max and min meet NaNs,
  // signed zeros and infinities as well as plain numbers.
  function automatic logic [31:0] random_element(input logic [1:0] data_type);
    logic [31:0] value;
    value = random_word();
    if (chance(30)) begin
      case (random_below(8))
        0: value = 32'h0000_0000;
        1: value = 32'h8000_0000;
        2: value = 32'h7F80_0000;
        3: value = 32'hFF80_0000;
        4: value = 32'h7FC0_0001;
        5: value = 32'hFF81_2345;
        6: value = 32'h8000_8000;
        default: value = {value[31:16] | 16'h7F80, value[15:0]};
      endcase
      if (data_type == TYPE_INT32 && chance(50)) value = 32'h8000_0000 + random_below(3) - 1;
    end
    return value;
  endfunction

  function automatic logic [255:0] random_payload(input logic [1:0] data_type);
    logic [255:0] value;
    for (int e = 0; e < 8; e++) value[32*e +: 32] = random_element(data_type);
    return value;
  endfunction

  function automatic logic [LINK_BITS-1:0] random_link_word();
    logic [LINK_BITS-1:0] value;
    for (int k = 0; k < 11; k++) value[32*k +: 32] = random_word();
    return value;
  endfunction

  // combine operations
  function automatic logic [31:0] order_key32(input logic [31:0] value);
    return value[31] ? ~value : value | 32'h8000_0000;
  endfunction

  function automatic logic [15:0] order_key16(input logic [15:0] value);
    return value[15] ? ~value : value | 16'h8000;
  endfunction

  function automatic logic [31:0] combine_int32(input logic [1:0] op, input logic [31:0] a, input logic [31:0] b);
    case (op)
      OP_ADD: return a + b;
      OP_MAX: return ($signed(a) > $signed(b)) ? a : b;
      default: return ($signed(a) < $signed(b)) ? a : b;
    endcase
  endfunction

  function automatic logic [31:0] compare_fp32(input logic [1:0] op, input logic [31:0] a, input logic [31:0] b);
    if ((a[30:23] == 8'hFF && a[22:0] != 0) || (b[30:23] == 8'hFF && b[22:0] != 0)) return 32'h7FC0_0000;
    if (op == OP_MAX) return (order_key32(a) >= order_key32(b)) ? a : b;
    return (order_key32(a) <= order_key32(b)) ? a : b;
  endfunction

  function automatic logic [15:0] compare_bf16(input logic [1:0] op, input logic [15:0] a, input logic [15:0] b);
    if ((a[14:7] == 8'hFF && a[6:0] != 0) || (b[14:7] == 8'hFF && b[6:0] != 0)) return 16'h7FC0;
    if (op == OP_MAX) return (order_key16(a) >= order_key16(b)) ? a : b;
    return (order_key16(a) <= order_key16(b)) ? a : b;
  endfunction

  // The bench models no floating-point add, so its stimulus combines FP32 and BF16 chunks
  // only with max and min.
  function automatic logic [255:0] combine(input logic [1:0] op, input logic [1:0] data_type,
                                           input logic [255:0] stored, input logic [255:0] incoming);
    logic [255:0] value;
    for (int e = 0; e < 8; e++) begin
      logic [31:0] a;
      logic [31:0] b;
      a = stored[32*e +: 32];
      b = incoming[32*e +: 32];
      if (data_type == TYPE_INT32) begin
        value[32*e +: 32] = combine_int32(op, a, b);
      end else if (op == OP_ADD) begin
        fail("bench: a floating-point add was combined, which the bench does not model");
        value[32*e +: 32] = 'x;
      end else if (data_type == TYPE_FP32) begin
        value[32*e +: 32] = compare_fp32(op, a, b);
      end else begin
        value[32*e +: 32] = {compare_bf16(op, a[31:16], b[31:16]), compare_bf16(op, a[15:0], b[15:0])};
      end
    end
    return value;
  endfunction

  // classify a chunk at beat 0
  function automatic class_e classify(input word_t word, output int cause);
    state_e state;
    bit same_tag;
    bit child_set;
    bit whole;
    state = slot_state[word.slot];
    same_tag = state != FREE && slot_tag[word.slot].collective == word.collective
               && slot_tag[word.slot].sequence_number == word.sequence_number;
    child_set = slot_mask[word.slot][word.child];
    cause = -1;
    if (state == FILLING && !same_tag) begin
      cause = CAUSE_SLOT_CONFLICT;
      return DROP;
    end
    if (REVISION == "B0" && same_tag && child_set) begin
      cause = CAUSE_REPEATED_CHILD;
      return DROP;
    end
    if (state == FILLING && (slot_tag[word.slot].op != word.op || slot_tag[word.slot].data_type != word.data_type)) begin
      cause = CAUSE_OP_MISMATCH;
      return DROP;
    end
    if (state == FILLING) begin
      whole = ((slot_mask[word.slot] | (16'd1 << word.child)) & word.expected) == word.expected;
      return whole ? LAST : COMBINE;
    end
    whole = ((16'd1 << word.child) & word.expected) == word.expected;
    return whole ? ALLOCATE_LAST : ALLOCATE;
  endfunction

  // apply a word that the link sends to the model
  function automatic void model_word(input word_t word, input int word_index);
    int cause;
    int slot;
    case (word.kind)
      KIND_DATA: begin
        slot = word.slot;
        if (word.beat == 2'd0) begin
          if (chunk_open) fail("bench: beat 0 sent inside a chunk");
          chunk_open = 1'b1;
          chunk_header = word;
          chunk_class = classify(word, cause);
          if (chunk_class == DROP) begin
            error_t entry;
            entry.cause = cause;
            entry.word_index = word_index;
            error_queue.push_back(entry);
          end
        end else if (!chunk_open) begin
          fail("bench: beat sent outside a chunk");
        end
        case (chunk_class)
          ALLOCATE: slot_data[slot][word.beat] = word.payload;
          COMBINE: slot_data[slot][word.beat] = combine(word.op, word.data_type, slot_data[slot][word.beat], word.payload);
          LAST: chunk_result[word.beat] = combine(word.op, word.data_type, slot_data[slot][word.beat], word.payload);
          ALLOCATE_LAST: chunk_result[word.beat] = word.payload;
          default: ;
        endcase
        if (word.beat == 2'd3) begin
          if (chunk_class == ALLOCATE || chunk_class == ALLOCATE_LAST) begin
            slot_tag[slot].collective = word.collective;
            slot_tag[slot].sequence_number = word.sequence_number;
            slot_tag[slot].op = word.op;
            slot_tag[slot].data_type = word.data_type;
            slot_tag[slot].expected = word.expected;
            slot_mask[slot] = 16'd1 << word.child;
          end else if (chunk_class != DROP) begin
            slot_mask[slot] = slot_mask[slot] | (16'd1 << word.child);
          end
          if (chunk_class == ALLOCATE || chunk_class == COMBINE) slot_state[slot] = FILLING;
          if (chunk_class == LAST || chunk_class == ALLOCATE_LAST) begin
            result_t result;
            slot_state[slot] = DONE;
            result.header = chunk_header;
            result.data = chunk_result;
            result.word_index = word_index;
            result.request_edge = 0;
            request_queue.push_back(result);
          end
          chunk_open = 1'b0;
        end
      end
      KIND_ABORT: begin
        if (chunk_open && chunk_class != DROP) slot_state[word.slot] = FREE;
        chunk_open = 1'b0;
      end
      default: begin
        slot_state[word.slot] = FREE;
      end
    endcase
  endfunction

  // clear the model as a reset does
  function automatic void clear_model();
    for (int s = 0; s < SLOTS; s++) begin
      slot_state[s] = FREE;
      slot_mask[s] = '0;
    end
    chunk_open = 1'b0;
    error_queue.delete();
    request_queue.delete();
    waiting_results.delete();
    out_schedule.delete();
    words_in_buffer.delete();
    credit_edge.delete();
    credits = CREDITS;
    last_grant_edge = -100;
  endfunction

  // queue words on the link
  function automatic word_t header_word(input tag_t tag, input int slot, input int child);
    word_t word;
    word = '0;
    word.kind = KIND_DATA;
    word.slot = 6'(slot);
    word.collective = tag.collective;
    word.sequence_number = tag.sequence_number;
    word.child = 4'(child);
    word.op = tag.op;
    word.data_type = tag.data_type;
    word.expected = tag.expected;
    return word;
  endfunction

  function automatic void queue_word(input word_t word, input int gap, input bit mark = 1'b0);
    queued_t entry;
    entry.word = word;
    entry.gap = gap;
    entry.mark = mark;
    word_queue.push_back(entry);
  endfunction

  // A chunk of fewer than four beats is followed by an abort of its slot.
  function automatic void queue_chunk(input tag_t tag, input int slot, input int child, input int beats = BEATS,
                                      input int gap = 0, input int beat_gap = 0, input bit mark = 1'b0);
    word_t word;
    word = header_word(tag, slot, child);
    for (int b = 0; b < beats; b++) begin
      word.beat = 2'(b);
      word.payload = random_payload(tag.data_type);
      queue_word(word, (b == 0) ? gap : beat_gap, mark && b == 0);
    end
    if (beats < BEATS) begin
      word = '0;
      word.kind = KIND_ABORT;
      word.slot = 6'(slot);
      queue_word(word, beat_gap);
    end
  endfunction

  function automatic void queue_release(input int slot, input int gap = 0);
    word_t word;
    word = '0;
    word.kind = KIND_RELEASE;
    word.slot = 6'(slot);
    queue_word(word, gap);
  endfunction

  function automatic void queue_abort(input int slot, input int gap = 0);
    word_t word;
    word = '0;
    word.kind = KIND_ABORT;
    word.slot = 6'(slot);
    queue_word(word, gap);
  endfunction

  // tags
  function automatic tag_t make_tag(input int collective, input int sequence_number, input logic [1:0] op,
                                    input logic [1:0] data_type, input logic [15:0] expected);
    tag_t tag;
    tag.collective = 16'(collective);
    tag.sequence_number = 16'(sequence_number);
    tag.op = op;
    tag.data_type = data_type;
    tag.expected = expected;
    return tag;
  endfunction

  // Floating-point adds get a single expected child, since the bench does not model them.
  function automatic tag_t random_tag();
    tag_t tag;
    int children;
    tag.collective = 16'(random_word());
    tag.sequence_number = 16'(random_word());
    tag.data_type = 2'(random_below(3));
    tag.op = 2'(random_below(3));
    children = random_range(1, 3);
    if (tag.data_type != TYPE_INT32 && tag.op == OP_ADD) children = 1;
    tag.expected = '0;
    while ($countones(tag.expected) < children) tag.expected[random_below(16)] = 1'b1;
    return tag;
  endfunction

  // the same tag with another op or type that the model can still combine
  function automatic tag_t other_operation(input tag_t tag);
    tag_t other;
    other = tag;
    while (other.op == tag.op && other.data_type == tag.data_type
           || (other.data_type != TYPE_INT32 && other.op == OP_ADD && $countones(tag.expected) > 1)) begin
      other.op = 2'(random_below(3));
      other.data_type = 2'(random_below(3));
    end
    return other;
  endfunction

  function automatic int random_child(input tag_t tag);
    int child;
    child = random_below(16);
    while (!tag.expected[child]) child = random_below(16);
    return child;
  endfunction

  function automatic int nth_child(input tag_t tag, input int n);
    int count;
    count = 0;
    for (int c = 0; c < 16; c++) begin
      if (tag.expected[c]) begin
        if (count == n) return c;
        count++;
      end
    end
    return -1;
  endfunction

  // check the outputs after one rising edge
  task automatic observe();
    word_t got;
    int causes [$];

    // Take the reset as the slice does, one register after rst_n.
    reset_at_previous = reset_at_edge;
    reset_at_edge = reset_now;
    in_reset = reset_at_previous === 1'b0;
    if (!checks_armed) begin
      if (!in_reset) return;
      checks_armed = 1'b1;
      $asserton(0, dut);
    end

    // check the control outputs in reset
    if (in_reset) begin
      if (reset_cycles == 0) begin
        reset_taken();
      end
      reset_cycles++;
      if ({in_credit, ft_out_valid, ft_credit_out, out_valid, mc_request, err_op_mismatch, err_slot_conflict,
           err_repeated_child} !== 8'd0) begin
        fail($sformatf("control output not low in reset, %0d cycles after it took effect: in_credit %b ft_out_valid %b ft_credit_out %b out_valid %b mc_request %b errors %b%b%b",
                       reset_cycles - 1, in_credit, ft_out_valid, ft_credit_out, out_valid, mc_request,
                       err_op_mismatch, err_slot_conflict, err_repeated_child));
      end
      return;
    end
    reset_cycles = 0;

    // check that no control output is unknown
    if ($isunknown({in_credit, ft_out_valid, ft_credit_out, out_valid, mc_request, err_op_mismatch,
                    err_slot_conflict, err_repeated_child})) begin
      fail("control output unknown");
      return;
    end

    // check the feedthrough
    if (ft_out_valid !== ft_valid_driven || ft_credit_out !== ft_credit_driven) begin
      fail($sformatf("feedthrough valid %b credit %b, expected %b and %b", ft_out_valid, ft_credit_out,
                     ft_valid_driven, ft_credit_driven));
    end else if (ft_valid_driven && ft_out_data !== ft_data_driven) begin
      fail("feedthrough word changed");
    end
    if (ft_out_valid || ft_credit_out) last_event_edge[MEET_FEEDTHROUGH] = edge_count;
    if (ft_valid_driven) feedthrough_checked++;

    // take returned credits
    if (in_credit) begin
      last_event_edge[MEET_CREDIT] = edge_count;
      if (words_in_buffer.size() == 0 || credits >= CREDITS) begin
        fail("in_credit with no word in the input buffer");
      end else begin
        credit_edge[words_in_buffer.pop_front()] = edge_count;
        credits++;
        words_taken++;
        last_progress_edge = edge_count;
      end
    end

    // check drop errors
    if (err_op_mismatch) causes.push_back(CAUSE_OP_MISMATCH);
    if (err_slot_conflict) causes.push_back(CAUSE_SLOT_CONFLICT);
    if (err_repeated_child) causes.push_back(CAUSE_REPEATED_CHILD);
    if (causes.size() > 0) begin
      last_event_edge[MEET_DROP] = edge_count;
      last_progress_edge = edge_count;
    end
    foreach (causes[k]) begin
      last_event_edge[MEET_MISMATCH + causes[k]] = edge_count;
      if (REVISION != "B0" && causes[k] == CAUSE_REPEATED_CHILD) begin
        fail("err_repeated_child raised in revision A0");
      end else if (error_queue.size() == 0) begin
        fail($sformatf("drop error cause %0d with no chunk dropped", causes[k]));
      end else begin
        error_t entry;
        int place;
        place = -1;
        for (int n = 0; n < causes.size() && n < error_queue.size(); n++) begin
          if (place < 0 && error_queue[n].cause == causes[k]) place = n;
        end
        if (place < 0) begin
          fail($sformatf("drop error cause %0d, expected cause %0d", causes[k], error_queue[0].cause));
          void'(error_queue.pop_front());
        end else begin
          error_queue.delete(place);
          drops_checked++;
          drop_counts[causes[k]]++;
        end
      end
    end

    // take requests
    if (mc_request) begin
      last_event_edge[MEET_REQUEST] = edge_count;
      last_progress_edge = edge_count;
      if (request_queue.size() == 0) begin
        fail("mc_request with no result completed");
      end else begin
        result_t result;
        result = request_queue.pop_front();
        if (mc_group !== result.header.collective[5:0]) begin
          fail($sformatf("mc_group %0d, expected %0d", mc_group, result.header.collective[5:0]));
        end
        result.request_edge = edge_count;
        waiting_results.push_back(result);
        requests_checked++;
      end
    end

    // check result beats at their edges
    if (out_schedule.size() > 0 && out_schedule[0].edge_number == edge_count) begin
      scheduled_t entry;
      word_t header;
      entry = out_schedule.pop_front();
      header = entry.result.header;
      got = out_data;
      if (out_valid !== 1'b1) begin
        fail($sformatf("out_valid low for beat %0d of collective 0x%04h", entry.beat, header.collective));
      end else begin
        last_event_edge[MEET_RESULT] = edge_count;
        last_progress_edge = edge_count;
        if (got.kind !== KIND_DATA || got.beat !== 2'(entry.beat) || got.expected !== 16'd0
            || got.collective !== header.collective || got.sequence_number !== header.sequence_number
            || got.child !== header.child || got.op !== header.op || got.data_type !== header.data_type) begin
          fail($sformatf("result beat %0d header %h, expected collective 0x%04h sequence 0x%04h child %0d op %0d type %0d",
                         entry.beat, out_data[LINK_BITS-1:256], header.collective, header.sequence_number,
                         header.child, header.op, header.data_type));
        end
        if (got.payload !== entry.result.data[entry.beat]) begin
          fail($sformatf("result beat %0d of collective 0x%04h: %h, expected %h", entry.beat, header.collective,
                         got.payload, entry.result.data[entry.beat]));
        end
        beats_checked++;
        if (entry.beat == BEATS - 1) results_checked++;
      end
    end else if (out_valid !== 1'b0) begin
      last_event_edge[MEET_RESULT] = edge_count;
      fail("out_valid with no result granted");
    end
  endtask

  // count what a reset met and drop what it loses
  function automatic void reset_taken();
    longint last_free_edge;
    last_free_edge = edge_count - 1;
    resets++;
    for (int k = 0; k < MEET_KINDS; k++) begin
      if (last_event_edge[k] > last_free_edge - MEET_WINDOW && last_event_edge[k] > 0) reset_meets[k]++;
      last_event_edge[k] = -1000;
    end

    // lose what was under way, but nothing that should have been seen before
    foreach (error_queue[n]) begin
      int index;
      index = error_queue[n].word_index;
      if (credit_edge.exists(index) && last_free_edge - credit_edge[index] > FLIGHT_LIMIT) begin
        fail($sformatf("drop error cause %0d never raised for a chunk taken %0d cycles before the reset",
                       error_queue[n].cause, last_free_edge - credit_edge[index]));
      end
      drops_lost[error_queue[n].cause]++;
    end
    foreach (request_queue[n]) begin
      int index;
      index = request_queue[n].word_index;
      if (credit_edge.exists(index) && last_free_edge - credit_edge[index] > FLIGHT_LIMIT) begin
        fail($sformatf("mc_request never raised for collective 0x%04h taken %0d cycles before the reset",
                       request_queue[n].header.collective, last_free_edge - credit_edge[index]));
      end
    end
    results_lost += request_queue.size() + waiting_results.size();
    foreach (out_schedule[n]) begin
      if (out_schedule[n].beat == 0) results_lost++;
    end
    clear_model();
  endfunction

  // drive the inputs for the next rising edge
  function automatic void drive();
    bit may_send;
    word_t word;

    // drive rst_n
    reset_now = reset_request ? 1'b0 : 1'b1;
    rst_n = reset_now;
    may_send = checks_armed && reset_at_edge === 1'b1 && reset_now == 1'b1;

    // drive the feedthrough, in reset too
    ft_valid_driven = chance(feedthrough_percent);
    ft_data_driven = random_link_word();
    ft_credit_driven = chance(feedthrough_percent);
    ft_in_valid = ft_valid_driven;
    ft_in_data = ft_data_driven;
    ft_credit_in = ft_credit_driven;

    // send the next word while a credit is held
    in_valid = 1'b0;
    in_data = random_link_word();
    if (may_send && credits > 0 && word_queue.size() > 0) begin
      if (!gap_loaded) begin
        gap_left = word_queue[0].gap;
        gap_loaded = 1'b1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        queued_t entry;
        entry = word_queue.pop_front();
        gap_loaded = 1'b0;
        word = entry.word;
        in_valid = 1'b1;
        in_data = word;
        model_word(word, words_sent);
        words_in_buffer.push_back(words_sent);
        words_sent++;
        credits--;
        if (entry.mark) mark_edge = edge_count + 1;
        if (CREDITS - credits > max_words_held) max_words_held = CREDITS - credits;
      end
    end

    // grant the oldest waiting result, four cycles apart at most once
    mc_grant = 1'b0;
    if (may_send && !grants_held && waiting_results.size() > 0 && edge_count + 1 - last_grant_edge >= 4) begin
      if (grant_ready_edge == 0) begin
        grant_ready_edge = waiting_results[0].request_edge + 2 + random_range(grant_delay_min, grant_delay_max);
      end
      if (edge_count + 1 >= grant_ready_edge) begin
        result_t result;
        result = waiting_results.pop_front();
        mc_grant = 1'b1;
        last_grant_edge = edge_count + 1;
        grant_ready_edge = 0;
        for (int b = 0; b < BEATS; b++) begin
          scheduled_t entry;
          entry.edge_number = edge_count + 2 + b;
          entry.beat = b;
          entry.result = result;
          out_schedule.push_back(entry);
        end
      end
    end
  endfunction

  // advance one clock cycle
  task automatic step();
    @(negedge clk);
    edge_count++;
    observe();
    drive();
  endtask

  task automatic cycles(input int count);
    repeat (count) step();
  endtask

  // hold rst_n low for some rising edges and drop every word not yet sent
  task automatic reset_slice(input int length);
    reset_request = 1'b1;
    word_queue.delete();
    gap_loaded = 1'b0;
    grant_ready_edge = 0;
    repeat (length) step();
    reset_request = 1'b0;
  endtask

  // wait until the link is empty, every result is out and every error seen
  task automatic settle(input string name);
    longint start;
    start = edge_count;
    last_progress_edge = edge_count;
    while (word_queue.size() > 0 || credits != CREDITS || request_queue.size() > 0 || waiting_results.size() > 0
           || out_schedule.size() > 0 || error_queue.size() > 0 || reset_request || in_reset) begin
      step();
      if (edge_count - last_progress_edge > SETTLE_LIMIT) begin
        fail($sformatf("%s: no progress, %0d words, %0d credits, %0d errors, %0d requests and %0d results left",
                       name, word_queue.size(), credits, error_queue.size(), request_queue.size(),
                       waiting_results.size()));
        return;
      end
    end
    cycles(FLIGHT_LIMIT);
    if (error_queue.size() > 0 || request_queue.size() > 0) begin
      fail($sformatf("%s: %0d errors and %0d requests missing", name, error_queue.size(), request_queue.size()));
    end
    $display("  %s settled at edge %0d: %0d results, %0d drops, %0d requests checked, %0d resets", name,
             edge_count, results_checked, drops_checked, requests_checked, resets);
  endtask

  // wait for the marked word to be sent
  task automatic wait_mark();
    longint start;
    start = edge_count;
    mark_edge = -1;
    while (mark_edge < 0) begin
      step();
      if (edge_count - start > SETTLE_LIMIT) begin
        fail("bench: marked word never sent");
        return;
      end
    end
  endtask

  // wait until some requests are seen
  task automatic wait_requests(input int count);
    longint start;
    start = edge_count;
    while (waiting_results.size() < count) begin
      step();
      if (edge_count - start > SETTLE_LIMIT) begin
        fail("bench: requests never seen");
        return;
      end
    end
  endtask

  // wait for the next grant
  task automatic wait_grant();
    longint start;
    longint seen;
    start = edge_count;
    seen = last_grant_edge;
    while (last_grant_edge == seen) begin
      step();
      if (edge_count - start > SETTLE_LIMIT) begin
        fail("bench: no grant given");
        return;
      end
    end
  endtask

  // classes, ops and types
  task automatic test_classes();
    tag_t tag;
    $display("classes and operations");
    for (int op = 0; op < 3; op++) begin
      for (int data_type = 0; data_type < 3; data_type++) begin
        logic [15:0] expected;
        expected = (data_type != TYPE_INT32 && op == OP_ADD) ? 16'h0100 : 16'h1011 << (op + data_type);
        tag = make_tag(16 * op + data_type + 1, 100 + op, 2'(op), 2'(data_type), expected);
        for (int n = 0; n < $countones(expected); n++) queue_chunk(tag, 3 * op + data_type, nth_child(tag, n));
      end
    end
    settle("classes");

    // complete one result in every slot, and fill every slot before completing them
    $display("every slot");
    for (int s = 0; s < SLOTS; s++) queue_chunk(make_tag(200 + s, s, OP_ADD, TYPE_INT32, 16'h8000), s, 15);
    settle("every slot, allocate-last");
    for (int s = 0; s < SLOTS; s++) queue_chunk(make_tag(300 + s, s, OP_MIN, TYPE_INT32, 16'h0003), s, 1);
    for (int s = SLOTS - 1; s >= 0; s--) queue_chunk(make_tag(300 + s, s, OP_MIN, TYPE_INT32, 16'h0003), s, 0);
    settle("every slot, filled then completed");

    // idle cycles between beats
    $display("idle cycles between beats");
    tag = make_tag(400, 1, OP_MAX, TYPE_FP32, 16'h0007);
    for (int n = 0; n < 3; n++) queue_chunk(tag, 8, n, BEATS, n, 2 - n);
    settle("idle cycles");
  endtask

  // aborts of every class after one to three beats
  task automatic test_aborts();
    tag_t tag;
    tag_t other;
    $display("aborts");
    for (int beats = 1; beats < BEATS; beats++) begin
      int base;
      base = 10 + 5 * beats;
      tag = make_tag(500 + beats, beats, OP_ADD, TYPE_INT32, 16'h0003);

      // allocate
      queue_chunk(tag, base, 0, beats);
      queue_chunk(tag, base, 0);
      queue_chunk(tag, base, 1);

      // combine
      tag.expected = 16'h0007;
      queue_chunk(tag, base + 1, 0);
      queue_chunk(tag, base + 1, 1, beats);
      queue_chunk(tag, base + 1, 2);
      queue_chunk(tag, base + 1, 0);
      queue_chunk(tag, base + 1, 1);

      // last
      tag.expected = 16'h0003;
      queue_chunk(tag, base + 2, 0);
      queue_chunk(tag, base + 2, 1, beats);
      queue_chunk(tag, base + 2, 1);
      queue_chunk(tag, base + 2, 0);

      // allocate-last
      tag.expected = 16'h0004;
      queue_chunk(tag, base + 3, 2, beats);
      queue_chunk(tag, base + 3, 2);

      // dropped chunks keep their slot
      tag.expected = 16'h0003;
      other = tag;
      other.sequence_number = tag.sequence_number + 16'd64;
      queue_chunk(tag, base + 4, 0);
      queue_chunk(other, base + 4, 1, beats);
      queue_chunk(other_operation(tag), base + 4, 1, beats);
      queue_chunk(tag, base + 4, 1);
    end

    // an abort with no chunk in progress changes nothing
    tag = make_tag(510, 1, OP_ADD, TYPE_INT32, 16'h0003);
    queue_chunk(tag, 40, 0);
    queue_abort(40);
    queue_chunk(tag, 40, 1);
    settle("aborts");
  endtask

  // releases of free, filling and done slots
  task automatic test_releases();
    tag_t tag;
    $display("releases");
    tag = make_tag(600, 1, OP_ADD, TYPE_INT32, 16'h0003);
    queue_chunk(tag, 50, 0);
    queue_release(50);
    queue_chunk(tag, 50, 1);
    queue_chunk(tag, 50, 0);
    queue_release(50);
    queue_chunk(tag, 50, 0);
    queue_chunk(tag, 50, 1);
    queue_release(51);
    queue_release(51);
    queue_chunk(make_tag(601, 1, OP_MAX, TYPE_BF16, 16'h0001), 51, 0);
    settle("releases");
  endtask

  // drops, repeated children and replays
  task automatic test_drops();
    tag_t tag;
    tag_t other;
    $display("drops and repeats");
    tag = make_tag(700, 3, OP_ADD, TYPE_INT32, 16'h0007);
    other = tag;
    other.sequence_number = 16'd4;

    // conflict, mismatch of op and of type, repeated child
    queue_chunk(tag, 60, 0);
    queue_chunk(other, 60, 1);
    queue_chunk(make_tag(701, 3, OP_ADD, TYPE_INT32, 16'h0007), 60, 1);
    queue_chunk(make_tag(700, 3, OP_MIN, TYPE_INT32, 16'h0007), 60, 1);
    queue_chunk(make_tag(700, 3, OP_ADD, TYPE_FP32, 16'h0007), 60, 1);
    queue_chunk(make_tag(700, 3, OP_MAX, TYPE_BF16, 16'h0007), 60, 0);
    queue_chunk(tag, 60, 0);
    queue_chunk(tag, 60, 1);
    queue_chunk(tag, 60, 2);

    // replay into the done slot, then the next sequence of the slot
    queue_chunk(tag, 60, 1);
    queue_chunk(tag, 60, 2);
    queue_chunk(tag, 60, 0);
    queue_chunk(other, 60, 0);
    queue_release(60);
    queue_chunk(other, 60, 0);
    queue_chunk(other, 60, 1);
    queue_chunk(other, 60, 2);

    // repeats back to back behind their originals
    tag = make_tag(702, 9, OP_MAX, TYPE_INT32, 16'h000F);
    for (int n = 0; n < 4; n++) begin
      queue_chunk(tag, 61, n);
      queue_chunk(tag, 61, n);
    end
    queue_release(61);
    settle("drops");
  endtask

  // cases of the slot pipeline model
  task automatic test_model_cases();
    tag_t tag;
    $display("slot pipeline cases");

    // take the slot from the write register after one idle cycle
    tag = make_tag(1300, 1, OP_ADD, TYPE_INT32, 16'h0003);
    queue_chunk(tag, 33, 0);
    queue_chunk(tag, 33, 1, BEATS, 1);

    // see a release as the younger update
    tag = make_tag(1301, 1, OP_ADD, TYPE_INT32, 16'h0003);
    queue_chunk(tag, 34, 0);
    queue_release(34);
    queue_chunk(tag, 34, 1);
    queue_chunk(tag, 34, 0);

    // allocate after an abort of a filling slot
    tag = make_tag(1302, 1, OP_ADD, TYPE_INT32, 16'h0007);
    queue_chunk(tag, 35, 0);
    queue_chunk(tag, 35, 1, 1);
    queue_chunk(tag, 35, 2);
    queue_chunk(tag, 35, 0);
    queue_chunk(tag, 35, 1);

    // replay after completion, then the next sequence of the slot until a release
    tag = make_tag(5, 1, OP_ADD, TYPE_INT32, 16'h0003);
    queue_chunk(tag, 36, 0);
    queue_chunk(tag, 36, 1);
    queue_chunk(tag, 36, 0);
    tag.sequence_number = 16'd3;
    queue_chunk(tag, 36, 0);
    queue_chunk(tag, 36, 1);
    queue_release(36);
    queue_chunk(tag, 36, 0);
    queue_chunk(tag, 36, 1);

    // send again after a short chunk with a chunk still in flight
    tag.sequence_number = 16'd7;
    queue_chunk(tag, 37, 1, 2);
    queue_chunk(tag, 37, 0);
    queue_chunk(tag, 37, 0);
    queue_chunk(tag, 37, 1);

    // aborts between chunks free nothing
    tag = make_tag(1303, 1, OP_ADD, TYPE_INT32, 16'h0003);
    queue_chunk(tag, 38, 0);
    queue_abort(38);
    queue_chunk(tag, 38, 1);
    tag = make_tag(1304, 1, OP_ADD, TYPE_INT32, 16'h0003);
    queue_chunk(tag, 39, 0);
    queue_chunk(make_tag(1305, 1, OP_ADD, TYPE_INT32, 16'h0003), 40, 0, 1);
    queue_abort(39);
    queue_chunk(tag, 39, 1);
    settle("slot pipeline cases");
  endtask

  // chunks of one slot back to back, with releases between
  task automatic test_back_to_back();
    $display("back-to-back chunks");
    for (int spacing = 0; spacing < 4; spacing++) begin
      tag_t tag;
      tag = make_tag(800 + spacing, 5, OP_ADD, TYPE_INT32, 16'h000F);
      for (int n = 0; n < 4; n++) begin
        queue_chunk(tag, 30, n);
        for (int r = 0; r < spacing; r++) queue_release(41 + r);
      end
      tag = make_tag(810 + spacing, 6, OP_MAX, TYPE_FP32, 16'h0003);
      queue_chunk(tag, 31, 0);
      queue_chunk(tag, 31, 1);
      queue_release(31);
      queue_chunk(make_tag(820 + spacing, 7, OP_ADD, TYPE_INT32, 16'h0001), 31, 0);
      queue_release(31);
      tag = make_tag(830 + spacing, 8, OP_MIN, TYPE_INT32, 16'h0006);
      queue_chunk(tag, 31, 2);
      queue_chunk(tag, 31, 1);
    end
    settle("back-to-back");
  endtask

  // fill the result FIFO so that the input buffer holds every credit
  task automatic test_held_results();
    $display("results held back by late grants");
    grant_delay_min = 60;
    grant_delay_max = 60;
    for (int n = 0; n < 12; n++) queue_chunk(make_tag(900 + n, n, OP_ADD, TYPE_INT32, 16'h0001 << n), n, n);
    settle("held results");
    grant_delay_min = 0;
    grant_delay_max = 0;
    if (max_words_held != CREDITS) fail($sformatf("input buffer held %0d words at most", max_words_held));
  endtask

  // queue random traffic on a few slots
  function automatic void queue_random(input int count, input int percent_short);
    for (int n = 0; n < count; n++) begin
      int pick;
      int place;
      int slot;
      int gap;
      tag_t tag;
      pick = random_below(100);
      place = random_below(RANDOM_SLOTS);
      slot = random_slots[place];
      gap = chance(30) ? random_range(1, 4) : 0;
      if (pick < 5) begin
        queue_release(slot, gap);
      end else if (pick < 7) begin
        queue_abort(slot, gap);
      end else if (pick < 10) begin
        random_tags[place][random_below(RANDOM_TAGS)] = random_tag();
      end else begin
        tag = random_tags[place][(pick < 70) ? 0 : random_below(RANDOM_TAGS)];
        if (chance(8)) tag = other_operation(tag);
        queue_chunk(tag, slot, random_child(tag), chance(percent_short) ? random_range(1, 3) : BEATS, gap,
                    chance(10) ? random_range(1, 2) : 0);
      end
    end
  endfunction

  // random traffic with resets at random times
  task automatic test_random(input int rounds, input int reset_percent);
    $display("random traffic, %0d rounds", rounds);
    for (int k = 0; k < RANDOM_SLOTS; k++) begin
      random_slots[k] = random_below(SLOTS);
      for (int t = 0; t < RANDOM_TAGS; t++) random_tags[k][t] = random_tag();
    end
    for (int round = 0; round < rounds; round++) begin
      grant_delay_min = 0;
      grant_delay_max = chance(20) ? 40 : random_range(0, 12);
      queue_random(random_range(20, 60), 10);
      if (chance(reset_percent)) begin
        cycles(random_range(10, 300));
        reset_slice(chance(10) ? 48 : random_range(2, 8));
      end else begin
        settle($sformatf("round %0d", round));
      end
    end
    settle("random traffic");
  endtask

  // resets at every offset from a dropped chunk's beat 0
  task automatic test_drop_resets(input bit background);
    $display("resets while dropped chunks pass, %s", background ? "with other traffic" : "alone");
    for (int cause = 0; cause < 3; cause++) begin
      for (int n = 0; n < 20; n++) begin
        tag_t tag;
        tag_t dropped;
        int slot;
        int spacing;
        int offset;

        // Sweep the offset, then repeat the smallest ones, because a reset that takes effect just
        // as the drop error is raised seldom comes in traffic.
        offset = (n < 12) ? n : (n - 12) / 4;
        slot = random_below(SLOTS);
        spacing = background ? random_range(0, 3) : n % 4;
        tag = random_tag();
        tag.op = OP_MIN;
        tag.expected = 16'h0007;

        // fill the slot, then send the chunk that it drops
        queue_chunk(tag, slot, 0);
        dropped = tag;
        case (cause)
          CAUSE_OP_MISMATCH: dropped = other_operation(tag);
          CAUSE_SLOT_CONFLICT: dropped.sequence_number = tag.sequence_number + 16'd1;
          default: ;
        endcase
        queue_chunk(dropped, slot, (cause == CAUSE_REPEATED_CHILD) ? 0 : 1, BEATS, spacing, 0, 1'b1);
        if (background) queue_chunk(tag, (slot + 1) % SLOTS, 1, BEATS, 0, random_below(2));
        wait_mark();

        // assert rst_n from offset + 1 edges after beat 0
        cycles(offset);
        reset_slice(random_range(2, 5));
      end
    end
    settle("drop resets");
  endtask

  // resets at every offset from a grant
  task automatic test_readout_resets();
    $display("resets while results are read out");
    for (int offset = -4; offset < 8; offset++) begin
      for (int results = 1; results <= 2; results++) begin
        grant_delay_min = random_range(0, 3);
        grant_delay_max = grant_delay_min;
        for (int n = 0; n < results; n++) begin
          queue_chunk(make_tag(random_word(), random_word(), OP_ADD, TYPE_INT32, 16'h0002), random_below(SLOTS), 1);
        end
        if (offset < 0) begin
          grants_held = 1'b1;
          wait_requests(results);
          cycles(-offset - 1);
        end else begin
          wait_grant();
          cycles(offset);
        end
        reset_slice(random_range(2, 6));
        grants_held = 1'b0;
      end
    end
    settle("readout resets");
  endtask

  // resets while the input buffer returns credits and the feedthrough is busy
  task automatic test_credit_resets();
    $display("resets while credits return");
    for (int offset = 0; offset < 12; offset++) begin
      grants_held = 1'b1;
      for (int n = 0; n < 6; n++) begin
        queue_chunk(make_tag(random_word(), random_word(), OP_MAX, TYPE_INT32, 16'h0001), random_below(SLOTS), 0);
      end
      cycles(40);
      grants_held = 1'b0;
      wait_grant();
      cycles(offset);
      reset_slice(random_range(2, 6));
    end
    settle("credit resets");
  endtask

  // resets of several lengths, close together, and traffic from the first cycle after each
  task automatic test_reset_lengths();
    int lengths [9] = '{2, 3, 4, 5, 8, 16, 48, 2, 3};
    $display("reset lengths");
    foreach (lengths[k]) begin
      for (int gap = 1; gap <= 3; gap++) begin
        tag_t tag;
        tag = random_tag();
        tag.expected = 16'h0001 << random_below(16);
        queue_chunk(tag, random_below(SLOTS), random_child(tag));
        cycles(random_range(0, 12));
        reset_slice(lengths[k]);
        queue_chunk(tag, random_below(SLOTS), random_child(tag));
        cycles(gap);
        reset_slice(lengths[k]);

        // send from the first cycle out of reset
        queue_chunk(tag, random_below(SLOTS), random_child(tag));
        tag.collective = tag.collective + 16'd1;
        queue_chunk(tag, random_below(SLOTS), random_child(tag));
        settle($sformatf("length %0d, gap %0d", lengths[k], gap));
      end
    end
  endtask

  // generate the clock
  initial begin
    #(clk_low_ns);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish in time");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    real period;
    int period_ps;
    string names [MEET_KINDS];

    // hold the design assertions until the first reset acts
    $assertoff(0, dut);

    // read the plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "classes";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period)) clk_period_ns = period;
    period_ps = int'(clk_period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    random_state = (seed * 32'h9E37_79B9) ^ 32'h5A5A_1234;
    if (random_state == 0) random_state = 1;
    $display("slice test %s, revision %s, seed %0d, clk %0.3f ns", test_name, REVISION, seed, clk_period_ns);

    // start in reset
    feedthrough_percent = 50;
    grant_delay_min = 0;
    grant_delay_max = 0;
    last_grant_edge = -100;
    for (int k = 0; k < MEET_KINDS; k++) last_event_edge[k] = -1000;
    clear_model();
    reset_now = 1'b0;
    reset_request = 1'b1;
    repeat (4) step();
    reset_request = 1'b0;

    case (test_name)
      "classes": begin
        test_classes();
        test_aborts();
        test_releases();
        test_drops();
        test_model_cases();
        test_back_to_back();
        test_held_results();
      end
      "random": begin
        reset_targets = (1 << MEET_CREDIT) | (1 << MEET_FEEDTHROUGH);
        test_random(40, 60);
      end
      "drops": begin
        reset_targets = (1 << MEET_DROP) | (1 << MEET_MISMATCH) | (1 << MEET_CONFLICT);
        if (REVISION == "B0") reset_targets |= 1 << MEET_REPEATED;
        test_drop_resets(seed > 1);
      end
      "readout": begin
        reset_targets = (1 << MEET_RESULT) | (1 << MEET_REQUEST);
        test_readout_resets();
      end
      "credits": begin
        feedthrough_percent = 90;
        reset_targets = (1 << MEET_CREDIT) | (1 << MEET_FEEDTHROUGH) | (1 << MEET_RESULT);
        test_credit_resets();
      end
      "lengths": begin
        reset_targets = 1 << MEET_FEEDTHROUGH;
        test_reset_lengths();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle("end");

    // report the resets
    names[MEET_DROP] = "a drop error";
    names[MEET_MISMATCH] = "an OP_MISMATCH drop";
    names[MEET_CONFLICT] = "a SLOT_CONFLICT drop";
    names[MEET_REPEATED] = "a REPEATED_CHILD drop";
    names[MEET_REQUEST] = "an mc_request";
    names[MEET_RESULT] = "a result beat";
    names[MEET_FEEDTHROUGH] = "a feedthrough word or credit";
    names[MEET_CREDIT] = "an input credit";
    $display("%0d results, %0d result beats, %0d drops (%0d OP_MISMATCH, %0d SLOT_CONFLICT, %0d REPEATED_CHILD), %0d requests, %0d feedthrough words checked",
             results_checked, beats_checked, drops_checked, drop_counts[CAUSE_OP_MISMATCH],
             drop_counts[CAUSE_SLOT_CONFLICT], drop_counts[CAUSE_REPEATED_CHILD], requests_checked,
             feedthrough_checked);
    $display("%0d words sent, %0d taken, %0d edges", words_sent, words_taken, edge_count);
    $display("%0d resets after the first", resets - 1);
    $display("  %0d OP_MISMATCH, %0d SLOT_CONFLICT and %0d REPEATED_CHILD drops under way were lost",
             drops_lost[CAUSE_OP_MISMATCH], drops_lost[CAUSE_SLOT_CONFLICT], drops_lost[CAUSE_REPEATED_CHILD]);
    $display("  %0d results under way were lost", results_lost);
    for (int k = 0; k < MEET_KINDS; k++) begin
      $display("  %0d resets met %s in the %0d cycles before they took effect", reset_meets[k], names[k], MEET_WINDOW);
      if (reset_targets[k] && reset_meets[k] == 0) fail($sformatf("no reset met %s", names[k]));
    end
    for (int cause = 0; cause < 3; cause++) begin
      if (reset_targets[MEET_MISMATCH + cause] && drops_lost[cause] == 0) begin
        fail($sformatf("no reset came while a drop of cause %0d was under way", cause));
      end
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

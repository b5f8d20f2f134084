// Slice development testbench

module slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import reduce_pkg::*;

  localparam int CREDITS = 8;
  localparam int TIMEOUT = 2000;

  typedef enum int { FREE, FILLING, DONE } state_e;
  typedef enum int { ALLOCATE, ALLOCATE_LAST, COMBINE, LAST, DROP } class_e;

  typedef struct {
    state_e state;
    logic [15:0] collective;
    logic [15:0] sequence_number;
    logic [1:0] op;
    logic [1:0] dtype;
    logic [15:0] mask;
    logic [PAYLOAD_BITS-1:0] data [BEATS];
  } slot_t;

  typedef struct {
    link_word_t header;
    logic [PAYLOAD_BITS-1:0] data [BEATS];
  } result_t;

  typedef struct {
    int cycle;
    int beat;
    result_t result;
  } scheduled_beat_t;

  // DUT ports
  logic clk = 1'b0;
  logic rst_n;
  logic in_valid;
  logic [LINK_BITS-1:0] in_data;
  logic in_credit;
  logic ft_in_valid;
  logic [LINK_BITS-1:0] ft_in_data;
  logic ft_out_valid;
  logic [LINK_BITS-1:0] ft_out_data;
  logic ft_credit_in;
  logic ft_credit_out;
  logic out_valid;
  logic [LINK_BITS-1:0] out_data;
  logic mc_request;
  logic [5:0] mc_group;
  logic mc_grant;
  logic err_op_mismatch;
  logic err_slot_conflict;
  logic err_repeated_child;
  logic scan_en;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;

  // reference model
  slot_t model [SLOTS];
  logic chunk_open;
  class_e chunk_class;
  link_word_t chunk_header;
  result_t chunk_result;

  // stimulus and expected events
  link_word_t words [$];
  int gaps [$];
  logic [2:0] expected_errors [$];
  logic [5:0] expected_requests [$];
  result_t expected_results [$];
  int request_cycles [$];
  scheduled_beat_t out_schedule [$];

  // bench state
  int cycle;
  int credits;
  int gap_left;
  int grant_delay_min;
  int grant_delay_max;
  int grant_wait;
  int last_grant;
  int last_final_beat;
  int last_latency;
  int failures;
  int checked_beats;
  int checked_requests;
  int checked_errors;
  int feedthrough_words;
  int max_words_held;
  int last_progress;
  int credit_count;
  int credit_first;
  int credit_last;

  always #5 clk = ~clk;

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

  // report a mismatch
  function automatic void fail(string message);
    failures++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // combine one beat as INT32
  function automatic logic [PAYLOAD_BITS-1:0] combine(logic [1:0] op, logic [PAYLOAD_BITS-1:0] stored, logic [PAYLOAD_BITS-1:0] incoming);
    logic [PAYLOAD_BITS-1:0] value;
    for (int e = 0; e < BEAT_LANES; e++) begin
      logic signed [31:0] a;
      logic signed [31:0] b;
      a = stored[32 * e +: 32];
      b = incoming[32 * e +: 32];
      case (op)
        OP_ADD: value[32 * e +: 32] = a + b;
        OP_MAX: value[32 * e +: 32] = (a > b) ? a : b;
        default: value[32 * e +: 32] = (a < b) ? a : b;
      endcase
    end
    return value;
  endfunction

  // classify a chunk against the model
  function automatic class_e classify(link_word_t word, output logic [2:0] cause);
    slot_t slot;
    logic [15:0] bit_mask;
    slot = model[word.slot];
    bit_mask = 16'd1 << word.child;
    cause = '0;
    if (slot.state == FILLING) begin
      if (slot.collective != word.collective || slot.sequence_number != word.sequence_number) begin
        cause = CAUSE_SLOT_CONFLICT;
        return DROP;
      end
      if (slot.op != word.op || slot.dtype != word.dtype) begin
        cause = CAUSE_OP_MISMATCH;
        return DROP;
      end
      return (((slot.mask | bit_mask) & word.expected) == word.expected) ? LAST : COMBINE;
    end
    return ((bit_mask & word.expected) == word.expected) ? ALLOCATE_LAST : ALLOCATE;
  endfunction

  // apply one link word to the model
  function automatic void model_word(link_word_t word);
    logic [2:0] cause;
    case (word.kind)
      KIND_DATA: begin
        if (word.beat == 2'd0) begin
          chunk_open = 1'b1;
          chunk_header = word;
          chunk_class = classify(word, cause);
          if (chunk_class == DROP) begin
            expected_errors.push_back(cause);
          end
        end
        case (chunk_class)
          ALLOCATE: model[word.slot].data[word.beat] = word.payload;
          COMBINE: model[word.slot].data[word.beat] = combine(word.op, model[word.slot].data[word.beat], word.payload);
          LAST: chunk_result.data[word.beat] = combine(word.op, model[word.slot].data[word.beat], word.payload);
          ALLOCATE_LAST: chunk_result.data[word.beat] = word.payload;
          default: ;
        endcase
        if (word.beat == 2'd3) begin
          if (chunk_class != DROP) begin
            if (chunk_class == ALLOCATE || chunk_class == ALLOCATE_LAST) begin
              model[word.slot].collective = word.collective;
              model[word.slot].sequence_number = word.sequence_number;
              model[word.slot].op = word.op;
              model[word.slot].dtype = word.dtype;
              model[word.slot].mask = 16'd1 << word.child;
            end else begin
              model[word.slot].mask |= 16'd1 << word.child;
            end
            model[word.slot].state = (chunk_class == LAST || chunk_class == ALLOCATE_LAST) ? DONE : FILLING;
          end
          if (chunk_class == LAST || chunk_class == ALLOCATE_LAST) begin
            chunk_result.header = chunk_header;
            expected_requests.push_back(chunk_header.collective[5:0]);
            expected_results.push_back(chunk_result);
          end
          chunk_open = 1'b0;
        end
      end
      KIND_ABORT: begin
        if (chunk_open && chunk_class != DROP) begin
          model[chunk_header.slot].state = FREE;
        end
        chunk_open = 1'b0;
      end
      default: begin
        model[word.slot].state = FREE;
      end
    endcase
  endfunction

  // queue one link word
  function automatic void send(link_word_t word, int gap);
    model_word(word);
    words.push_back(word);
    gaps.push_back(gap);
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] random_payload();
    logic [PAYLOAD_BITS-1:0] value;
    for (int e = 0; e < BEAT_LANES; e++) begin
      value[32 * e +: 32] = $urandom();
    end
    return value;
  endfunction

  // queue a chunk of 4 beats, or fewer beats and an abort
  function automatic void chunk(int slot, int collective, int sequence_number, int child, int op, int expected,
                                int beats = 4, int dtype = 0, int gap = 0, int beat_gap = 0);
    link_word_t word;
    word = '0;
    word.kind = KIND_DATA;
    word.slot = 6'(slot);
    word.collective = 16'(collective);
    word.sequence_number = 16'(sequence_number);
    word.child = 4'(child);
    word.op = 2'(op);
    word.dtype = 2'(dtype);
    word.expected = 16'(expected);
    for (int b = 0; b < beats; b++) begin
      word.beat = 2'(b);
      word.payload = random_payload();
      send(word, (b == 0) ? gap : beat_gap);
    end
    if (beats < BEATS) begin
      word = '0;
      word.kind = KIND_ABORT;
      word.slot = 6'(slot);
      send(word, 0);
    end
  endfunction

  // queue a release word
  function automatic void release_slot(int slot, int gap = 0);
    link_word_t word;
    word = '0;
    word.kind = KIND_RELEASE;
    word.slot = 6'(slot);
    send(word, gap);
  endfunction

  // check that no control output is unknown
  always @(posedge clk) begin
    if (rst_n === 1'b1 && cycle > 2) begin
      if ($isunknown({in_credit, out_valid, mc_request, err_op_mismatch, err_slot_conflict, err_repeated_child,
                      ft_out_valid, ft_credit_out, scan_out})) begin
        fail("control output unknown");
      end
    end
  end

  // drive the link, grant requests and check every output
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      in_valid <= 1'b0;
      mc_grant <= 1'b0;
      ft_in_valid <= 1'b0;
      ft_credit_in <= 1'b0;
      credits = CREDITS;
      gap_left = 0;
      last_grant = -100;
      grant_wait = 0;
    end else begin
      automatic logic send_now;
      automatic logic grant_now;
      automatic link_word_t sent_word;

      // return credits
      if (in_credit) begin
        credits++;
        if (credit_count == 0) begin
          credit_first = cycle;
        end
        credit_count++;
        credit_last = cycle;
      end
      if (credits > CREDITS) begin
        fail("more credits returned than spent");
      end

      // send a word while a credit is held
      send_now = 1'b0;
      if (words.size() > 0 && credits > 0) begin
        if (gap_left == 0 && gaps[0] > 0) begin
          gap_left = gaps[0];
          gaps[0] = 0;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          send_now = 1'b1;
        end
      end
      in_valid <= send_now;
      if (send_now) begin
        last_progress = cycle;
        in_data <= words.pop_front();
        void'(gaps.pop_front());
        credits--;
      end
      if (CREDITS - credits > max_words_held) begin
        max_words_held = CREDITS - credits;
      end

      // record the final beat of each chunk at the slice port
      sent_word = link_word_t'(in_data);
      if (in_valid && sent_word.kind == KIND_DATA && sent_word.beat == 2'd3) begin
        last_final_beat = cycle;
      end

      // take requests
      if (mc_request) begin
        if (expected_requests.size() == 0) begin
          fail("unexpected mc_request");
        end else begin
          automatic logic [5:0] group = expected_requests.pop_front();
          if (mc_group !== group) begin
            fail($sformatf("mc_group %0d, expected %0d", mc_group, group));
          end
          checked_requests++;
        end
        request_cycles.push_back(cycle);
        last_latency = cycle - last_final_beat;
      end

      // grant the oldest request after its delay, four cycles apart
      grant_now = 1'b0;
      if (request_cycles.size() > 0 && cycle - last_grant >= 4) begin
        if (grant_wait == 0) begin
          grant_wait = (grant_delay_max > grant_delay_min) ? grant_delay_min + int'($urandom_range(grant_delay_max - grant_delay_min)) : grant_delay_min;
        end
        if (cycle - request_cycles[0] + 1 >= grant_wait) begin
          grant_now = 1'b1;
        end
      end
      mc_grant <= grant_now;
      if (grant_now) begin
        void'(request_cycles.pop_front());
        grant_wait = 0;
        last_grant = cycle;
        if (expected_results.size() == 0) begin
          fail("grant without an expected result");
        end else begin
          automatic result_t result = expected_results.pop_front();
          for (int b = 0; b < BEATS; b++) begin
            automatic scheduled_beat_t entry;
            entry.cycle = cycle + 3 + b;
            entry.beat = b;
            entry.result = result;
            out_schedule.push_back(entry);
          end
        end
      end

      // check result beats at their fixed cycles
      if (out_schedule.size() > 0 && out_schedule[0].cycle == cycle) begin
        automatic scheduled_beat_t entry = out_schedule.pop_front();
        automatic link_word_t got = link_word_t'(out_data);
        automatic link_word_t header = entry.result.header;
        if (out_valid !== 1'b1) begin
          fail($sformatf("out_valid low for beat %0d", entry.beat));
        end else begin
          if (got.kind !== KIND_DATA || got.beat !== 2'(entry.beat) || got.slot !== header.slot
              || got.collective !== header.collective || got.sequence_number !== header.sequence_number
              || got.op !== header.op || got.dtype !== header.dtype || got.child !== header.child
              || got.expected !== 16'd0) begin
            fail($sformatf("result header beat %0d: %h", entry.beat, got[LINK_BITS-1:PAYLOAD_BITS]));
          end
          if (got.payload !== entry.result.data[entry.beat]) begin
            fail($sformatf("result payload beat %0d slot %0d: %h, expected %h", entry.beat, header.slot,
                           got.payload, entry.result.data[entry.beat]));
          end
          checked_beats++;
          last_progress = cycle;
        end
      end else if (out_valid !== 1'b0) begin
        fail("out_valid outside a granted result");
      end

      // check drop errors
      if (err_op_mismatch && err_slot_conflict) begin
        fail("two errors in one cycle");
      end
      if (err_op_mismatch || err_slot_conflict) begin
        automatic logic [2:0] cause = err_op_mismatch ? CAUSE_OP_MISMATCH : CAUSE_SLOT_CONFLICT;
        if (expected_errors.size() == 0) begin
          fail($sformatf("unexpected error cause %0d", cause));
        end else begin
          automatic logic [2:0] wanted = expected_errors.pop_front();
          if (cause != wanted) begin
            fail($sformatf("error cause %0d, expected %0d", cause, wanted));
          end
          checked_errors++;
        end
      end
      if (err_repeated_child !== 1'b0) begin
        fail("err_repeated_child raised");
      end

      // pass words through the feedthrough
      ft_in_valid <= $urandom_range(1);
      ft_in_data <= {random_payload(), 66'($urandom()) << 32 | 66'($urandom())};
      ft_credit_in <= $urandom_range(1);
    end
  end

  // check the feedthrough one cycle behind
  logic ft_valid_seen;
  logic [LINK_BITS-1:0] ft_data_seen;
  logic ft_credit_seen;

  always @(posedge clk) begin
    ft_valid_seen <= ft_in_valid;
    ft_data_seen <= ft_in_data;
    ft_credit_seen <= ft_credit_in;
    if (rst_n && cycle > 4) begin
      if (ft_out_valid !== ft_valid_seen || ft_credit_out !== ft_credit_seen) begin
        fail("feedthrough valid or credit");
      end
      if (ft_valid_seen && ft_out_data !== ft_data_seen) begin
        fail("feedthrough data");
      end
      if (ft_valid_seen) begin
        feedthrough_words++;
      end
    end
  end

  // wait until every word is taken and every result is out
  task automatic drain(string name);
    last_progress = cycle;
    while (words.size() > 0 || credits != CREDITS || expected_results.size() > 0 || out_schedule.size() > 0
           || request_cycles.size() > 0) begin
      @(posedge clk);
      if (cycle - last_progress > TIMEOUT) begin
        fail($sformatf("%s: no progress, %0d words, %0d credits, %0d results left", name, words.size(), credits,
                       expected_results.size()));
        break;
      end
    end
    repeat (12) @(posedge clk);
    if (expected_errors.size() != 0 || expected_requests.size() != 0) begin
      fail($sformatf("%s: %0d errors and %0d requests missing", name, expected_errors.size(), expected_requests.size()));
      expected_errors.delete();
      expected_requests.delete();
    end
    $display("  %s done at cycle %0d: %0d beats, %0d requests, %0d errors checked, %0d failures", name, cycle,
             checked_beats, checked_requests, checked_errors, failures);
  endtask

  // reset the slice and the model
  task automatic reset_all();
    rst_n = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      model[s].state = FREE;
    end
    chunk_open = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // check allocate, combine, last and allocate-last
  task automatic test_classes();
    $display("test classes");
    chunk(5, 100, 7, 0, OP_ADD, 16'h0007);
    chunk(5, 100, 7, 1, OP_ADD, 16'h0007, .gap(3));
    chunk(5, 100, 7, 2, OP_ADD, 16'h0007, .gap(3));
    chunk(9, 201, 1, 3, OP_MAX, 16'h0008, .gap(2));
    chunk(10, 202, 1, 0, OP_MIN, 16'h0003, .gap(2));
    chunk(10, 202, 1, 1, OP_MIN, 16'h0003, .gap(2));
    drain("classes");
  endtask

  // check that a request comes three cycles after the final beat and a beat two after the grant
  task automatic test_latency();
    $display("test latency");
    grant_delay_min = 1;
    grant_delay_max = 1;
    chunk(20, 300, 2, 4, OP_ADD, 16'h0010, .gap(20), .beat_gap(PARTS - 1));
    drain("latency");
    if (last_latency != 2 + PARTS) begin
      fail($sformatf("final beat to mc_request took %0d cycles, expected %0d", last_latency, 2 + PARTS));
    end
    $display("  final beat to mc_request: %0d cycles", last_latency);
  endtask

  // combine chunks of one slot at four, five and six words apart
  task automatic test_back_to_back();
    $display("test back-to-back chunks");
    grant_delay_min = 1;
    grant_delay_max = 1;
    for (int spacing = 0; spacing < 4; spacing++) begin
      for (int n = 0; n < 4; n++) begin
        chunk(30, 400 + spacing, 5, n, OP_ADD, 16'h000f);
        for (int r = 0; r < spacing; r++) begin
          release_slot(40 + r);
        end
      end
      chunk(31, 500 + spacing, 6, 0, OP_MAX, 16'h0003);
      chunk(31, 500 + spacing, 6, 1, OP_MAX, 16'h0003);
      release_slot(31);
      chunk(31, 600 + spacing, 7, 0, OP_ADD, 16'h0001);
      release_slot(31);
      chunk(31, 700 + spacing, 8, 2, OP_ADD, 16'h0006);
      chunk(31, 700 + spacing, 8, 1, OP_ADD, 16'h0006);
    end
    drain("back-to-back");
  endtask

  // take a data word every PARTS cycles and any other word in one, without a stall
  task automatic test_throughput();
    int words_sent;
    int issue_cycles;
    $display("test throughput");
    grant_delay_min = 1;
    grant_delay_max = 1;
    for (int n = 0; n < 32; n++) begin
      release_slot(n);
      chunk(n, 1500 + n, 4, 0, OP_ADD, 16'h0003);
    end
    words_sent = words.size();
    issue_cycles = 32 + 128 * PARTS;
    credit_count = 0;
    drain("throughput");
    if (credit_count != words_sent || credit_last - credit_first + 1 != issue_cycles) begin
      fail($sformatf("%0d words left in %0d cycles, expected %0d in %0d", credit_count, credit_last - credit_first + 1,
                     words_sent, issue_cycles));
    end
    $display("  %0d words left the input buffer in %0d cycles", credit_count, credit_last - credit_first + 1);
  endtask

  // run the cases that the slot protocol models found
  task automatic test_model_cases();
    $display("test model cases");
    grant_delay_min = 1;
    grant_delay_max = 1;

    // take the slot from the write register after one idle cycle
    chunk(33, 1300, 1, 0, OP_ADD, 16'h0003);
    chunk(33, 1300, 1, 1, OP_ADD, 16'h0003, .gap(1));

    // see a release as the younger update
    chunk(34, 1301, 1, 0, OP_ADD, 16'h0003);
    release_slot(34);
    chunk(34, 1301, 1, 1, OP_ADD, 16'h0003);
    chunk(34, 1301, 1, 0, OP_ADD, 16'h0003);

    // allocate after an abort of a filling slot
    chunk(35, 1302, 1, 0, OP_ADD, 16'h0007);
    chunk(35, 1302, 1, 1, OP_ADD, 16'h0007, .beats(1));
    chunk(35, 1302, 1, 2, OP_ADD, 16'h0007);
    chunk(35, 1302, 1, 0, OP_ADD, 16'h0007);
    chunk(35, 1302, 1, 1, OP_ADD, 16'h0007);

    // replay after completion reopens the slot, the next sequence conflicts until a release
    chunk(36, 5, 1, 0, OP_ADD, 16'h0003);
    chunk(36, 5, 1, 1, OP_ADD, 16'h0003);
    chunk(36, 5, 1, 0, OP_ADD, 16'h0003);
    chunk(36, 5, 3, 0, OP_ADD, 16'h0003);
    chunk(36, 5, 3, 1, OP_ADD, 16'h0003);
    release_slot(36);
    chunk(36, 5, 3, 0, OP_ADD, 16'h0003);
    chunk(36, 5, 3, 1, OP_ADD, 16'h0003);

    // send again after a short chunk with a chunk still in flight
    chunk(37, 5, 7, 1, OP_ADD, 16'h0003, .beats(2));
    chunk(37, 5, 7, 0, OP_ADD, 16'h0003);
    chunk(37, 5, 7, 0, OP_ADD, 16'h0003);
    chunk(37, 5, 7, 1, OP_ADD, 16'h0003);

    // an abort between chunks frees nothing
    chunk(38, 1303, 1, 0, OP_ADD, 16'h0003);
    chunk(38, 1303, 1, 0, OP_ADD, 16'h0003, .beats(0));
    chunk(38, 1303, 1, 1, OP_ADD, 16'h0003);
    chunk(39, 1304, 1, 0, OP_ADD, 16'h0003);
    chunk(40, 1305, 1, 0, OP_ADD, 16'h0003, .beats(1));
    chunk(39, 1304, 1, 0, OP_ADD, 16'h0003, .beats(0));
    chunk(39, 1304, 1, 1, OP_ADD, 16'h0003);
    drain("model cases");
  endtask

  // abort a chunk of every class
  task automatic test_aborts();
    $display("test aborts");
    for (int beats = 1; beats < 4; beats++) begin
      automatic int slot = 12 + 5 * (beats - 1);

      // allocate
      chunk(slot, 800, beats, 0, OP_ADD, 16'h0003, .beats(beats));
      chunk(slot, 800, beats, 0, OP_ADD, 16'h0003);
      chunk(slot, 800, beats, 1, OP_ADD, 16'h0003);

      // combine
      chunk(slot + 1, 801, beats, 0, OP_ADD, 16'h0007);
      chunk(slot + 1, 801, beats, 1, OP_ADD, 16'h0007, .beats(beats));
      chunk(slot + 1, 801, beats, 2, OP_ADD, 16'h0007);
      chunk(slot + 1, 801, beats, 0, OP_ADD, 16'h0007);
      chunk(slot + 1, 801, beats, 1, OP_ADD, 16'h0007);

      // last
      chunk(slot + 2, 802, beats, 0, OP_MIN, 16'h0003);
      chunk(slot + 2, 802, beats, 1, OP_MIN, 16'h0003, .beats(beats));
      chunk(slot + 2, 802, beats, 1, OP_MIN, 16'h0003);
      chunk(slot + 2, 802, beats, 0, OP_MIN, 16'h0003);

      // allocate-last
      chunk(slot + 3, 803, beats, 2, OP_ADD, 16'h0004, .beats(beats));
      chunk(slot + 3, 803, beats, 2, OP_ADD, 16'h0004);

      // dropped chunks keep the slot
      chunk(slot + 4, 804, beats, 0, OP_ADD, 16'h0003);
      chunk(slot + 4, 805, beats, 1, OP_ADD, 16'h0003, .beats(beats));
      chunk(slot + 4, 804, beats, 1, OP_MAX, 16'h0003, .beats(beats));
      chunk(slot + 4, 804, beats, 1, OP_ADD, 16'h0003);
    end
    drain("aborts");
  endtask

  // release filling and done slots
  task automatic test_release();
    $display("test release");
    chunk(50, 900, 1, 0, OP_ADD, 16'h0003);
    release_slot(50);
    chunk(50, 900, 1, 1, OP_ADD, 16'h0003);
    chunk(50, 900, 1, 0, OP_ADD, 16'h0003);
    release_slot(50);
    chunk(50, 900, 1, 0, OP_ADD, 16'h0003);
    chunk(50, 900, 1, 1, OP_ADD, 16'h0003);
    release_slot(51);
    release_slot(51);
    chunk(51, 901, 1, 0, OP_ADD, 16'h0001);
    drain("release");
  endtask

  // drop conflicts and mismatches, repeat a child and reopen a done slot
  task automatic test_drops();
    $display("test drops");
    chunk(60, 1000, 3, 0, OP_ADD, 16'h0007);
    chunk(60, 1001, 3, 1, OP_ADD, 16'h0007);
    chunk(60, 1000, 4, 1, OP_ADD, 16'h0007);
    chunk(60, 1000, 3, 1, OP_MIN, 16'h0007);
    chunk(60, 1000, 3, 1, OP_ADD, 16'h0007, .dtype(TYPE_FP32));
    chunk(60, 1000, 3, 0, OP_ADD, 16'h0007);
    chunk(60, 1000, 3, 1, OP_ADD, 16'h0007);
    chunk(60, 1000, 3, 2, OP_ADD, 16'h0007);
    chunk(60, 1000, 3, 2, OP_ADD, 16'h0007);
    chunk(60, 1000, 3, 0, OP_ADD, 16'h0007);
    chunk(60, 1000, 3, 1, OP_ADD, 16'h0007);
    chunk(60, 2000, 9, 1, OP_ADD, 16'h0003);
    chunk(60, 2000, 9, 0, OP_ADD, 16'h0003);
    drain("drops");
  endtask

  // hold input while two results wait for grants
  task automatic test_held_results();
    $display("test held results");
    grant_delay_min = 60;
    grant_delay_max = 60;
    for (int n = 0; n < 12; n++) begin
      chunk(n, 1100 + n, n, n, OP_ADD, 16'h0001 << n);
    end
    drain("held results");
    grant_delay_min = 1;
    grant_delay_max = 1;
  endtask

  // run random traffic on a few slots
  task automatic test_random(int count);
    $display("test random, %0d chunks", count);
    grant_delay_min = 1;
    grant_delay_max = 14;
    for (int n = 0; n < count; n++) begin
      automatic int pick = $urandom_range(99);
      automatic int slot = $urandom_range(3);
      automatic int tag = (pick < 60) ? 0 : $urandom_range(2);
      automatic int children = 1 + (tag % 3);
      automatic int expected = (1 << children) - 1;
      automatic int op = (pick < 4) ? OP_MAX : tag % 3;
      automatic int beats = (pick >= 4 && pick < 14) ? 1 + $urandom_range(2) : 4;
      automatic int gap = ($urandom_range(3) == 0) ? $urandom_range(4) : 0;
      if (pick >= 14 && pick < 19) begin
        release_slot(slot, gap);
      end else begin
        chunk(slot, 1200 + 8 * slot + tag, slot, $urandom_range(children - 1), op, expected, .beats(beats),
              .gap(gap));
      end
    end
    drain("random");
  endtask

  // reset in mid-traffic, then send at once after the reset ends
  task automatic test_reset();
    $display("test reset in mid-traffic");
    grant_delay_min = 1;
    grant_delay_max = 6;
    for (int n = 0; n < 200; n++) begin
      chunk(n % 8, 1400 + n % 8, 2, (n / 8) % 3, OP_ADD, 16'h0007);
    end
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    words.delete();
    gaps.delete();
    expected_errors.delete();
    expected_requests.delete();
    expected_results.delete();
    request_cycles.delete();
    out_schedule.delete();
    for (int s = 0; s < SLOTS; s++) begin
      model[s].state = FREE;
    end
    chunk_open = 1'b0;
    repeat (4) @(posedge clk);
    for (int n = 0; n < 3; n++) begin
      chunk(n, 1400 + n, 2, 0, OP_ADD, 16'h0003);
      chunk(n, 1400 + n, 2, 1, OP_ADD, 16'h0003);
    end
    @(negedge clk);
    rst_n = 1'b1;
    drain("reset");
  endtask

  initial begin
    cycle = 0;
    failures = 0;
    grant_delay_min = 1;
    grant_delay_max = 1;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    mc_grant = 1'b0;
    $display("slice bench, LANES = %0d", LANES);
    reset_all();
    test_classes();
    test_latency();
    test_back_to_back();
    test_throughput();
    test_model_cases();
    test_aborts();
    test_release();
    test_drops();
    test_held_results();
    test_random(3000);
    test_reset();
    if (max_words_held != CREDITS) begin
      fail($sformatf("input buffer never filled: %0d words held at most", max_words_held));
    end
    $display("%0d result beats, %0d requests, %0d errors, %0d feedthrough words checked", checked_beats,
             checked_requests, checked_errors, feedthrough_words);
    if (failures != 0) begin
      $fatal(1, "slice bench FAILED with %0d failures", failures);
    end
    $display("slice bench PASSED");
    $finish;
  end

endmodule

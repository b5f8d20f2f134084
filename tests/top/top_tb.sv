// Top-level development bench

`timescale 1ps/1ps

module top_tb;
  import reduce_pkg::*;

  localparam int CLOCK_HALF = 417;
  localparam int APB_HALF = 5000;
  localparam int WAIT_LIMIT = 6000;
  localparam int MAX_RESULTS = 512;

  typedef struct packed {
    logic [31:0] gap;
    logic [63:0] header;
    logic [255:0] payload;
  } beat_t;

  typedef struct packed {
    logic [15:0] collective;
    logic [15:0] sequence_number;
    logic [3:0] child;
    logic [1:0] op;
    logic [1:0] dtype;
    logic [3:0] ports;
    logic [3:0][255:0] beats;
  } result_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [2:0] slice;
    logic [15:0] collective;
    logic [15:0] sequence_number;
    logic [3:0] child;
    logic [5:0] slot;
  } chunk_note_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [2:0] slice;
    logic [5:0] slot;
  } slot_note_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [3:0] source;
    logic [2:0] cause;
  } error_note_t;

  // ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic [CHANNELS-1:0] ingress_valid;
  logic [CHANNELS-1:0] ingress_ready;
  logic [CHANNELS-1:0][63:0] ingress_header;
  logic [CHANNELS-1:0][255:0] ingress_payload;
  logic [PORTS-1:0] egress_valid;
  logic [PORTS-1:0] egress_ready;
  logic [PORTS-1:0][63:0] egress_header;
  logic [PORTS-1:0][255:0] egress_payload;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // bench state
  int cycle;
  int failures;
  int phase_failures;
  int checks;
  beat_t channel_beats [CHANNELS][$];
  int channel_transfers [CHANNELS];
  int last_transfer_cycle [CHANNELS];
  int transfer_cycles [$];
  int ready_percent;

  logic [GROUPS-1:0] group_valid;
  logic [15:0] group_expected [GROUPS];
  logic [3:0] group_ports [GROUPS];
  logic [3:0] group_child [GROUPS];
  int group_base [GROUPS];
  int group_window [GROUPS];

  result_t results [MAX_RESULTS];
  logic [3:0] results_received [MAX_RESULTS];
  int results_first_valid [MAX_RESULTS][PORTS];
  int result_count;
  int port_current [PORTS];
  int port_beat [PORTS];
  int egress_beats [PORTS];
  int egress_beat_cycles [PORTS][$];

  chunk_note_t chunk_notes [$];
  slot_note_t abort_notes [$];
  slot_note_t release_notes [$];
  error_note_t error_notes [$];
  int release_write_count;
  int link_outstanding [SLICES];
  int link_open [SLICES];
  link_word_t link_first [SLICES];
  int link_next_beat [SLICES];
  logic in_core_reset;
  logic ignore_egress;
  logic started;

  // device under test
  reduce_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ingress0_valid(ingress_valid[0]),
    .ingress0_ready(ingress_ready[0]),
    .ingress0_header(ingress_header[0]),
    .ingress0_payload(ingress_payload[0]),
    .ingress1_valid(ingress_valid[1]),
    .ingress1_ready(ingress_ready[1]),
    .ingress1_header(ingress_header[1]),
    .ingress1_payload(ingress_payload[1]),
    .ingress2_valid(ingress_valid[2]),
    .ingress2_ready(ingress_ready[2]),
    .ingress2_header(ingress_header[2]),
    .ingress2_payload(ingress_payload[2]),
    .ingress3_valid(ingress_valid[3]),
    .ingress3_ready(ingress_ready[3]),
    .ingress3_header(ingress_header[3]),
    .ingress3_payload(ingress_payload[3]),
    .egress0_valid(egress_valid[0]),
    .egress0_ready(egress_ready[0]),
    .egress0_header(egress_header[0]),
    .egress0_payload(egress_payload[0]),
    .egress1_valid(egress_valid[1]),
    .egress1_ready(egress_ready[1]),
    .egress1_header(egress_header[1]),
    .egress1_payload(egress_payload[1]),
    .egress2_valid(egress_valid[2]),
    .egress2_ready(egress_ready[2]),
    .egress2_header(egress_header[2]),
    .egress2_payload(egress_payload[2]),
    .egress3_valid(egress_valid[3]),
    .egress3_ready(egress_ready[3]),
    .egress3_header(egress_header[3]),
    .egress3_payload(egress_payload[3]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #CLOCK_HALF clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #APB_HALF pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // report a failed check
  function automatic void fail(string message);
    failures++;
    phase_failures++;
    $display("ERROR   cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(logic condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // reference mapping
  function automatic int map_index(int group, int sequence_number);
    return (group_base[group] + (sequence_number % (1 << group_window[group]))) % SLOT_INDEXES;
  endfunction

  function automatic logic [63:0] make_header(int collective, int sequence_number, int child, int op, int dtype);
    header_t header;
    header = '0;
    header.collective = 16'(collective);
    header.sequence_number = 16'(sequence_number);
    header.child = 4'(child);
    header.op = 2'(op);
    header.dtype = 2'(dtype);
    return header;
  endfunction

  function automatic logic [255:0] random_payload();
    logic [255:0] payload;
    for (int e = 0; e < 8; e++) begin
      payload[32 * e +: 32] = $urandom();
    end
    return payload;
  endfunction

  function automatic logic [255:0] combine(logic [1:0] op, logic [255:0] stored, logic [255:0] incoming);
    logic [255:0] result;
    for (int e = 0; e < 8; e++) begin
      logic signed [31:0] a;
      logic signed [31:0] b;
      a = stored[32 * e +: 32];
      b = incoming[32 * e +: 32];
      case (op)
        OP_ADD: result[32 * e +: 32] = a + b;
        OP_MAX: result[32 * e +: 32] = (a > b) ? a : b;
        default: result[32 * e +: 32] = (a < b) ? a : b;
      endcase
    end
    return result;
  endfunction

  // queue a chunk of four beats on a channel
  task automatic send_beats(int channel, logic [63:0] header, logic [3:0][255:0] payload, int beats, int first_gap, int gap);
    beat_t beat;
    for (int b = 0; b < beats; b++) begin
      beat.gap = (b == 0) ? 32'(first_gap) : 32'(gap);
      beat.header = header;
      beat.payload = payload[b];
      channel_beats[channel].push_back(beat);
    end
  endtask

  task automatic send_chunk(int channel, int collective, int sequence_number, int child, int op, logic [3:0][255:0] payload, int first_gap = 0);
    send_beats(channel, make_header(collective, sequence_number, child, op, TYPE_INT32), payload, 4, first_gap, 0);
  endtask

  function automatic logic [3:0][255:0] random_chunk();
    logic [3:0][255:0] chunk;
    for (int b = 0; b < 4; b++) begin
      chunk[b] = random_payload();
    end
    return chunk;
  endfunction

  // expect a result at the group's ports
  function automatic void expect_result(int collective, int sequence_number, int op, logic [3:0][255:0] beats);
    int group;
    group = collective % GROUPS;
    results[result_count].collective = 16'(collective);
    results[result_count].sequence_number = 16'(sequence_number);
    results[result_count].child = group_child[group];
    results[result_count].op = 2'(op);
    results[result_count].dtype = TYPE_INT32;
    results[result_count].ports = group_ports[group];
    results[result_count].beats = beats;
    results_received[result_count] = '0;
    for (int p = 0; p < PORTS; p++) begin
      results_first_valid[result_count][p] = -1;
    end
    result_count++;
  endfunction

  function automatic int find_result(int port, logic [15:0] collective, logic [15:0] sequence_number);
    for (int i = 0; i < result_count; i++) begin
      if (results[i].collective == collective && results[i].sequence_number == sequence_number && results[i].ports[port] && !results_received[i][port]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // drive the ingress channels
  for (genvar c = 0; c < CHANNELS; c++) begin : g_driver
    int waited;

    always @(posedge clk) begin
      if (ingress_valid[c] && ingress_ready[c]) begin
        void'(channel_beats[c].pop_front());
        channel_transfers[c]++;
        last_transfer_cycle[c] = cycle;
        transfer_cycles.push_back(cycle);
        ingress_valid[c] <= 1'b0;
        waited = 0;
        if (channel_beats[c].size() > 0 && channel_beats[c][0].gap == 0) begin
          ingress_valid[c] <= 1'b1;
          ingress_header[c] <= channel_beats[c][0].header;
          ingress_payload[c] <= channel_beats[c][0].payload;
        end
      end else if (!ingress_valid[c]) begin
        if (channel_beats[c].size() > 0) begin
          if (waited >= int'(channel_beats[c][0].gap)) begin
            ingress_valid[c] <= 1'b1;
            ingress_header[c] <= channel_beats[c][0].header;
            ingress_payload[c] <= channel_beats[c][0].payload;
            waited = 0;
          end else begin
            waited++;
          end
        end
      end
    end
  end

  // receive and check the egress ports
  for (genvar p = 0; p < PORTS; p++) begin : g_monitor
    logic held;
    logic [63:0] held_header;
    logic [255:0] held_payload;

    always @(posedge clk) begin
      egress_ready[p] <= ($urandom_range(99) < ready_percent);
    end

    always @(posedge clk) begin
      header_t header;
      int index;
      header = egress_header[p];
      if (held && started && !in_core_reset && !ignore_egress) begin
        check(egress_valid[p] && egress_header[p] == held_header && egress_payload[p] == held_payload, $sformatf("port %0d changed a beat that was not taken", p));
      end
      held <= egress_valid[p] && !egress_ready[p];
      held_header <= egress_header[p];
      held_payload <= egress_payload[p];
      if (egress_valid[p] && port_current[p] < 0) begin
        index = find_result(p, header.collective, header.sequence_number);
        if (index >= 0 && results_first_valid[index][p] < 0) begin
          results_first_valid[index][p] = cycle;
        end
      end
      if (egress_valid[p] && egress_ready[p] && started && !in_core_reset && !ignore_egress) begin
        egress_beats[p]++;
        egress_beat_cycles[p].push_back(cycle);
        if (port_current[p] < 0) begin
          port_current[p] = find_result(p, header.collective, header.sequence_number);
          port_beat[p] = 0;
        end
        if (port_current[p] < 0) begin
          fail($sformatf("port %0d: unexpected beat of collective 0x%04x sequence %0d", p, header.collective, header.sequence_number));
        end else begin
          index = port_current[p];
          check(header.collective == results[index].collective && header.sequence_number == results[index].sequence_number, $sformatf("port %0d: beat of another result inside collective 0x%04x sequence %0d", p, results[index].collective, results[index].sequence_number));
          check(header.reserved == '0, $sformatf("port %0d: reserved header bits set", p));
          check(header.child == results[index].child && header.op == results[index].op && header.dtype == results[index].dtype, $sformatf("port %0d: header fields of collective 0x%04x sequence %0d", p, header.collective, header.sequence_number));
          check(egress_payload[p] == results[index].beats[port_beat[p]], $sformatf("port %0d: payload of beat %0d of collective 0x%04x sequence %0d", p, port_beat[p], header.collective, header.sequence_number));
          port_beat[p]++;
          if (port_beat[p] == 4) begin
            results_received[index][p] = 1'b1;
            port_current[p] = -1;
          end
        end
      end
    end
  end

  // watch the slice links, credits, errors and releases
  for (genvar s = 0; s < SLICES; s++) begin : g_link
    always @(posedge clk) begin
      link_word_t word;
      chunk_note_t note;
      slot_note_t slot_note;
      int group;
      int index;
      word = dut.link_word[s];
      if (!started || !dut.dispatch_rst_n[s]) begin
        link_outstanding[s] = 0;
        link_open[s] = 0;
      end else begin
        if (dut.link_valid[s]) begin
          case (word.kind)
            KIND_DATA: begin
              if (!link_open[s]) begin
                check(word.beat == 2'd0, $sformatf("slice %0d: chunk starts with beat %0d", s, word.beat));
                link_open[s] = 1;
                link_first[s] = word;
                link_next_beat[s] = 1;
                group = word.collective % GROUPS;
                index = map_index(group, word.sequence_number);
                check(index % SLICES == s && index / SLICES == word.slot, $sformatf("collective 0x%04x sequence %0d went to slice %0d slot %0d, not index %0d", word.collective, word.sequence_number, s, word.slot, index));
                check(word.expected == group_expected[group], $sformatf("slice %0d: expected mask 0x%04x", s, word.expected));
                note.cycle = 32'(cycle);
                note.slice = 3'(s);
                note.collective = word.collective;
                note.sequence_number = word.sequence_number;
                note.child = word.child;
                note.slot = word.slot;
                chunk_notes.push_back(note);
              end else begin
                check(word.beat == 2'(link_next_beat[s]) && word.collective == link_first[s].collective && word.sequence_number == link_first[s].sequence_number && word.child == link_first[s].child && word.slot == link_first[s].slot, $sformatf("slice %0d: beat %0d does not continue its chunk", s, word.beat));
                link_next_beat[s]++;
                if (word.beat == 2'd3) begin
                  link_open[s] = 0;
                end
              end
            end
            KIND_ABORT: begin
              check(link_open[s] != 0 && word.slot == link_first[s].slot, $sformatf("slice %0d: abort outside a chunk or for slot %0d", s, word.slot));
              link_open[s] = 0;
              slot_note.cycle = 32'(cycle);
              slot_note.slice = 3'(s);
              slot_note.slot = word.slot;
              abort_notes.push_back(slot_note);
            end
            KIND_RELEASE: begin
              check(link_open[s] == 0, $sformatf("slice %0d: release inside a chunk", s));
              slot_note.cycle = 32'(cycle);
              slot_note.slice = 3'(s);
              slot_note.slot = word.slot;
              release_notes.push_back(slot_note);
            end
            default: begin
              fail($sformatf("slice %0d: link word of kind 3", s));
            end
          endcase
        end
        link_outstanding[s] = link_outstanding[s] + int'(dut.link_valid[s]) - int'(dut.credit_return[s]);
        check(link_outstanding[s] >= 0 && link_outstanding[s] <= 8, $sformatf("slice %0d: %0d words without credit", s, link_outstanding[s]));
      end
    end
  end

  always @(posedge clk) begin
    error_note_t note;
    note.cycle = 32'(cycle);
    for (int c = 0; c < CHANNELS; c++) begin
      if (started && dut.ingress_error[c]) begin
        note.source = 4'(8 + c);
        note.cause = dut.ingress_cause[c];
        error_notes.push_back(note);
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if (started && dut.slice_error[k]) begin
        note.source = 4'(k);
        note.cause = dut.slice_cause[k];
        error_notes.push_back(note);
      end
    end
    if (started && dut.release_valid) begin
      release_write_count++;
    end
  end

  // check that no control output is unknown once the core is out of reset
  always @(posedge clk) begin
    if (rst_n && presetn && cycle > 100 && !in_core_reset) begin
      if ($isunknown({ingress_ready, egress_valid, irq, apb_pready})) begin
        fail("a control output is unknown");
      end
    end
  end

  // write an APB register
  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (!apb_pready) begin
      @(posedge pclk);
    end
    check(!apb_pslverr, $sformatf("APB write of 0x%03x ended with an error", address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_group(int group, logic valid, logic [15:0] expected, logic [3:0] ports, logic [3:0] child, int base, int window);
    group_valid[group] = valid;
    group_expected[group] = expected;
    group_ports[group] = ports;
    group_child[group] = child;
    group_base[group] = base;
    group_window[group] = window;
    apb_write(12'(16'h404 + 8 * group), 32'(window) << 16 | 32'(base));
    apb_write(12'(16'h400 + 8 * group), 32'(valid) << 31 | 32'(ports) << 24 | 32'(child) << 16 | 32'(expected));
  endtask

  task automatic release_slot(int slice, int slot);
    apb_write(12'h020, 32'(slot) << 8 | 32'(slice));
  endtask

  // wait until the channels are empty and every expected result has left every port
  task automatic wait_idle(string phase);
    int waited;
    logic done;
    waited = 0;
    done = 1'b0;
    while (!done && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
      done = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel_beats[c].size() > 0 || ingress_valid[c]) begin
          done = 1'b0;
        end
      end
      for (int i = 0; i < result_count; i++) begin
        if (results_received[i] != results[i].ports) begin
          done = 1'b0;
        end
      end
    end
    if (!done) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles", phase, WAIT_LIMIT));
      for (int i = 0; i < result_count; i++) begin
        if (results_received[i] != results[i].ports) begin
          $display("        missing collective 0x%04x sequence %0d at ports %b of %b", results[i].collective, results[i].sequence_number, results[i].ports & ~results_received[i], results[i].ports);
        end
      end
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic begin_phase(string name);
    $display("START   %s", name);
    phase_failures = 0;
    result_count = 0;
    chunk_notes.delete();
    abort_notes.delete();
    release_notes.delete();
    error_notes.delete();
    transfer_cycles.delete();
    release_write_count = 0;
    for (int p = 0; p < PORTS; p++) begin
      egress_beats[p] = 0;
      egress_beat_cycles[p].delete();
    end
  endtask

  task automatic end_phase(string name);
    int complete;
    complete = 0;
    for (int i = 0; i < result_count; i++) begin
      complete += int'(results_received[i] == results[i].ports);
    end
    $display("        %0d chunks at the slices, %0d aborts, %0d releases, %0d errors, %0d of %0d results complete, %0d egress beats", chunk_notes.size(), abort_notes.size(), release_notes.size(), error_notes.size(), complete, result_count, egress_beats[0] + egress_beats[1] + egress_beats[2] + egress_beats[3]);
    if (phase_failures == 0) begin
      $display("PASS    %s", name);
    end else begin
      $display("FAIL    %s (%0d errors)", name, phase_failures);
    end
  endtask

  function automatic void expect_errors(string phase, error_note_t expected [$]);
    check(error_notes.size() == expected.size(), $sformatf("%s: %0d error events, expected %0d", phase, error_notes.size(), expected.size()));
    for (int i = 0; i < expected.size() && i < error_notes.size(); i++) begin
      check(error_notes[i].source == expected[i].source && error_notes[i].cause == expected[i].cause, $sformatf("%s: error %0d is source %0d cause %0d, expected source %0d cause %0d", phase, i, error_notes[i].source, error_notes[i].cause, expected[i].source, expected[i].cause));
    end
  endfunction

  function automatic error_note_t error_of(int source, logic [2:0] cause);
    error_note_t note;
    note.cycle = '0;
    note.source = 4'(source);
    note.cause = cause;
    return note;
  endfunction

  // count the ingress transfers in the middle half of a run
  function automatic real ingress_rate();
    int first;
    int last;
    int count;
    if (transfer_cycles.size() < 8) begin
      return 0.0;
    end
    first = transfer_cycles[transfer_cycles.size() / 4];
    last = transfer_cycles[3 * transfer_cycles.size() / 4];
    count = 0;
    foreach (transfer_cycles[i]) begin
      if (transfer_cycles[i] >= first && transfer_cycles[i] < last) begin
        count++;
      end
    end
    return real'(count) / real'(last - first);
  endfunction

  function automatic real egress_rate(int port);
    int first;
    int last;
    int size;
    size = egress_beat_cycles[port].size();
    if (size < 8) begin
      return 0.0;
    end
    first = egress_beat_cycles[port][size / 4];
    last = egress_beat_cycles[port][3 * size / 4];
    return real'(3 * size / 4 - size / 4) / real'(last - first);
  endfunction

  // reset the core alone
  task automatic core_reset(int length);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // phases
  task automatic run_mapping();
    int sequences [$];
    int channel;
    logic [3:0][255:0] payload;
    begin_phase("mapping");
    write_group(1, 1'b1, 16'h0001, 4'h1, 4'd5, 0, 3);
    write_group(2, 1'b1, 16'h0008, 4'h2, 4'd6, 383, 8);
    write_group(3, 1'b1, 16'h0080, 4'h4, 4'd7, 100, 0);
    write_group(4, 1'b1, 16'h8000, 4'hF, 4'd8, 257, 5);
    write_group(5, 1'b1, 16'h0004, 4'h0, 4'd0, 6, 2);
    channel = 0;
    sequences = {0, 1, 5, 7, 10, 14, 4660};
    foreach (sequences[i]) begin
      payload = random_chunk();
      send_chunk(channel, 16'h0041 + 16'(i << 8), sequences[i], 0, OP_ADD, payload);
      expect_result(16'h0041 + 16'(i << 8), sequences[i], OP_ADD, payload);
      channel = (channel + 1) % CHANNELS;
    end
    sequences = {0, 1, 2, 255, 256, 300, 65534};
    foreach (sequences[i]) begin
      payload = random_chunk();
      send_chunk(channel, 16'hFF02, sequences[i], 3, OP_MAX, payload);
      expect_result(16'hFF02, sequences[i], OP_MAX, payload);
      channel = (channel + 1) % CHANNELS;
    end
    sequences = {0, 1, 2, 3};
    foreach (sequences[i]) begin
      payload = random_chunk();
      send_chunk(2, 16'h0003, sequences[i], 7, OP_MIN, payload);
      expect_result(16'h0003, sequences[i], OP_MIN, payload);
    end
    sequences = {0, 31, 33, 100, 126};
    foreach (sequences[i]) begin
      payload = random_chunk();
      send_chunk(channel, 16'h1004, sequences[i], 15, OP_ADD, payload);
      expect_result(16'h1004, sequences[i], OP_ADD, payload);
      channel = (channel + 1) % CHANNELS;
    end
    sequences = {0, 1, 2};
    foreach (sequences[i]) begin
      send_chunk(channel, 16'h0005, sequences[i], 2, OP_ADD, random_chunk());
      channel = (channel + 1) % CHANNELS;
    end
    wait_idle("mapping");
    check(chunk_notes.size() == 26, $sformatf("mapping: %0d chunks reached the slices, expected 26", chunk_notes.size()));
    check(error_notes.size() == 0, "mapping: unexpected error events");
    end_phase("mapping");
  endtask

  task automatic run_reduce();
    int children [4];
    logic [3:0][255:0] payload;
    logic [3:0][255:0] sum;
    int op;
    begin_phase("reduce");
    write_group(8, 1'b1, 16'h8421, 4'h5, 4'd9, 10, 4);
    children = '{0, 5, 10, 15};
    for (int sequence_number = 0; sequence_number < 8; sequence_number++) begin
      op = sequence_number % 3;
      for (int c = 0; c < CHANNELS; c++) begin
        payload = random_chunk();
        send_chunk(c, 16'h0208, sequence_number, children[c], op, payload, $urandom_range(3));
        for (int b = 0; b < 4; b++) begin
          sum[b] = (c == 0) ? payload[b] : combine(2'(op), sum[b], payload[b]);
        end
      end
      expect_result(16'h0208, sequence_number, op, sum);
    end
    wait_idle("reduce");
    check(error_notes.size() == 0, "reduce: unexpected error events");
    end_phase("reduce");
  endtask

  task automatic run_drops();
    error_note_t expected [$];
    logic [3:0][255:0] payload;
    logic [3:0][255:0] sum;
    int children [4];
    int chunks_before;
    begin_phase("drops");
    write_group(21, 1'b0, 16'hFFFF, 4'hF, 4'd0, 0, 8);
    send_chunk(0, 16'h0014, 1, 0, OP_ADD, random_chunk());
    send_chunk(1, 16'h0208, 1, 1, OP_ADD, random_chunk());
    send_beats(2, make_header(16'h0208, 1, 0, 3, TYPE_INT32), random_chunk(), 4, 0, 0);
    send_beats(3, make_header(16'h0208, 1, 5, OP_ADD, 3), random_chunk(), 4, 0, 0);
    wait_idle("drops");
    send_beats(0, make_header(16'h0014, 2, 0, 3, TYPE_INT32), random_chunk(), 4, 0, 0);
    send_beats(1, make_header(16'h0208, 2, 1, 3, 3), random_chunk(), 4, 0, 0);
    send_chunk(2, 16'h0015, 2, 3, OP_ADD, random_chunk());
    wait_idle("drops");
    expected.push_back(error_of(8, CAUSE_GROUP_INVALID));
    expected.push_back(error_of(9, CAUSE_CHILD_UNEXPECTED));
    expected.push_back(error_of(10, CAUSE_BAD_OPCODE));
    expected.push_back(error_of(11, CAUSE_BAD_OPCODE));
    expected.push_back(error_of(8, CAUSE_GROUP_INVALID));
    expected.push_back(error_of(9, CAUSE_CHILD_UNEXPECTED));
    expected.push_back(error_of(10, CAUSE_GROUP_INVALID));
    expect_errors("drops", expected);
    check(chunk_notes.size() == 0, "drops: a dropped chunk reached a slice");
    children = '{0, 5, 10, 15};
    chunks_before = chunk_notes.size();
    for (int c = 0; c < CHANNELS; c++) begin
      payload = random_chunk();
      send_chunk(c, 16'h0208, 20, children[c], OP_ADD, payload);
      for (int b = 0; b < 4; b++) begin
        sum[b] = (c == 0) ? payload[b] : combine(OP_ADD, sum[b], payload[b]);
      end
    end
    expect_result(16'h0208, 20, OP_ADD, sum);
    wait_idle("drops");
    check(chunk_notes.size() == chunks_before + 4, "drops: the good chunks after the drops did not all reach their slice");
    end_phase("drops");
  endtask

  task automatic run_short();
    error_note_t expected [$];
    logic [3:0][255:0] payload;
    logic [3:0][255:0] sum;
    int children [4];
    int index;
    begin_phase("short");
    // a forwarded chunk cut short by the next chunk
    send_beats(0, make_header(16'h0001, 2, 0, OP_ADD, TYPE_INT32), random_chunk(), 2, 0, 0);
    payload = random_chunk();
    send_chunk(0, 16'h0001, 3, 0, OP_ADD, payload);
    expect_result(16'h0001, 3, OP_ADD, payload);
    wait_idle("short");
    expected.push_back(error_of(8, CAUSE_SHORT_CHUNK));
    check(abort_notes.size() == 1, $sformatf("short: %0d aborts after a forwarded short chunk", abort_notes.size()));
    index = map_index(1, 2);
    if (abort_notes.size() == 1) begin
      check(abort_notes[0].slice == 3'(index % SLICES) && abort_notes[0].slot == 6'(index / SLICES), "short: abort for the wrong slice or slot");
    end
    // a forwarded chunk cut short by a dropped chunk
    send_beats(1, make_header(16'h0001, 4, 0, OP_ADD, TYPE_INT32), random_chunk(), 3, 0, 0);
    send_chunk(1, 16'h0014, 4, 0, OP_ADD, random_chunk());
    wait_idle("short");
    expected.push_back(error_of(9, CAUSE_SHORT_CHUNK));
    expected.push_back(error_of(9, CAUSE_GROUP_INVALID));
    check(abort_notes.size() == 2, "short: no abort before a dropped chunk");
    // a dropped chunk cut short raises only its drop
    send_beats(2, make_header(16'h0014, 5, 0, OP_ADD, TYPE_INT32), random_chunk(), 2, 0, 0);
    payload = random_chunk();
    send_chunk(2, 16'h0001, 5, 0, OP_ADD, payload);
    expect_result(16'h0001, 5, OP_ADD, payload);
    wait_idle("short");
    expected.push_back(error_of(10, CAUSE_GROUP_INVALID));
    check(abort_notes.size() == 2, "short: abort for a dropped chunk");
    // a short chunk that waited between its beats
    send_beats(3, make_header(16'h0001, 6, 0, OP_ADD, TYPE_INT32), random_chunk(), 1, 0, 0);
    payload = random_chunk();
    send_chunk(3, 16'h0001, 7, 0, OP_ADD, payload, 6);
    expect_result(16'h0001, 7, OP_ADD, payload);
    wait_idle("short");
    expected.push_back(error_of(11, CAUSE_SHORT_CHUNK));
    check(abort_notes.size() == 3, "short: no abort after an idle gap");
    // a short chunk frees the slot it joined, and the children send again
    children = '{0, 5, 10, 15};
    send_chunk(0, 16'h0208, 30, 0, OP_ADD, random_chunk());
    wait_idle("short");
    send_beats(1, make_header(16'h0208, 30, 5, OP_ADD, TYPE_INT32), random_chunk(), 2, 0, 0);
    payload = random_chunk();
    send_chunk(1, 16'h0001, 9, 0, OP_ADD, payload);
    expect_result(16'h0001, 9, OP_ADD, payload);
    wait_idle("short");
    check(abort_notes.size() == 4, "short: no abort for a chunk that joined a slot");
    for (int c = 0; c < CHANNELS; c++) begin
      payload = random_chunk();
      send_chunk(c, 16'h0208, 30, children[c], OP_ADD, payload, 8);
      for (int b = 0; b < 4; b++) begin
        sum[b] = (c == 0) ? payload[b] : combine(OP_ADD, sum[b], payload[b]);
      end
    end
    expect_result(16'h0208, 30, OP_ADD, sum);
    wait_idle("short");
    expected.push_back(error_of(9, CAUSE_SHORT_CHUNK));
    expect_errors("short", expected);
    end_phase("short");
  endtask

  // 16 children, four a channel, send the same sequences in step
  task automatic queue_workload(int collective, int first, int count, logic check_sums);
    logic [3:0][255:0] payload;
    logic [3:0][255:0] sum [$];
    for (int i = 0; i < count; i++) begin
      sum.push_back('0);
    end
    for (int i = 0; i < count; i++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 4; k++) begin
          payload = random_chunk();
          send_chunk(c, collective, first + i, 4 * c + k, OP_ADD, payload);
          for (int b = 0; b < 4; b++) begin
            sum[i][b] = combine(OP_ADD, sum[i][b], payload[b]);
          end
        end
      end
      if (check_sums) begin
        expect_result(collective, first + i, OP_ADD, sum[i]);
      end
    end
  endtask

  task automatic run_workload();
    real rate;
    int runs;
    int regular;
    int run_length;
    int run_channel;
    int chunk_count;
    begin_phase("workload");
    write_group(30, 1'b1, 16'hFFFF, 4'h1, 4'd3, 0, 8);
    queue_workload(16'h001E, 0, 36, 1'b1);
    wait_idle("workload");
    rate = ingress_rate();
    $display("        in-step workload: %0.3f beats per cycle at ingress", rate);
    check(rate >= 3.9, "workload: in-step children do not reach four beats per cycle");
    // chunks at each slice come in runs of four from one channel
    runs = 0;
    regular = 0;
    for (int s = 0; s < SLICES; s++) begin
      run_length = 0;
      run_channel = -1;
      chunk_count = 0;
      foreach (chunk_notes[i]) begin
        if (chunk_notes[i].slice == 3'(s)) begin
          chunk_count++;
          if (int'(chunk_notes[i].child) / 4 == run_channel) begin
            run_length++;
          end else begin
            if (run_channel >= 0) begin
              runs++;
              regular += int'(run_length == 4);
            end
            run_channel = int'(chunk_notes[i].child) / 4;
            run_length = 1;
          end
        end
      end
      runs++;
      regular += int'(run_length == 4);
    end
    $display("        kept grants: %0d of %0d runs at the slices are four chunks of one channel", regular, runs);
    check(10 * regular >= 9 * runs, "workload: slices' grants were not kept for four chunks");
    check(error_notes.size() == 0, "workload: unexpected error events");
    end_phase("workload");
  endtask

  task automatic run_release();
    error_note_t expected [$];
    logic [3:0][255:0] first;
    logic [3:0][255:0] second;
    int index;
    int slice;
    int slot;
    begin_phase("release");
    write_group(40, 1'b1, 16'h0003, 4'h2, 4'd1, 200, 2);
    index = map_index(40, 1);
    slice = index % SLICES;
    slot = index / SLICES;
    // a chunk of another tag that finds the slot filling is dropped
    send_chunk(0, 16'h0028, 1, 0, OP_ADD, random_chunk());
    wait_idle("release");
    send_chunk(1, 16'h0028, 5, 0, OP_ADD, random_chunk());
    wait_idle("release");
    expected.push_back(error_of(slice, CAUSE_SLOT_CONFLICT));
    // after the release the same chunk allocates
    release_slot(slice, slot);
    wait_idle("release");
    check(release_notes.size() == 1 && release_write_count == 1, $sformatf("release: %0d release words and %0d release writes", release_notes.size(), release_write_count));
    if (release_notes.size() == 1) begin
      check(release_notes[0].slice == 3'(slice) && release_notes[0].slot == 6'(slot), "release: word for the wrong slice or slot");
    end
    first = random_chunk();
    second = random_chunk();
    send_chunk(1, 16'h0028, 5, 0, OP_ADD, first);
    send_chunk(2, 16'h0028, 5, 1, OP_ADD, second, 10);
    for (int b = 0; b < 4; b++) begin
      first[b] = combine(OP_ADD, first[b], second[b]);
    end
    expect_result(16'h0028, 5, OP_ADD, first);
    wait_idle("release");
    expect_errors("release", expected);
    // releases between the chunks of a workload
    release_notes.delete();
    release_write_count = 0;
    queue_workload(16'h001E, 100, 12, 1'b1);
    repeat (30) @(posedge clk);
    for (int s = 0; s < SLICES; s++) begin
      release_slot(s, 62);
    end
    wait_idle("release");
    check(release_notes.size() == SLICES && release_write_count == SLICES, $sformatf("release: %0d release words and %0d release writes during traffic", release_notes.size(), release_write_count));
    end_phase("release");
  endtask

  task automatic run_multicast();
    logic [3:0][255:0] payload;
    logic [3:0][255:0] sum [$];
    int channel;
    logic [3:0] masks [6];
    real rate;
    begin_phase("multicast");
    masks = '{4'hF, 4'h3, 4'h5, 4'h8, 4'h0, 4'h6};
    for (int g = 0; g < 6; g++) begin
      write_group(50 + g, 1'b1, 16'h0001 << g, masks[g], 4'(g + 10), 8 * g, 3);
    end
    channel = 0;
    for (int sequence_number = 0; sequence_number < 6; sequence_number++) begin
      for (int g = 0; g < 6; g++) begin
        payload = random_chunk();
        send_chunk(channel, 50 + g, sequence_number, g, OP_ADD, payload);
        if (masks[g] != 4'h0) begin
          expect_result(50 + g, sequence_number, OP_ADD, payload);
        end
        channel = (channel + 1) % CHANNELS;
      end
    end
    wait_idle("multicast");
    check(egress_beats[0] + egress_beats[1] + egress_beats[2] + egress_beats[3] == 4 * 6 * 11, $sformatf("multicast: %0d egress beats, expected %0d", egress_beats[0] + egress_beats[1] + egress_beats[2] + egress_beats[3], 4 * 6 * 11));
    // four-child groups to all four ports
    for (int p = 0; p < PORTS; p++) begin
      egress_beat_cycles[p].delete();
    end
    write_group(60, 1'b1, 16'h000F, 4'hF, 4'd2, 64, 8);
    for (int i = 0; i < 40; i++) begin
      sum.push_back('0);
      for (int c = 0; c < CHANNELS; c++) begin
        payload = random_chunk();
        send_chunk(c, 60, i, c, OP_ADD, payload);
        for (int b = 0; b < 4; b++) begin
          sum[i][b] = combine(OP_ADD, sum[i][b], payload[b]);
        end
      end
      expect_result(60, i, OP_ADD, sum[i]);
    end
    wait_idle("multicast");
    for (int p = 0; p < PORTS; p++) begin
      rate = egress_rate(p);
      $display("        four-child groups to all ports: port %0d takes %0.3f beats per cycle", p, rate);
      check(rate >= 0.95, $sformatf("multicast: port %0d does not take a beat every cycle", p));
    end
    check(error_notes.size() == 0, "multicast: unexpected error events");
    end_phase("multicast");
  endtask

  task automatic run_backpressure();
    logic [3:0][255:0] payload;
    int channel;
    begin_phase("backpressure");
    ready_percent = 35;
    channel = 0;
    for (int sequence_number = 8; sequence_number < 20; sequence_number++) begin
      for (int g = 0; g < 6; g++) begin
        payload = random_chunk();
        send_chunk(channel, 50 + g, sequence_number, g, OP_ADD, payload, $urandom_range(2));
        if (group_ports[50 + g] != 4'h0) begin
          expect_result(50 + g, sequence_number, OP_ADD, payload);
        end
        channel = (channel + 1) % CHANNELS;
      end
    end
    queue_workload(16'h001E, 200, 6, 1'b1);
    wait_idle("backpressure");
    ready_percent = 100;
    check(error_notes.size() == 0, "backpressure: unexpected error events");
    end_phase("backpressure");
  endtask

  task automatic run_latency();
    logic [3:0][255:0] first;
    logic [3:0][255:0] second;
    int latency;
    int slices [2];
    string names [2];
    begin_phase("latency");
    write_group(9, 1'b1, 16'h0003, 4'hF, 4'd4, 0, 8);
    slices = '{0, 1};
    names = '{"west", "east"};
    for (int i = 0; i < 2; i++) begin
      first = random_chunk();
      second = random_chunk();
      send_chunk(0, 16'h0009, slices[i], 0, OP_ADD, first);
      wait_idle("latency");
      send_chunk(1, 16'h0009, slices[i], 1, OP_ADD, second);
      for (int b = 0; b < 4; b++) begin
        first[b] = combine(OP_ADD, first[b], second[b]);
      end
      expect_result(16'h0009, slices[i], OP_ADD, first);
      wait_idle("latency");
      for (int p = 0; p < PORTS; p++) begin
        latency = results_first_valid[result_count - 1][p] - last_transfer_cycle[1];
        if (p == 0) begin
          $display("        latency through %s slice %0d: %0d cycles from the final ingress beat to the first egress valid", names[i], slices[i], latency);
        end
        check(latency <= 14, $sformatf("latency: %0d cycles at port %0d", latency, p));
        check(latency == results_first_valid[result_count - 1][0] - last_transfer_cycle[1], "latency: ports start in different cycles");
      end
    end
    end_phase("latency");
  endtask

  task automatic run_core_reset();
    error_note_t expected [$];
    int released;
    int waited;
    begin_phase("core_reset");
    ignore_egress = 1'b1;
    queue_workload(16'h001E, 300, 8, 1'b0);
    repeat (120) @(posedge clk);
    #100;
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    #10;
    check(ingress_ready == '0 && egress_valid == '0, "core_reset: ready or valid still high after rst_n fell");
    repeat (48) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      channel_beats[c].delete();
      ingress_valid[c] <= 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_current[p] = -1;
    end
    @(posedge clk);
    rst_n <= 1'b1;
    released = cycle;
    waited = 0;
    while (ingress_ready != '1 && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    $display("        ready rose %0d cycles after rst_n was released", waited);
    check(waited >= 2 && waited <= 8, "core_reset: ready did not rise 2 to 8 cycles after the reset");
    in_core_reset = 1'b0;
    ignore_egress = 1'b0;
    error_notes.delete();
    chunk_notes.delete();
    // the reset invalidates the group table
    send_chunk(0, 16'h001E, 0, 0, OP_ADD, random_chunk());
    wait_idle("core_reset");
    expected.push_back(error_of(8, CAUSE_GROUP_INVALID));
    expect_errors("core_reset", expected);
    write_group(30, 1'b1, 16'hFFFF, 4'h1, 4'd3, 0, 8);
    queue_workload(16'h001E, 300, 8, 1'b1);
    wait_idle("core_reset");
    check(error_notes.size() == 1, "core_reset: unexpected error events after the table was written again");
    end_phase("core_reset");
  endtask

  // run the phases
  initial begin
    cycle = 0;
    failures = 0;
    checks = 0;
    ready_percent = 100;
    in_core_reset = 1'b0;
    ignore_egress = 1'b0;
    started = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ingress_valid = '0;
    ingress_header = '0;
    ingress_payload = '0;
    egress_ready = '1;
    group_valid = '0;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_transfers[c] = 0;
      last_transfer_cycle[c] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_current[p] = -1;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_expected[g] = '0;
      group_ports[g] = '0;
      group_child[g] = '0;
      group_base[g] = 0;
      group_window[g] = 0;
    end
    repeat (60) @(posedge clk);
    started = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge clk);
    run_mapping();
    run_reduce();
    run_drops();
    run_short();
    run_workload();
    run_release();
    run_multicast();
    run_backpressure();
    run_latency();
    run_core_reset();
    $display("%0d cycles, %0d checks, %0d failed", cycle, checks, failures);
    if (failures == 0) begin
      $display("top bench: all phases passed");
    end else begin
      $display("top bench: FAILED");
    end
    $finish;
  end

endmodule

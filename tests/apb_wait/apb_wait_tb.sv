// APB wait bound testbench

`timescale 1ps/1ps

module apb_wait_tb;

  localparam int CLOCK_HALF = 417;
  localparam int APB_HALF = 5000;
  localparam int RESET_LENGTH = 100000;
  localparam int CHANNELS = 4;
  localparam int PORTS = 4;
  localparam int SCAN_CHAINS = 29;

  // Bounds in pclk cycles, from the setup phase to the end of the access phase
  localparam int ACCESS_BOUND = 6;
  localparam int ACCESS_TIMEOUT = 100;
  localparam int LATE_LIMIT = 400;

  // Bounds in clk cycles
  localparam int SEND_LIMIT = 4000;
  localparam int STALL_LIMIT = 4000;
  localparam int STALL_HELD = 64;
  localparam int RESULT_LIMIT = 4000;
  localparam int QUIET = 150;
  localparam int IDLE_BEFORE_RELEASE = 100;
  localparam longint RUN_LIMIT = 64'd500_000_000;

  // Register addresses
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERR_STATUS = 12'h010;
  localparam logic [11:0] ERR_FIRST = 12'h014;
  localparam logic [11:0] SLOT_RELEASE = 12'h020;
  localparam logic [11:0] GROUP_CTRL = 12'h400;
  localparam logic [11:0] GROUP_MAP = 12'h404;

  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] TYPE_INT32 = 2'd0;

  typedef struct packed {
    logic [63:0] header;
    logic [255:0] payload;
  } beat_t;

  typedef struct packed {
    logic [63:0] header;
    logic [3:0][255:0] beats;
    int order;
    int cycle;
  } result_t;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [CHANNELS-1:0] ingress_valid = '0;
  logic [CHANNELS-1:0] ingress_ready;
  logic [CHANNELS-1:0][63:0] ingress_header = '0;
  logic [CHANNELS-1:0][255:0] ingress_payload = '0;
  logic [PORTS-1:0] egress_valid;
  logic [PORTS-1:0] egress_ready = '1;
  logic [PORTS-1:0][63:0] egress_header;
  logic [PORTS-1:0][255:0] egress_payload;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Bench state
  string phase_name;
  int cycle;
  int errors;
  int phase_errors;
  int phase_failed [2];
  int phase_longest [2];
  int phase_accesses [2];
  int phase_index;
  int longest_access;
  int access_count;
  bit monitor_on;
  bit end_stall_now;
  bit stall_ended_early;
  bit apb_broken;
  bit report_each;
  int quiet_accesses;
  int quiet_longest;
  time apb_free_time = -1;
  beat_t channel_queue [CHANNELS][$];
  int channel_transfers [CHANNELS];
  result_t received [$];
  result_t expected [$];
  int checked_received;
  int checked_expected;
  logic [3:0][255:0] partial_beats;
  logic [63:0] partial_header;
  int partial_count;
  logic [PORTS-1:0] held;
  logic [PORTS-1:0][63:0] held_header;
  logic [PORTS-1:0][255:0] held_payload;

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
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Generate the clocks
  always #CLOCK_HALF clk = ~clk;
  always #APB_HALF pclk = ~pclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report a failed check
  function automatic void fail(input string message);
    errors++;
    phase_errors++;
    $display("FAIL %s: %s (clk cycle %0d)", phase_name, message, cycle);
  endfunction

  // Build headers and payloads
  function automatic logic [63:0] make_header(input int collective, input int sequence_number, input int child);
    return {24'd0, TYPE_INT32, OP_ADD, 4'(child), 16'(sequence_number), 16'(collective)};
  endfunction

  function automatic logic [3:0][255:0] random_chunk();
    logic [3:0][255:0] chunk;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 8; e++) begin
        chunk[b][32 * e +: 32] = $urandom();
      end
    end
    return chunk;
  endfunction

  function automatic logic [3:0][255:0] add_chunks(input logic [3:0][255:0] first, input logic [3:0][255:0] second);
    logic [3:0][255:0] sum;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 8; e++) begin
        sum[b][32 * e +: 32] = first[b][32 * e +: 32] + second[b][32 * e +: 32];
      end
    end
    return sum;
  endfunction

  function automatic string describe(input logic [63:0] header);
    return $sformatf("collective %0d sequence %0d", header[15:0], header[31:16]);
  endfunction

  // Drive the ingress channels from their queues
  for (genvar c = 0; c < CHANNELS; c++) begin : g_ingress
    always @(posedge clk) begin
      if (ingress_valid[c] && ingress_ready[c]) begin
        void'(channel_queue[c].pop_front());
        channel_transfers[c]++;
      end
      if (channel_queue[c].size() > 0) begin
        ingress_valid[c] <= 1'b1;
        ingress_header[c] <= channel_queue[c][0].header;
        ingress_payload[c] <= channel_queue[c][0].payload;
      end else begin
        ingress_valid[c] <= 1'b0;
      end
    end
  end

  // Watch the egress ports and collect the results of port 0
  always @(posedge clk) begin
    if (!monitor_on || !rst_n) begin
      held = '0;
      partial_count = 0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (held[p] && !(egress_valid[p] && egress_header[p] == held_header[p]
                         && egress_payload[p] == held_payload[p])) begin
          fail($sformatf("port %0d changed or withdrew a beat that was not taken", p));
        end
        held[p] = egress_valid[p] && !egress_ready[p];
        held_header[p] = egress_header[p];
        held_payload[p] = egress_payload[p];
        if (p != 0 && egress_valid[p] && egress_ready[p]) begin
          fail($sformatf("beat of %s on port %0d, which no group names", describe(egress_header[p]), p));
        end
      end

      // Assemble whole results, four beats with one header
      if (egress_valid[0] && egress_ready[0]) begin
        if (partial_count > 0 && egress_header[0] != partial_header) begin
          fail($sformatf("port 0: result of %s split after beat %0d by a beat of %s", describe(partial_header),
                         partial_count - 1, describe(egress_header[0])));
          partial_count = 0;
        end
        partial_header = egress_header[0];
        partial_beats[partial_count] = egress_payload[0];
        partial_count++;
        if (partial_count == 4) begin
          result_t result;
          result.header = partial_header;
          result.beats = partial_beats;
          result.order = -1;
          result.cycle = cycle;
          received.push_back(result);
          partial_count = 0;
        end
      end
    end
  end

  // Queue beats of a chunk on a channel
  task automatic send_beats(input int channel, input logic [63:0] header, input logic [3:0][255:0] beats,
                            input int first, input int last);
    beat_t beat;
    for (int b = first; b <= last; b++) begin
      beat.header = header;
      beat.payload = beats[b];
      channel_queue[channel].push_back(beat);
    end
  endtask

  // Wait until a channel has transferred every queued beat
  task automatic wait_sent(input int channel, input string what);
    int waited;
    waited = 0;
    while ((channel_queue[channel].size() > 0 || ingress_valid[channel]) && waited < SEND_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (channel_queue[channel].size() > 0 || ingress_valid[channel]) begin
      fail($sformatf("channel %0d did not take %s within %0d cycles", channel, what, SEND_LIMIT));
      channel_queue[channel].delete();
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Expect a result at port 0. Results of one order key must leave in the order expected, and key -1 is free.
  task automatic expect_result(input int collective, input int sequence_number, input int egress_child,
                               input logic [3:0][255:0] beats, input int order);
    result_t result;
    result.header = make_header(collective, sequence_number, egress_child);
    result.beats = beats;
    result.order = order;
    result.cycle = 0;
    expected.push_back(result);
  endtask

  // Compare the new results at port 0 with the new expected ones
  task automatic check_results(input string step);
    int waited;
    int first_received;
    int first_expected;
    bit matched [$];
    int order [$];
    waited = 0;
    while (received.size() - checked_received < expected.size() - checked_expected && waited < RESULT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    wait_clk(QUIET);
    first_received = checked_received;
    first_expected = checked_expected;
    for (int e = first_expected; e < expected.size(); e++) begin
      matched.push_back(1'b0);
    end
    for (int r = first_received; r < received.size(); r++) begin
      int found;
      found = -1;
      for (int e = first_expected; e < expected.size(); e++) begin
        if (!matched[e - first_expected] && expected[e].header[31:0] == received[r].header[31:0]) begin
          found = e;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: unexpected result of %s at port 0", step, describe(received[r].header)));
        continue;
      end
      matched[found - first_expected] = 1'b1;
      if (received[r].header != expected[found].header) begin
        fail($sformatf("%s: result of %s has header 0x%016h, not 0x%016h", step, describe(received[r].header),
                       received[r].header, expected[found].header));
      end
      for (int b = 0; b < 4; b++) begin
        if (received[r].beats[b] != expected[found].beats[b]) begin
          fail($sformatf("%s: beat %0d of the result of %s is 0x%064h, not 0x%064h", step, b,
                         describe(received[r].header), received[r].beats[b], expected[found].beats[b]));
        end
      end

      // Check the order of results of one slice
      if (expected[found].order >= 0) begin
        for (int k = 0; k < order.size(); k++) begin
          if (expected[order[k]].order == expected[found].order && order[k] > found) begin
            fail($sformatf("%s: result of %s left port 0 after %s of the same slice, which completed later", step,
                           describe(expected[found].header), describe(expected[order[k]].header)));
            break;
          end
        end
        order.push_back(found);
      end
    end
    for (int e = first_expected; e < expected.size(); e++) begin
      if (!matched[e - first_expected]) begin
        fail($sformatf("%s: no result of %s at port 0", step, describe(expected[e].header)));
      end
    end
    $display("%s: %s: %0d results at port 0, %0d expected", phase_name, step, received.size() - first_received,
             expected.size() - first_expected);
    checked_received = received.size();
    checked_expected = expected.size();
  endtask

  // Abandon a hung access by the APB reset
  task automatic apb_reset_pulse();
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (5) @(posedge pclk);
  endtask

  // Run one APB access, measuring its pclk cycles from setup to the end of the access phase. Accesses
  // follow one another back to back: an access that starts in the cycle where the last one ended
  // keeps psel high.
  task automatic apb_access(input string name, input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    bit done;
    read_data = '0;
    if (apb_broken) begin
      $display("%s: %s skipped, since an earlier access was abandoned", phase_name, name);
      return;
    end
    if ($time != apb_free_time) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
    @(posedge pclk);
    cycles = 1;
    @(negedge pclk);
    apb_penable = 1'b1;
    done = 1'b0;
    while (!done) begin
      @(posedge pclk);
      cycles++;
      if (apb_pready) begin
        done = 1'b1;
      end else if (cycles == ACCESS_TIMEOUT) begin
        fail($sformatf("%s: no apb_pready within %0d pclk cycles; ending the stall", name, ACCESS_TIMEOUT));
        stall_ended_early = !end_stall_now;
        end_stall_now = 1'b1;
      end else if (cycles == ACCESS_TIMEOUT + LATE_LIMIT) begin
        fail($sformatf("%s: still no apb_pready %0d pclk cycles after the stall ended; abandoned by presetn", name,
                       LATE_LIMIT));
        apb_broken = 1'b1;
        apb_reset_pulse();
        apb_free_time = -1;
        return;
      end
    end
    read_data = apb_prdata;
    access_count++;
    if (cycles > longest_access) begin
      longest_access = cycles;
    end
    if (apb_pslverr) begin
      fail($sformatf("%s ended with apb_pslverr", name));
    end
    if (cycles >= ACCESS_TIMEOUT) begin
      $display("%s: %s: %0d pclk cycles (ended after the stall)", phase_name, name, cycles);
    end else if (cycles > ACCESS_BOUND) begin
      fail($sformatf("%s: %0d pclk cycles, over the bound of %0d", name, cycles, ACCESS_BOUND));
    end else if (report_each) begin
      $display("%s: %s: %0d pclk cycles", phase_name, name, cycles);
    end else begin
      quiet_accesses++;
      quiet_longest = cycles > quiet_longest ? cycles : quiet_longest;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_time = $time;
  endtask

  task automatic apb_write(input string name, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(name, 1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input string name, input logic [11:0] address, output logic [31:0] data);
    apb_access(name, 1'b0, address, 32'd0, data);
  endtask

  // Write the registers
  task automatic write_group(input int group, input int base, input int expected_mask, input int egress_child);
    apb_write($sformatf("GROUP_MAP %0d base %0d", group, base), GROUP_MAP + 12'(8 * group), 32'(base));
    apb_write($sformatf("GROUP_CTRL %0d mask 0x%04h", group, expected_mask), GROUP_CTRL + 12'(8 * group),
              {1'b1, 3'd0, 4'b0001, 4'd0, 4'(egress_child), 16'(expected_mask)});
  endtask

  task automatic release_slot(input int slice, input int slot);
    apb_write($sformatf("SLOT_RELEASE slice %0d slot %0d", slice, slot), SLOT_RELEASE,
              {18'd0, 6'(slot), 5'd0, 3'(slice)});
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    apb_read(name, address, data);
    if (!apb_broken && data != value) begin
      fail($sformatf("%s read 0x%08h, not 0x%08h", name, data, value));
    end
  endtask

  // Reset both domains and wait until the core takes table writes
  task automatic reset_engine();
    logic [31:0] status;
    int reads;
    monitor_on = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_queue[c].delete();
    end
    egress_ready = '1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (5) @(posedge pclk);
    apb_broken = 1'b0;
    apb_free_time = -1;
    received.delete();
    expected.delete();
    checked_received = 0;
    checked_expected = 0;
    monitor_on = 1'b1;
    reads = 0;
    status = 32'd1;
    while (status[0] && reads < 20) begin
      apb_read("STATUS", STATUS, status);
      reads++;
    end
    if (status[0]) begin
      fail("STATUS.CORE_RESET still 1 after 20 reads");
    end
  endtask

  task automatic report_quiet(input string what);
    $display("%s: %s: %0d accesses, longest %0d pclk cycles", phase_name, what, quiet_accesses, quiet_longest);
    quiet_accesses = 0;
    quiet_longest = 0;
  endtask

  task automatic begin_phase(input int index, input string name);
    phase_index = index;
    phase_name = name;
    phase_errors = 0;
    longest_access = 0;
    access_count = 0;
    end_stall_now = 1'b0;
    stall_ended_early = 1'b0;
    report_each = 1'b0;
    quiet_accesses = 0;
    quiet_longest = 0;
    $display("%s: start", phase_name);
    reset_engine();
  endtask

  task automatic end_phase();
    phase_failed[phase_index] = phase_errors;
    phase_longest[phase_index] = longest_access;
    phase_accesses[phase_index] = access_count;
    $display("%s: %s, %0d checks failed, longest of %0d APB accesses %0d pclk cycles (bound %0d)", phase_name,
             phase_errors == 0 ? "PASS" : "FAIL", phase_errors, access_count, longest_access, ACCESS_BOUND);
  endtask

  // Input 1: chunks idle between their beats on channels 0 and 1
  task automatic input_idle();
    logic [3:0][255:0] first [16];
    logic [3:0][255:0] later [16];
    logic [3:0][255:0] again [16];
    logic [3:0][255:0] single [16];

    begin_phase(0, "input 1");

    // Write the groups. Group g uses slot index BASE, since WINDOW_LOG2 is 0.
    write_group(6, 14, 16'h0003, 5);
    write_group(7, 20, 16'h0003, 7);
    write_group(8, 26, 16'h0003, 8);
    write_group(10, 15, 16'h0003, 10);
    report_quiet("reset and groups written");
    $display("%s: groups 6, 7, 8 in slice 2 slots 2, 3, 4 and group 10 in slice 3 slot 2", phase_name);

    // Fill slots 3 and 4 of slice 2 with child 0
    for (int g = 0; g < 16; g++) begin
      first[g] = random_chunk();
      later[g] = random_chunk();
      again[g] = random_chunk();
      single[g] = random_chunk();
    end
    send_beats(2, make_header(7, 1, 0), first[7], 0, 3);
    send_beats(2, make_header(8, 1, 0), first[8], 0, 3);
    wait_sent(2, "child 0 of groups 7 and 8");
    wait_clk(50);

    // Idle chunks after beat 1 on channel 0 and after beat 0 on channel 1
    send_beats(0, make_header(6, 1, 0), first[6], 0, 1);
    send_beats(1, make_header(10, 1, 0), first[10], 0, 0);
    wait_sent(0, "beats 0 and 1 of collective 6");
    wait_sent(1, "beat 0 of collective 10");
    $display("%s: collective 6 idles after beat 1 on channel 0, collective 10 after beat 0 on channel 1", phase_name);
    wait_clk(IDLE_BEFORE_RELEASE);

    // Access the registers back to back while slices 2 and 3 are held. Child 1 of a released slot is
    // queued as soon as its release has completed, so it waits at the held slice behind the release.
    report_each = 1'b1;
    fork
      begin
        release_slot(2, 2);
        release_slot(2, 3);
        send_beats(2, make_header(7, 1, 1), later[7], 0, 3);
        write_group(9, 32, 16'h0001, 9);
        release_slot(3, 2);
        expect_register("ERR_STATUS while slices 2 and 3 are held", ERR_STATUS, 32'd0);
        release_slot(2, 4);
        send_beats(3, make_header(8, 1, 1), later[8], 0, 3);
        write_group(11, 21, 16'h0001, 11);
        if (stall_ended_early) begin
          $display("%s: the stall was ended early, so the later accesses did not meet it", phase_name);
        end
        end_stall_now = 1'b1;
      end
      begin
        wait (end_stall_now);
        $display("%s: sending beats 2 and 3 of collective 6 and beats 1 to 3 of collective 10", phase_name);
        send_beats(0, make_header(6, 1, 0), first[6], 2, 3);
        send_beats(1, make_header(10, 1, 0), first[10], 1, 3);
      end
    join
    report_each = 1'b0;
    if (apb_broken) begin
      fail("results not checked, since an access was abandoned");
      end_phase();
      return;
    end

    // Send child 1 behind the idled chunks, which finds every released slot free and allocates it again
    send_beats(0, make_header(6, 1, 1), later[6], 0, 3);
    send_beats(1, make_header(10, 1, 1), later[10], 0, 3);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_sent(c, "the idled chunks and child 1");
    end
    check_results("idled chunks and child 1");

    // Send child 0 again, which completes each group with child 1
    send_beats(0, make_header(6, 1, 0), again[6], 0, 3);
    send_beats(1, make_header(10, 1, 0), again[10], 0, 3);
    send_beats(2, make_header(7, 1, 0), again[7], 0, 3);
    send_beats(3, make_header(8, 1, 0), again[8], 0, 3);
    expect_result(6, 1, 5, add_chunks(later[6], again[6]), -1);
    expect_result(10, 1, 10, add_chunks(later[10], again[10]), -1);
    expect_result(7, 1, 7, add_chunks(later[7], again[7]), -1);
    expect_result(8, 1, 8, add_chunks(later[8], again[8]), -1);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_sent(c, "child 0 again");
    end
    check_results("child 0 again");

    // Use the groups written during the stall
    send_beats(0, make_header(9, 1, 0), single[9], 0, 3);
    send_beats(1, make_header(11, 1, 0), single[11], 0, 3);
    expect_result(9, 1, 9, single[9], -1);
    expect_result(11, 1, 11, single[11], -1);
    wait_sent(0, "collective 9");
    wait_sent(1, "collective 11");
    check_results("groups written during the stall");

    expect_register("ERR_STATUS", ERR_STATUS, 32'd0);
    expect_register("ERR_FIRST", ERR_FIRST, 32'd0);
    end_phase();
  endtask

  // Input 2: port 0 is not ready and slices 4 and 1 stop taking words
  task automatic input_egress();
    logic [3:0][255:0] chunks [64];
    logic [3:0][255:0] later [64];
    logic [3:0][255:0] again [64];
    int held_cycles;
    int waited;

    begin_phase(1, "input 2");
    egress_ready[0] = 1'b0;
    for (int g = 0; g < 64; g++) begin
      chunks[g] = random_chunk();
      later[g] = random_chunk();
      again[g] = random_chunk();
    end

    // Write sixteen groups in each of slices 4 and 1, and the groups of slots 62 and 63
    for (int j = 0; j < 16; j++) begin
      write_group(16 + j, 4 + 6 * j, 16'h0001, j);
      write_group(40 + j, 1 + 6 * j, 16'h0001, j);
    end
    write_group(32, 382, 16'h0003, 2);
    write_group(33, 376, 16'h0003, 3);
    write_group(56, 379, 16'h0003, 6);
    report_quiet("reset and groups written");
    $display("%s: groups 16 to 31 in slice 4 slots 0 to 15, groups 40 to 55 in slice 1 slots 0 to 15", phase_name);

    // Fill slots 63 and 62 of slice 4 and slot 63 of slice 1 with child 0
    send_beats(2, make_header(32, 1, 0), chunks[32], 0, 3);
    send_beats(2, make_header(33, 1, 0), chunks[33], 0, 3);
    send_beats(3, make_header(56, 1, 0), chunks[56], 0, 3);
    wait_sent(2, "child 0 of groups 32 and 33");
    wait_sent(3, "child 0 of group 56");
    wait_clk(50);

    // Send one chunk of each group while port 0 is not ready
    for (int j = 0; j < 16; j++) begin
      send_beats(0, make_header(16 + j, 1, 0), chunks[16 + j], 0, 3);
      expect_result(16 + j, 1, j, chunks[16 + j], 4);
      send_beats(1, make_header(40 + j, 1, 0), chunks[40 + j], 0, 3);
      expect_result(40 + j, 1, j, chunks[40 + j], 1);
    end

    // Wait until channels 0 and 1 have held a beat unready long enough to show that the slices stopped
    held_cycles = 0;
    waited = 0;
    while (held_cycles < STALL_HELD && waited < STALL_LIMIT) begin
      @(posedge clk);
      waited++;
      if (ingress_valid[0] && !ingress_ready[0] && ingress_valid[1] && !ingress_ready[1]) begin
        held_cycles++;
      end else begin
        held_cycles = 0;
      end
    end
    if (held_cycles < STALL_HELD) begin
      fail($sformatf("channels 0 and 1 did not stop for %0d cycles, so the slices never stalled", STALL_HELD));
    end else begin
      $display("%s: slices 4 and 1 stopped: channels 0 and 1 unready for %0d cycles after %0d and %0d beats",
               phase_name, STALL_HELD, channel_transfers[0], channel_transfers[1]);
    end

    // Access the registers back to back while slices 4 and 1 are stalled, queueing child 1 of each
    // released slot as soon as its release has completed
    report_each = 1'b1;
    fork
      begin
        release_slot(4, 63);
        send_beats(2, make_header(32, 1, 1), later[32], 0, 3);
        release_slot(4, 62);
        send_beats(2, make_header(33, 1, 1), later[33], 0, 3);
        release_slot(1, 63);
        send_beats(3, make_header(56, 1, 1), later[56], 0, 3);
        expect_register("ERR_STATUS while slices 4 and 1 are stalled", ERR_STATUS, 32'd0);
        write_group(34, 370, 16'h0001, 4);
        write_group(57, 373, 16'h0001, 7);
        if (stall_ended_early) begin
          $display("%s: the stall was ended early, so the later accesses did not meet it", phase_name);
        end else if (ingress_ready[0] || ingress_ready[1]) begin
          fail("channel 0 or 1 became ready during the accesses, so the slices were not stalled throughout");
        end
        end_stall_now = 1'b1;
      end
      begin
        wait (end_stall_now);
        $display("%s: raising egress0_ready", phase_name);
        @(negedge clk);
        egress_ready[0] = 1'b1;
      end
    join
    report_each = 1'b0;
    if (apb_broken) begin
      fail("results not checked, since an access was abandoned");
      end_phase();
      return;
    end

    // Drain port 0. Child 1 of each released slot starts a new reduction there, so it gives no result.
    for (int c = 0; c < CHANNELS; c++) begin
      wait_sent(c, "the chunks queued during the stall");
    end
    check_results("port 0 drained");

    // Send child 0 again, which completes each group with child 1
    send_beats(2, make_header(32, 1, 0), again[32], 0, 3);
    send_beats(2, make_header(33, 1, 0), again[33], 0, 3);
    send_beats(3, make_header(56, 1, 0), again[56], 0, 3);
    expect_result(32, 1, 2, add_chunks(later[32], again[32]), 4);
    expect_result(33, 1, 3, add_chunks(later[33], again[33]), 4);
    expect_result(56, 1, 6, add_chunks(later[56], again[56]), 1);
    wait_sent(2, "child 0 again of groups 32 and 33");
    wait_sent(3, "child 0 again of group 56");
    check_results("child 0 again");

    // Use the groups written during the stall
    send_beats(0, make_header(34, 1, 0), chunks[34], 0, 3);
    send_beats(1, make_header(57, 1, 0), chunks[57], 0, 3);
    expect_result(34, 1, 4, chunks[34], -1);
    expect_result(57, 1, 7, chunks[57], -1);
    wait_sent(0, "collective 34");
    wait_sent(1, "collective 57");
    check_results("groups written during the stall");

    expect_register("ERR_STATUS", ERR_STATUS, 32'd0);
    expect_register("ERR_FIRST", ERR_FIRST, 32'd0);
    end_phase();
  endtask

  // Hold scan_en over the first reset cycles. The clock gates' enables are unknown until the reset
  // reaches their flops, and the RAM wrappers check every gated edge against its enable or scan_en.
  initial begin
    repeat (20) @(posedge clk);
    @(negedge clk);
    scan_en = 1'b0;
  end

  // Bound the whole run
  initial begin
    #(RUN_LIMIT);
    $display("FAIL %s: run limit of %0d ns reached", phase_name, RUN_LIMIT / 1000);
    $display("TEST FAIL");
    $fatal(1, "run limit reached");
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    phase_name = "bench";

    input_idle();
    input_egress();

    for (int p = 0; p < 2; p++) begin
      $display("input %0d: %s, longest access %0d pclk cycles of %0d", p + 1, phase_failed[p] == 0 ? "PASS" : "FAIL",
               phase_longest[p], phase_accesses[p]);
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $error("%0d checks failed", errors);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule

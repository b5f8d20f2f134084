// Engine testbench

`timescale 1ns/1ps

module reduce_engine_tb;

  // script commands
  localparam int CMD_END = 0;
  localparam int CMD_NOTE = 1;
  localparam int CMD_BEAT = 2;
  localparam int CMD_EXPECT = 3;
  localparam int CMD_SYNC = 4;
  localparam int CMD_WRITE = 5;
  localparam int CMD_READ = 6;
  localparam int CMD_WAIT = 7;
  localparam int CMD_IRQ = 8;
  localparam int CMD_POLICY = 9;
  localparam int CMD_RESET = 10;
  localparam int CMD_RELEASE = 11;
  localparam int CMD_ARM = 12;
  localparam int CMD_SETTLE = 13;
  localparam int CMD_SPACE = 14;
  localparam int CMD_MEASURE = 15;
  localparam int CMD_LATENCY = 16;
  localparam int CMD_SCAN = 17;
  localparam int CMD_POLL = 18;
  localparam int CMD_FLAG = 19;
  localparam int CMD_GAP = 20;

  // limits of the bench
  localparam int SCRIPT_WORDS = 1 << 17;
  localparam int SYNC_LIMIT = 20000;
  localparam int APB_LIMIT = 400;
  localparam int ERROR_LIMIT_DEFAULT = 20;
  localparam real WATCHDOG_NS = 400000.0;
  localparam real RESET_MIN_NS = 40.0;
  localparam int RESET_TAKE_CYCLES = 3;
  localparam int LATENCY_LIMIT = 14;
  localparam int SLICES = 6;

  // Take a dropped chunk as under way in its slice for as long as a chunk may take from ingress to egress.
  localparam int DROP_FLIGHT_CYCLES = LATENCY_LIMIT;
  localparam real THROUGHPUT_MARGIN = 0.975;

  // A GROUP_CTRL or SLOT_RELEASE write lasts at most six pclk cycles, setup phase included,
  // whatever the traffic.
  localparam int COMMAND_WRITE_CYCLES = 6;

  // register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h41524501;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real clk_period_ns = 0.833;
  real clk_high_ns = 0.416;
  real clk_low_ns = 0.417;
  real pclk_offset_ns = 0.0;

  // ports
  logic in_valid [4];
  logic in_ready [4];
  logic [63:0] in_header [4];
  logic [255:0] in_payload [4];
  logic out_valid [4];
  logic out_ready [4];
  logic [63:0] out_header [4];
  logic [255:0] out_payload [4];
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic [28:0] scan_in = 29'd0;
  logic [28:0] scan_out;

  reduce_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ingress0_valid(in_valid[0]),
    .ingress0_ready(in_ready[0]),
    .ingress0_header(in_header[0]),
    .ingress0_payload(in_payload[0]),
    .ingress1_valid(in_valid[1]),
    .ingress1_ready(in_ready[1]),
    .ingress1_header(in_header[1]),
    .ingress1_payload(in_payload[1]),
    .ingress2_valid(in_valid[2]),
    .ingress2_ready(in_ready[2]),
    .ingress2_header(in_header[2]),
    .ingress2_payload(in_payload[2]),
    .ingress3_valid(in_valid[3]),
    .ingress3_ready(in_ready[3]),
    .ingress3_header(in_header[3]),
    .ingress3_payload(in_payload[3]),
    .egress0_valid(out_valid[0]),
    .egress0_ready(out_ready[0]),
    .egress0_header(out_header[0]),
    .egress0_payload(out_payload[0]),
    .egress1_valid(out_valid[1]),
    .egress1_ready(out_ready[1]),
    .egress1_header(out_header[1]),
    .egress1_payload(out_payload[1]),
    .egress2_valid(out_valid[2]),
    .egress2_ready(out_ready[2]),
    .egress2_header(out_header[2]),
    .egress2_payload(out_payload[2]),
    .egress3_valid(out_valid[3]),
    .egress3_ready(out_ready[3]),
    .egress3_header(out_header[3]),
    .egress3_payload(out_payload[3]),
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

  // bench state
  typedef struct {
    logic [63:0] header;
    logic [255:0] payload;
    int gap;
    bit mark;
    int drop_slice;
  } beat_t;

  typedef struct {
    int port;
    logic [63:0] header;
    logic [3:0][255:0] payload;
    int cond;
    bit maybe;
  } result_t;

  logic [351:0] script [SCRIPT_WORDS];
  string test_name = "";
  int unsigned seed = 1;
  int unsigned prng_state = 32'h1234_5678;
  int errors = 0;
  int error_limit = ERROR_LIMIT_DEFAULT;
  int lanes = 8;

  longint clk_edges = 0;
  longint pclk_edges = 0;
  bit monitors_on = 1'b0;
  bit core_in_reset = 1'b0;
  bit apb_in_reset = 1'b0;
  real core_assert_ns = 0.0;
  real apb_assert_ns = 0.0;
  bit design_checks_held = 1'b0;
  bit design_checks_resuming = 1'b0;

  longint core_release_edge = 0;
  real apb_release_ns = 0.0;
  int apb_reset_edges = 0;
  real clk_rise_ns = 0.0;
  real pclk_rise_ns = 0.0;
  bit ready_watch = 1'b0;
  bit ready_seen [4];

  beat_t in_queue [4][$];
  bit in_offering [4];
  bit in_taken [4];
  bit in_gap_loaded [4];
  int in_idle_left [4];
  bit in_chunk_open [4];
  longint in_beats = 0;
  longint in_stalls = 0;
  int idle_percent [4];
  int gap_percent = 0;
  int idle_max = 1;
  int gap_max = 1;
  int ready_percent [4];

  result_t expected_list [$];
  logic [63:0] got_header [4];
  logic [255:0] got_beats [4][4];
  int got_count [4];
  bit last_valid [4];
  bit last_taken [4];
  logic [63:0] last_header [4];
  logic [255:0] last_payload [4];
  int flag_state = 0;
  longint results_checked = 0;
  longint out_beats = 0;
  longint apb_accesses = 0;
  int apb_last_cycles = 0;

  longint in_channel_beats [4];
  bit gap_watch = 1'b0;
  int gap_channel = 0;
  longint gap_resume_beat = 0;
  bit gap_resumed = 1'b0;

  bit measure_active = 1'b0;
  int measure_kind = 0;
  longint measure_total = 0;
  longint measure_beats = 0;
  longint measure_out [4];
  bit window_open = 1'b0;
  bit window_closed = 1'b0;
  longint window_start_edge = 0;
  longint window_end_edge = 0;
  longint window_start_beats = 0;
  longint window_end_beats = 0;
  longint window_start_out [4];
  longint window_end_out [4];

  bit held_check = 1'b0;
  int held_slice = 0;
  logic [31:0] held_tag = 32'd0;
  longint held_cycles [SLICES];
  bit held_measured [SLICES];

  longint drop_edge [SLICES];
  int core_resets = 0;
  int drop_resets = 0;
  int drop_hits [SLICES];

  bit latency_armed = 1'b0;
  bit latency_started = 1'b0;
  int latency_ports = 0;
  int latency_seen = 0;
  longint latency_start_edge = 0;
  int latency_max = -1;
  int latency_count = 0;

  bit armed_active = 1'b0;
  bit armed_core = 1'b0;
  bit armed_apb = 1'b0;
  int armed_pclk_delay = 0;
  int armed_clk_delay = 0;
  int armed_length_ns = 40;
  event apb_started;

  bit probe_active = 1'b0;
  bit probe_done = 1'b0;
  real probe_done_ns = 0.0;
  logic [31:0] probe_data = 32'd0;
  bit probe_error = 1'b0;

  initial begin
    for (int c = 0; c < 4; c++) begin
      in_valid[c] = 1'b0;
      in_header[c] = 64'd0;
      in_payload[c] = 256'd0;
      in_offering[c] = 1'b0;
      in_taken[c] = 1'b0;
      in_gap_loaded[c] = 1'b0;
      in_idle_left[c] = 0;
      in_chunk_open[c] = 1'b0;
      in_channel_beats[c] = 0;
      idle_percent[c] = 0;
      ready_percent[c] = 100;
      ready_seen[c] = 1'b0;
      out_ready[c] = 1'b1;
      got_header[c] = 64'd0;
      got_count[c] = 0;
      last_valid[c] = 1'b0;
      last_taken[c] = 1'b0;
      last_header[c] = 64'd0;
      last_payload[c] = 256'd0;
      measure_out[c] = 0;
      window_start_out[c] = 0;
      window_end_out[c] = 0;
      for (int k = 0; k < 4; k++) got_beats[c][k] = 256'd0;
    end
    for (int s = 0; s < SLICES; s++) begin
      held_cycles[s] = 0;
      held_measured[s] = 1'b0;
      drop_edge[s] = -1;
      drop_hits[s] = 0;
    end
  end

  // draw random numbers
  function automatic int unsigned random_word();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_payload();
    logic [255:0] value;
    for (int e = 0; e < 8; e++) value[32*e +: 32] = random_word();
    return value;
  endfunction

  // report failures
  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string text_of(input logic [255:0] packed_text);
    string text;
    text = "";
    for (int k = 31; k >= 0; k--) begin
      if (packed_text[8*k +: 8] != 8'd0) text = {text, string'(packed_text[8*k +: 8])};
    end
    return text;
  endfunction

  function automatic string describe(input logic [63:0] header);
    return $sformatf("collective 0x%04h sequence 0x%04h child %0d op %0d type %0d reserved 0x%06h",
                     header[15:0], header[31:16], header[35:32], header[37:36], header[39:38], header[63:40]);
  endfunction

  // generate the clocks
  initial begin
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(0.001);
    #(pclk_offset_ns);
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  function automatic void set_clk_period(input real period_ns);
    int period_ps;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
  endfunction

  // stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish in time");
    $display("BENCH FAIL");
    $finish;
  end

  // drive the ingress channels
  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (in_offering[c] && in_taken[c]) begin
        void'(in_queue[c].pop_front());
        in_offering[c] = 1'b0;
        in_gap_loaded[c] = 1'b0;
      end
      in_taken[c] = 1'b0;
      if (!in_offering[c] && in_queue[c].size() > 0 && !core_in_reset) begin
        if (!in_gap_loaded[c]) begin
          in_idle_left[c] = in_queue[c][0].gap;
          in_gap_loaded[c] = 1'b1;
        end
        if (in_idle_left[c] > 0) begin
          in_idle_left[c]--;
        end else begin
          in_offering[c] = 1'b1;
        end
      end
      if (in_offering[c]) begin
        in_valid[c] = 1'b1;
        in_header[c] = in_queue[c][0].header;
        in_payload[c] = in_queue[c][0].payload;
      end else if (monitors_on) begin
        in_valid[c] = 1'b0;
        in_header[c] = {random_word(), random_word()};
        in_payload[c] = random_payload();
      end
    end
  end

  // drive egress ready
  always @(negedge clk) begin
    if (monitors_on) begin
      for (int p = 0; p < 4; p++) out_ready[p] = chance(ready_percent[p]);
    end
  end

  // sample the clk ports
  always @(posedge clk) begin
    int fired;
    clk_edges++;
    clk_rise_ns = $realtime;
    fired = 0;
    if (monitors_on) begin
      for (int c = 0; c < 4; c++) begin
        if (core_in_reset && in_ready[c]) fail($sformatf("ingress%0d_ready high during the core reset", c));
        if (in_valid[c] && !in_ready[c] && !core_in_reset) in_stalls++;
        if (in_valid[c] && in_ready[c]) begin
          if (!in_offering[c]) fail($sformatf("ingress%0d took a beat that the bench did not offer", c));
          in_taken[c] = 1'b1;
          in_beats++;
          in_channel_beats[c]++;
          fired++;
          if (gap_watch && c == gap_channel) note_gap_beat(c);
          if (in_queue[c].size() > 0 && in_queue[c][0].drop_slice >= 0) drop_edge[in_queue[c][0].drop_slice] = clk_edges;
          if (in_queue[c].size() > 0 && in_queue[c][0].mark && latency_armed) begin
            latency_started = 1'b1;
            latency_armed = 1'b0;
            latency_start_edge = clk_edges;
            latency_seen = 0;
          end
        end
      end
      watch_ready();
      for (int p = 0; p < 4; p++) monitor_port(p);
      if (latency_started) begin
        for (int p = 0; p < 4; p++) begin
          if (latency_ports[p] && !latency_seen[p] && out_valid[p]) begin
            int cycles;
            cycles = int'(clk_edges - latency_start_edge);
            latency_seen[p] = 1'b1;
            $display("latency to egress%0d: %0d cycles", p, cycles);
            if (cycles > latency_max) latency_max = cycles;
            if (cycles > LATENCY_LIMIT) fail($sformatf("latency to egress%0d %0d cycles over %0d", p, cycles, LATENCY_LIMIT));
          end
        end
        if ((latency_seen & latency_ports) == latency_ports) begin
          latency_started = 1'b0;
          latency_count++;
        end
      end
      if (measure_active) measure_edge(fired);
    end
  end

  // Check that ready returns 2 to 8 cycles after the core reset ends.
  function automatic void watch_ready();
    longint since;
    bit all_seen;
    if (!ready_watch) return;
    since = clk_edges - core_release_edge;
    all_seen = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (in_ready[c] && !ready_seen[c]) begin
        ready_seen[c] = 1'b1;
        if (since < 2) fail($sformatf("ingress%0d_ready high %0d cycles after the core reset ended", c, since));
      end
      all_seen = all_seen & ready_seen[c];
    end
    if (all_seen) begin
      ready_watch = 1'b0;
    end else if (since > 9) begin
      fail("ingress ready not back 8 cycles after the core reset ended");
      ready_watch = 1'b0;
    end
  endfunction

  function automatic void measure_edge(input int fired);
    if (held_check && window_open && !window_closed && fired > 0 && !out_ready[0] && held_waiting())
      held_cycles[held_slice]++;
    measure_beats += fired;
    for (int p = 0; p < 4; p++) if (out_valid[p] && out_ready[p]) measure_out[p]++;
    if (!window_open && measure_beats >= measure_total / 4) begin
      window_open = 1'b1;
      window_start_edge = clk_edges;
      window_start_beats = measure_beats;
      for (int p = 0; p < 4; p++) window_start_out[p] = measure_out[p];
    end
    if (window_open && !window_closed && measure_beats >= (measure_total * 3) / 4) begin
      window_closed = 1'b1;
      window_end_edge = clk_edges;
      window_end_beats = measure_beats;
      for (int p = 0; p < 4; p++) window_end_out[p] = measure_out[p];
      measure_active = 1'b0;
    end
  endfunction

  function automatic bit held_waiting();
    foreach (expected_list[k]) if (expected_list[k].port == 0 && expected_list[k].header[31:0] == held_tag) return 1'b1;
    return 1'b0;
  endfunction

  // count the slices with a drop under way at a core reset
  function automatic void note_reset_drops(input bit meant);
    string slices;
    int hit;
    core_resets++;
    slices = "";
    hit = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (drop_edge[s] >= 0 && clk_edges - drop_edge[s] <= DROP_FLIGHT_CYCLES) begin
        drop_hits[s]++;
        hit++;
        slices = {slices, $sformatf(" %0d", s)};
      end
    end
    if (hit > 0) begin
      drop_resets++;
      $display("core reset %0d with drops under way in slices%s", core_resets, slices);
    end else if (meant) begin
      fail($sformatf("core reset %0d was meant to meet a drop, but no dropped chunk was under way", core_resets));
    end
  endfunction

  // check and collect egress beats
  function automatic void monitor_port(input int p);
    if (core_in_reset && out_valid[p]) fail($sformatf("egress%0d_valid high during the core reset", p));
    if (last_valid[p] && !last_taken[p]) begin
      if (!out_valid[p]) fail($sformatf("egress%0d_valid fell before the beat was taken", p));
      else if (out_header[p] !== last_header[p] || out_payload[p] !== last_payload[p])
        fail($sformatf("egress%0d changed its beat before it was taken", p));
    end
    last_valid[p] = out_valid[p];
    last_taken[p] = out_valid[p] && out_ready[p];
    last_header[p] = out_header[p];
    last_payload[p] = out_payload[p];
    if (!(out_valid[p] && out_ready[p])) return;
    out_beats++;
    if (got_count[p] == 0) begin
      got_header[p] = out_header[p];
    end else if (out_header[p] !== got_header[p]) begin
      fail($sformatf("egress%0d beat %0d of %s carries header of %s", p, got_count[p], describe(got_header[p]), describe(out_header[p])));
    end
    got_beats[p][got_count[p]] = out_payload[p];
    got_count[p]++;
    if (got_count[p] == 4) begin
      match_result(p);
      got_count[p] = 0;
    end
  endfunction

  function automatic bit eligible(input result_t entry);
    return entry.cond == 0 || flag_state == 0 || flag_state == entry.cond;
  endfunction

  function automatic void decide_flag(input int state);
    result_t kept [$];
    flag_state = state;
    $display("outcome %0d chosen by the results seen", state);
    foreach (expected_list[k]) if (eligible(expected_list[k])) kept.push_back(expected_list[k]);
    expected_list = kept;
  endfunction

  function automatic void match_result(input int p);
    int found;
    int near;
    found = -1;
    near = -1;
    for (int k = 0; k < expected_list.size(); k++) begin
      bit same;
      if (expected_list[k].port != p || !eligible(expected_list[k])) continue;
      if (expected_list[k].header !== got_header[p]) continue;
      if (near < 0) near = k;
      same = 1'b1;
      for (int b = 0; b < 4; b++) if (expected_list[k].payload[b] !== got_beats[p][b]) same = 1'b0;
      if (same) begin
        found = k;
        break;
      end
    end
    if (found >= 0) begin
      int cond;
      cond = expected_list[found].cond;
      expected_list.delete(found);
      results_checked++;
      if (cond != 0 && flag_state == 0) decide_flag(cond);
      return;
    end
    if (near < 0) begin
      fail($sformatf("egress%0d sent an unexpected result: %s", p, describe(got_header[p])));
      for (int k = 0; k < expected_list.size(); k++) begin
        if (expected_list[k].port == p && expected_list[k].header[31:0] == got_header[p][31:0])
          $display("  expected header for that tag: %s", describe(expected_list[k].header));
      end
      return;
    end
    fail($sformatf("egress%0d result payload differs: %s", p, describe(got_header[p])));
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 8; e++) begin
        if (expected_list[near].payload[b][32*e +: 32] !== got_beats[p][b][32*e +: 32])
          $display("  beat %0d element %0d: got %08h expected %08h", b, e, got_beats[p][b][32*e +: 32],
                   expected_list[near].payload[b][32*e +: 32]);
      end
    end

    // Take the wrong result as the expected one, so that the run goes on without waiting for it.
    expected_list.delete(near);
  endfunction

  function automatic int outstanding();
    int count;
    bit branch;
    count = 0;
    branch = 1'b0;
    foreach (expected_list[k]) begin
      if (expected_list[k].maybe) continue;
      if (expected_list[k].cond == 0 || expected_list[k].cond == flag_state) count++;
      if (expected_list[k].cond != 0 && flag_state == 0) branch = 1'b1;
    end
    return count + int'(branch);
  endfunction

  function automatic bit traffic_drained();
    for (int c = 0; c < 4; c++) if (in_queue[c].size() > 0 || in_offering[c]) return 1'b0;
    return 1'b1;
  endfunction

  // check the APB outputs in reset
  always @(posedge pclk) begin
    pclk_edges++;
    pclk_rise_ns = $realtime;
    if (apb_in_reset) begin
      apb_reset_edges++;

      // Take the APB logic as in reset from the first pclk edge after presetn falls, as its synchronizer has it.
      if (apb_reset_edges > 1) begin
        if (apb_pready) fail("apb_pready high during the APB reset");
        if (irq) fail("irq high during the APB reset");
      end
    end
  end

  // run one APB access
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input bit abort_on_reset,
                              output logic [31:0] rdata, output bit slverr, output bit completed);
    int waited;
    real start_ns;
    real access_ns;
    rdata = 32'd0;
    slverr = 1'b0;
    completed = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : {random_word()};
    start_ns = $realtime;
    ->apb_started;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    access_ns = $realtime + 5.0;
    forever begin
      @(posedge pclk);
      if (abort_on_reset && apb_in_reset) break;
      if (apb_pready && !apb_in_reset) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        completed = 1'b1;
        break;
      end
      waited++;
      if (waited > APB_LIMIT) begin
        fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", addr));
        break;
      end
    end
    apb_accesses++;
    apb_last_cycles = waited + 2;

    // Require pslverr of a table write or release that the core cannot have taken before its reset,
    // because the reset came before the request could cross, or long before the access ended.
    if (completed && write && core_side(addr) && core_assert_ns >= start_ns && !slverr
        && (core_assert_ns < access_ns + clk_low_ns + clk_high_ns || $realtime - core_assert_ns >= 60.0))
      fail($sformatf("write to 0x%03h waiting when the core reset came ended without apb_pslverr", addr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = {random_word()};
  endtask

  function automatic bit core_side(input logic [11:0] addr);
    return addr == 12'h020 || (addr >= 12'h400 && addr < 12'h600 && !addr[2]);
  endfunction

  task automatic apb_write_check(input logic [11:0] addr, input logic [31:0] data, input int mode, input bit want_error);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_transfer(1'b1, addr, data, 1'b1, rdata, slverr, completed);
    if (!completed) begin
      $display("write to 0x%03h abandoned by the APB reset", addr);
      return;
    end
    if (mode == 1) begin
      flag_state = slverr ? 1 : 2;
      $display("write to 0x%03h ended with apb_pslverr %0d", addr, slverr);
    end else if (mode == 2) begin
      $display("write to 0x%03h took %0d pclk cycles, apb_pslverr %0d", addr, apb_last_cycles, slverr);
    end else if (mode == 0 && slverr != want_error) begin
      fail($sformatf("write of 0x%08h to 0x%03h: apb_pslverr %0d, expected %0d", data, addr, slverr, want_error));
    end
  endtask

  task automatic apb_read_check(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                                input bit any_error, input bit want_error);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_transfer(1'b0, addr, 32'd0, 1'b1, rdata, slverr, completed);
    if (!completed) begin
      $display("read of 0x%03h abandoned by the APB reset", addr);
      return;
    end
    if (!any_error && slverr != want_error)
      fail($sformatf("read of 0x%03h: apb_pslverr %0d, expected %0d", addr, slverr, want_error));
    if (((rdata ^ value) & mask) != 0)
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", addr, rdata, value, mask));
  endtask

  task automatic apb_read_value(input logic [11:0] addr, output logic [31:0] rdata);
    bit slverr;
    bit completed;
    apb_transfer(1'b0, addr, 32'd0, 1'b1, rdata, slverr, completed);
    if (!completed || slverr) fail($sformatf("read of 0x%03h failed", addr));
  endtask

  // Keep a reset edge off the clock edges, where the order of events would decide the outcome.
  task automatic step_off_edges();
    real clk_phase;
    real pclk_phase;
    for (int k = 0; k < 4; k++) begin
      clk_phase = $realtime - clk_rise_ns;
      pclk_phase = $realtime - pclk_rise_ns;
      if (clk_phase > 0.005 && clk_phase < clk_low_ns + clk_high_ns - 0.005 && pclk_phase > 0.005 && pclk_phase < 9.995)
        break;
      #0.011;
    end
  endtask

  // hold the design assertions
  // In Verilator $assertoff, $asserton and $assertcontrol ignore the scope given and act on every
  // assertion in the run. Keep the bench's own checks in fail() and out of assertion statements.
  function automatic void hold_design_checks(input string cause);
    if (design_checks_held) return;
    $assertoff(0, dut);
    design_checks_held = 1'b1;
    $display("[%0t] design assertions off %s", $realtime, cause);
  endfunction

  // Turn the assertions back on once the core reset has reached every register that they read.
  // The reset tree asserts its outputs at once, and the slices register theirs one cycle later.
  task automatic resume_design_checks();
    design_checks_resuming = 1'b1;
    repeat (RESET_TAKE_CYCLES) @(posedge clk);
    $asserton(0, dut);
    design_checks_held = 1'b0;
    design_checks_resuming = 1'b0;
    $display("[%0t] design assertions on, %0d clk cycles after the core reset was asserted",
             $realtime, RESET_TAKE_CYCLES);
  endtask

  // assert and release the resets
  task automatic assert_resets(input bit core, input bit apb);
    #(real'(random_below(700)) / 1000.0 + 0.01);
    step_off_edges();
    if (core) begin
      rst_n = 1'b0;
      core_in_reset = 1'b1;
      core_assert_ns = $realtime;
      monitors_on = 1'b1;
      ready_watch = 1'b0;
      flush_traffic();
      $display("core reset asserted at %0t", $realtime);
      if (design_checks_held && !design_checks_resuming) fork resume_design_checks(); join_none
    end
    if (apb) begin
      presetn = 1'b0;
      apb_in_reset = 1'b1;
      apb_reset_edges = 0;
      apb_assert_ns = $realtime;
      $display("APB reset asserted at %0t", $realtime);
    end
  endtask

  task automatic release_resets(input bit core, input bit apb);
    step_off_edges();
    if (core) begin
      if ($realtime - core_assert_ns < RESET_MIN_NS - 0.001) fail("script releases the core reset early");
      rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_release_edge = clk_edges;
      for (int c = 0; c < 4; c++) ready_seen[c] = 1'b0;
      ready_watch = 1'b1;
      $display("core reset released at %0t", $realtime);
    end
    if (apb) begin
      if ($realtime - apb_assert_ns < RESET_MIN_NS - 0.001) fail("script releases the APB reset early");
      presetn = 1'b1;
      apb_in_reset = 1'b0;
      apb_release_ns = $realtime;
      $display("APB reset released at %0t", $realtime);
    end
  endtask

  // Drop the queued traffic, because a crossbar restarts at beat 0 after a core reset.
  function automatic void flush_traffic();
    result_t kept [$];
    for (int c = 0; c < 4; c++) begin
      in_queue[c].delete();
      in_offering[c] = 1'b0;
      in_taken[c] = 1'b0;
      in_gap_loaded[c] = 1'b0;
      in_chunk_open[c] = 1'b0;
      in_valid[c] = 1'b0;
      got_count[c] = 0;
      last_valid[c] = 1'b0;
    end
    foreach (expected_list[k]) if (!expected_list[k].maybe) kept.push_back(expected_list[k]);
    expected_list = kept;
  endfunction

  task automatic apb_probe();
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    probe_active = 1'b1;
    probe_done = 1'b0;
    apb_transfer(1'b0, ADDR_ID, 32'd0, 1'b0, rdata, slverr, completed);
    probe_data = rdata;
    probe_error = slverr;
    probe_done_ns = $realtime;
    probe_done = completed;
    probe_active = 1'b0;
  endtask

  task automatic finish_probe();
    int waited;
    waited = 0;
    while (probe_active && waited < 20) begin
      @(posedge pclk);
      waited++;
    end
    if (!probe_done) begin
      fail("APB access started in the APB reset did not complete");
      return;
    end
    if (probe_done_ns - apb_release_ns > 50.0)
      fail($sformatf("APB access started in the APB reset completed %0.1f ns after the release",
                     probe_done_ns - apb_release_ns));
    if (probe_data != ID_VALUE || probe_error)
      fail($sformatf("APB access started in the APB reset read 0x%08h, apb_pslverr %0d", probe_data, probe_error));
  endtask

  task automatic armed_reset();
    @(apb_started);
    repeat (armed_pclk_delay) @(posedge pclk);
    repeat (armed_clk_delay) @(posedge clk);
    assert_resets(armed_core, armed_apb);
    if (armed_core) note_reset_drops(1'b0);
    #(real'(armed_length_ns));
    release_resets(armed_core, armed_apb);
    armed_active = 1'b0;
  endtask

  // Wait until a channel has taken the beats ahead of its idle gap, then watch for the next beat.
  task automatic enter_gap(input int channel, input int beats_before, input int delay);
    longint target;
    int waited;
    target = in_channel_beats[channel] + beats_before;
    waited = 0;
    while (in_channel_beats[channel] < target && waited < SYNC_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (in_channel_beats[channel] < target) fail($sformatf("ingress%0d never took the beats before its gap", channel));
    gap_channel = channel;
    gap_resume_beat = target + 1;
    gap_resumed = 1'b0;
    gap_watch = 1'b1;
    $display("ingress%0d idle after beat %0d of its chunk", channel, beats_before - 1);
    repeat (delay) @(posedge clk);
  endtask

  function automatic void note_gap_beat(input int c);
    if (in_channel_beats[c] == gap_resume_beat) gap_resumed = 1'b1;
  endfunction

  // Check that a write made in the gap ended within its six pclk cycles while the chunk still idled.
  // The results that follow show that a release took effect after the chunk's beat 3.
  function automatic void check_gap_write(input logic [11:0] addr);
    if (!gap_watch) begin
      fail($sformatf("write to 0x%03h expects a gap, but no channel is in one", addr));
      return;
    end
    gap_watch = 1'b0;
    if (gap_resumed) begin
      fail($sformatf("write to 0x%03h ended after ingress%0d resumed its chunk", addr, gap_channel));
      return;
    end
    if (apb_last_cycles > COMMAND_WRITE_CYCLES) begin
      fail($sformatf("write to 0x%03h took %0d pclk cycles while ingress%0d idled in a chunk, more than %0d",
                     addr, apb_last_cycles, gap_channel, COMMAND_WRITE_CYCLES));
      return;
    end
    $display("write to 0x%03h took %0d pclk cycles while ingress%0d idled in a chunk", addr, apb_last_cycles, gap_channel);
  endfunction

  // queue ingress beats
  function automatic void queue_beat(input logic [23:0] arg, input logic [63:0] header, input logic [255:0] payload);
    beat_t beat;
    int c;
    int gap;
    c = arg[1:0];
    gap = arg[15:8];
    if (!arg[4]) begin
      if (!in_chunk_open[c]) begin
        if (chance(gap_percent)) gap += 1 + random_below(gap_max);
      end else begin
        if (chance(idle_percent[c])) gap += 1 + random_below(idle_max);
      end
    end
    beat.header = header;
    beat.payload = payload;
    beat.gap = gap;
    beat.mark = arg[3];
    beat.drop_slice = arg[19] ? int'(arg[18:16]) : -1;
    in_queue[c].push_back(beat);
    in_chunk_open[c] = !arg[2];
  endfunction

  task automatic sync_traffic(input int quiet);
    int waited;
    waited = 0;
    while (!(traffic_drained() && outstanding() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > SYNC_LIMIT) begin
        report_missing();
        break;
      end
    end
    repeat (quiet) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (got_count[p] != 0) begin
        fail($sformatf("egress%0d stopped after %0d beats of %s", p, got_count[p], describe(got_header[p])));
        got_count[p] = 0;
      end
    end
    begin
      result_t kept [$];
      foreach (expected_list[k]) if (!expected_list[k].maybe) kept.push_back(expected_list[k]);
      expected_list = kept;
    end
  endtask

  function automatic void report_missing();
    int shown;
    shown = 0;
    if (!traffic_drained()) fail("ingress traffic stalled: beats were never taken");
    for (int c = 0; c < 4; c++) if (in_queue[c].size() > 0)
      $display("  ingress%0d still holds %0d beats, next %s", c, in_queue[c].size(), describe(in_queue[c][0].header));
    if (outstanding() > 0) fail($sformatf("%0d expected results did not leave", outstanding()));
    foreach (expected_list[k]) begin
      if (expected_list[k].maybe || shown >= 8) continue;
      $display("  missing at egress%0d: %s (outcome %0d)", expected_list[k].port, describe(expected_list[k].header),
               expected_list[k].cond);
      shown++;
    end
    expected_list.delete();
  endfunction

  task automatic wait_spacing();
    int waited;
    waited = 0;
    while (!traffic_drained() && waited < SYNC_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!traffic_drained()) fail("ingress traffic stalled before a spacing gap");
    repeat ((80 * 8 + lanes - 1) / lanes + 4) @(posedge clk);
  endtask

  task automatic scan_shift(input int cycles);
    $display("scan shift for %0d cycles at 10 ns", cycles);
    @(negedge clk);
    monitors_on = 1'b0;
    hold_design_checks("for the scan shift until the next core reset");
    scan_en = 1'b1;
    set_clk_period(10.0);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      scan_in = {random_word()};
      for (int c = 0; c < 4; c++) begin
        in_valid[c] = chance(50);
        in_header[c] = {random_word(), random_word()};
        in_header[c][5:0] = 6'(random_below(8));
        in_header[c][39:36] = 4'(random_below(9));
        in_payload[c] = random_payload();
        out_ready[c] = chance(50);
      end
    end
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = 29'd0;
    for (int c = 0; c < 4; c++) in_valid[c] = 1'b0;
    set_clk_period(clk_period_ns);
  endtask

  task automatic report_measure();
    real rate;
    real goal;
    longint cycles;
    string where;
    if (!window_closed) begin
      fail("throughput window never closed");
      return;
    end
    cycles = window_end_edge - window_start_edge;
    rate = real'(window_end_beats - window_start_beats) / real'(cycles);
    goal = 0.75 * real'(lanes);
    if (goal > 4.0) goal = 4.0;
    if (measure_kind == 3) goal = real'(lanes) / 8.0;
    goal = goal * THROUGHPUT_MARGIN;
    if (measure_kind == 1) begin
      $display("FIGURE throughput_beats_per_cycle %0.3f", rate);
      $display("FIGURE lanes %0d", lanes);
    end
    where = (measure_kind == 3) ? "into one slice" : "at ingress";
    $display("%0.3f beats per cycle %s over %0d cycles, goal %0.3f", rate, where, cycles, goal);
    if (rate < goal) fail($sformatf("throughput %s %0.3f below %0.3f", where, rate, goal));
    if (held_check) begin
      held_check = 1'b0;
      $display("slice %0d took beats beside its held result in %0d of %0d window cycles", held_slice,
               held_cycles[held_slice], cycles);
      if (held_cycles[held_slice] == 0)
        fail($sformatf("slice %0d never took a beat while its result waited for egress0, so its rate beside a held result went unmeasured",
                       held_slice));
    end
    if (measure_kind == 2) begin
      for (int p = 0; p < 4; p++) begin
        real port_rate;
        port_rate = real'(window_end_out[p] - window_start_out[p]) / real'(cycles);
        $display("egress%0d %0.3f beats per cycle", p, port_rate);
        if (port_rate < goal / 4.0) fail($sformatf("egress%0d throughput %0.3f below %0.3f", p, port_rate, goal / 4.0));
      end
    end
  endtask

  // run the script
  task automatic run_script();
    int pc;
    bit done;
    pc = 0;
    done = 1'b0;
    while (!done) begin
      logic [351:0] word;
      int cmd;
      logic [23:0] arg;
      logic [63:0] b;
      logic [255:0] p;
      word = script[pc];
      cmd = word[351:344];
      arg = word[343:320];
      b = word[319:256];
      p = word[255:0];
      pc++;
      case (cmd)
        CMD_END: done = 1'b1;
        CMD_NOTE: $display("[%0t] %s", $realtime, text_of(p));
        CMD_BEAT: queue_beat(arg, b, p);
        CMD_EXPECT: begin
          result_t entry;
          entry.port = arg[1:0];
          entry.header = b;
          entry.maybe = arg[4];
          entry.cond = arg[7:6];
          entry.payload[0] = p;
          for (int k = 1; k < 4; k++) begin
            entry.payload[k] = script[pc][255:0];
            pc++;
          end
          expected_list.push_back(entry);
        end
        CMD_SYNC: sync_traffic(arg[15:0]);
        CMD_WRITE: begin
          if (arg[7:6] == 0 || arg[7:6] == flag_state) begin
            apb_write_check(b[43:32], b[31:0], arg[1] ? 1 : (arg[2] ? 2 : 0), arg[0]);
            if (arg[3]) check_gap_write(b[43:32]);
          end
        end
        CMD_READ: begin
          if (arg[7:6] == 0 || arg[7:6] == flag_state)
            apb_read_check(b[43:32], b[31:0], p[31:0], arg[2], arg[0]);
        end
        CMD_WAIT: begin
          if (arg[16]) repeat (arg[15:0]) @(posedge pclk);
          else repeat (arg[15:0]) @(posedge clk);
        end
        CMD_IRQ: begin
          if (arg[7:6] == 0 || arg[7:6] == flag_state) begin
            @(posedge pclk);
            if (irq !== arg[0]) fail($sformatf("irq is %0b, expected %0b", irq, arg[0]));
          end
        end
        CMD_POLICY: begin
          for (int c = 0; c < 4; c++) idle_percent[c] = b[8*c +: 8];
          gap_percent = b[39:32];
          idle_max = b[47:40];
          gap_max = b[55:48];
          for (int q = 0; q < 4; q++) ready_percent[q] = p[8*q +: 8];
        end
        CMD_RESET: begin
          if (arg[3]) begin
            longint target;
            int waited;
            target = in_beats + b[31:0];
            waited = 0;
            while (in_beats < target && !traffic_drained() && waited < SYNC_LIMIT) begin
              @(posedge clk);
              waited++;
            end
            if (in_beats < target) fail("traffic ended before the reset trigger");
          end
          assert_resets(arg[0], arg[1]);
          if (arg[0]) note_reset_drops(arg[4]);
          if (arg[2]) fork apb_probe(); join_none
          if (b[47:32] != 0) begin
            #(real'(b[47:32]));
            release_resets(arg[0], arg[1]);
            if (arg[2]) finish_probe();
          end
        end
        CMD_RELEASE: begin
          release_resets(arg[0], arg[1]);
          if (probe_active || probe_done) finish_probe();
          probe_done = 1'b0;
        end
        CMD_ARM: begin
          armed_core = arg[0];
          armed_apb = arg[1];
          armed_pclk_delay = b[15:0];
          armed_clk_delay = b[31:16];
          armed_length_ns = b[47:32];
          armed_active = 1'b1;
          fork armed_reset(); join_none
        end
        CMD_SETTLE: begin
          int waited;
          waited = 0;
          while (armed_active && waited < 1000) begin
            @(posedge pclk);
            waited++;
          end
          if (armed_active) fail("armed reset never fired");
          repeat (arg[15:0]) @(posedge pclk);
        end
        CMD_SPACE: wait_spacing();
        CMD_MEASURE: if (arg[2]) report_measure(); else begin
          measure_kind = arg[1:0];
          measure_total = b[31:0];
          held_check = arg[11];
          held_slice = arg[10:8];
          held_tag = p[31:0];
          if (held_check) held_measured[held_slice] = 1'b1;
          measure_beats = 0;
          window_open = 1'b0;
          window_closed = 1'b0;
          for (int q = 0; q < 4; q++) measure_out[q] = 0;
          measure_active = 1'b1;
        end
        CMD_LATENCY: begin
          if (arg[8]) begin
            if (latency_count == 0) fail("no latency was measured");
            $display("FIGURE latency_cycles %0d", latency_max);
            if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles over %0d", latency_max, LATENCY_LIMIT));
          end else begin
            latency_ports = arg[3:0];
            latency_armed = 1'b1;
            latency_started = 1'b0;
          end
        end
        CMD_SCAN: scan_shift(arg[15:0]);
        CMD_POLL: begin
          logic [31:0] rdata;
          int tries;
          tries = 0;
          forever begin
            apb_read_value(b[43:32], rdata);
            tries++;
            if (((rdata ^ b[31:0]) & p[31:0]) == 0) break;
            if (tries >= arg[15:0]) begin
              fail($sformatf("register 0x%03h still reads 0x%08h after %0d reads", b[43:32], rdata, tries));
              break;
            end
          end
        end
        CMD_FLAG: flag_state = arg[1:0];
        CMD_GAP: enter_gap(arg[1:0], b[7:0], arg[23:8]);
        default: begin
          fail($sformatf("unknown script command %0d at word %0d", cmd, pc - 1));
          done = 1'b1;
        end
      endcase
    end
  endtask

  // reset from the power-up state
  task automatic start_up();
    logic [31:0] config_value;
    assert_resets(1'b1, 1'b1);
    #(RESET_MIN_NS);
    release_resets(1'b1, 1'b1);
    repeat (12) @(posedge clk);
    apb_read_value(ADDR_STATUS, config_value);
    for (int k = 0; k < 20 && config_value[0]; k++) apb_read_value(ADDR_STATUS, config_value);
    if (config_value[0]) fail("STATUS.CORE_RESET stays 1 after the start-up reset");
    apb_read_value(ADDR_CONFIG, config_value);
    lanes = config_value[3:0];
    $display("CONFIG 0x%08h: %0d lanes", config_value, lanes);
    if (lanes < 2 || lanes > 8) begin
      fail($sformatf("CONFIG.LANES %0d outside 2 to 8", lanes));
      lanes = 8;
    end
  endtask

  initial begin : main
    real period;
    string path;

    // hold the design assertions until the first reset
    $timeformat(-9, 3, " ns", 0);
    hold_design_checks("from power-up until the first core reset");

    // read the plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "ops";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = ERROR_LIMIT_DEFAULT;
    period = 0.833;
    if ($value$plusargs("period_ns=%f", period)) clk_period_ns = period;
    set_clk_period(clk_period_ns);
    prng_state = (seed * 32'h9E3779B9) ^ 32'h5A5A_1234;
    if (prng_state == 0) prng_state = 1;
    pclk_offset_ns = real'(random_below(9000)) / 1000.0;

    // load the script
    path = $sformatf("tests/cases/%s.hex", test_name);
    $display("test %s, seed %0d, clk %0.3f ns, script %s", test_name, seed, clk_period_ns, path);
    for (int k = 0; k < SCRIPT_WORDS; k++) script[k] = '0;
    $readmemh(path, script);
    if (script[0][351:344] == CMD_END) fail($sformatf("script %s is empty or missing", path));

    start_up();
    run_script();
    sync_traffic(16);

    $display("%0d results checked, %0d ingress beats, %0d egress beats, %0d APB accesses, %0d clk cycles",
             results_checked, in_beats, out_beats, apb_accesses, clk_edges);
    $display("%0d beats offered at ingress and held back by ready", in_stalls);
    $display("%0d core resets, %0d of them with a drop under way", core_resets, drop_resets);
    for (int s = 0; s < SLICES; s++) begin
      if (drop_hits[s] > 0) $display("  slice %0d dropping at %0d core resets", s, drop_hits[s]);
      if (held_measured[s]) $display("  slice %0d took beats beside its held result in %0d cycles", s, held_cycles[s]);
    end
    if (design_checks_held) fail("design assertions still off at the end, because no core reset followed their hold");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

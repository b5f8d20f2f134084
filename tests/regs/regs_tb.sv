// Register block testbench

module regs_tb;

  import reduce_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERR_FIRST = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_SLOT_RELEASE = 12'h020;
  localparam logic [11:0] ADDR_GROUP = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4152_4501;
  localparam logic [31:0] ERR_STATUS_BITS = 32'h0001_0f3f;

  // reset kinds, as a mask
  localparam int APB_RESET = 1;
  localparam int CORE_RESET = 2;
  localparam int BOTH_RESETS = 3;

  // run settings
  int clk_period = 833;
  int pclk_period = 10000;
  int pclk_phase = 3121;
  int tree_depth = 3;
  int seed = 1;
  int sweep_steps = 0;
  int first_reset = BOTH_RESETS;
  int reset_length;
  int event_latency;
  int apb_timeout = 400;

  // results
  int checks = 0;
  int failures = 0;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n;
  logic scan_en = 1'b0;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  // core side
  logic table_write;
  logic [5:0] table_index;
  group_entry_t table_entry;
  logic release_valid;
  logic [2:0] release_slice;
  logic [5:0] release_slot;
  logic release_taken;
  logic [SLICES-1:0] slice_error = '0;
  logic [SLICES-1:0][2:0] slice_cause = '0;
  logic [CHANNELS-1:0] ingress_error = '0;
  logic [CHANNELS-1:0][2:0] ingress_cause = '0;
  logic no_free_slot = 1'b0;

  engine_regs dut (
    .pclk(pclk),
    .presetn(presetn),
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .table_write(table_write),
    .table_index(table_index),
    .table_entry(table_entry),
    .release_valid(release_valid),
    .release_slice(release_slice),
    .release_slot(release_slot),
    .release_taken(release_taken),
    .slice_error(slice_error),
    .slice_cause(slice_cause),
    .ingress_error(ingress_error),
    .ingress_cause(ingress_cause),
    .no_free_slot(no_free_slot)
  );

  // model the top's registered reset tree
  logic core_sync_n;
  logic [7:0] core_tree;

  reset_sync u_core_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n_sync(core_sync_n)
  );

  always @(posedge clk) begin
    core_tree <= {core_tree[6:0], core_sync_n};
  end

  assign core_rst_n = (tree_depth == 0) ? core_sync_n : core_tree[tree_depth - 1];

  // record the pclk edge at which the core reset is seen
  realtime core_seen_time = 0;

  always @(negedge rst_n) begin
    @(posedge pclk);
    core_seen_time = $realtime;
  end

  // model the group table of the top
  group_entry_t table_model [GROUPS];
  int table_writes = 0;
  logic [5:0] write_index_log [$];
  group_entry_t write_entry_log [$];
  realtime write_time_log [$];
  logic table_write_last = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        table_model[g].valid = 1'b0;
      end
    end else if (table_write === 1'b1) begin
      table_model[table_index] = table_entry;
      table_writes++;
      write_index_log.push_back(table_index);
      write_entry_log.push_back(table_entry);
      write_time_log.push_back($realtime);
    end
    check(!(table_write === 1'b1 && table_write_last), "table_write is a one-cycle pulse");
    table_write_last = table_write === 1'b1;
  end

  // model the release port of the top
  int taker_percent = 40;
  logic taker_ready = 1'b0;
  int releases = 0;
  logic [2:0] release_slice_log [$];
  logic [5:0] release_slot_log [$];
  realtime release_time_log [$];
  logic release_waiting = 1'b0;
  logic [8:0] release_word_last = '0;

  // Either take the release word in the cycle that it is sent, or, as a registered top does, one cycle later.
  int late_taken = 0;
  logic release_sent;
  logic release_sent_last = 1'b0;

  assign release_sent = release_valid & taker_ready & core_rst_n & ~(late_taken != 0 && release_sent_last);
  assign release_taken = (late_taken != 0) ? release_sent_last : release_sent;

  always @(posedge clk) begin
    release_sent_last <= core_rst_n & release_sent;
  end

  always @(posedge clk) begin
    if (release_sent === 1'b1) begin
      releases++;
      release_slice_log.push_back(release_slice);
      release_slot_log.push_back(release_slot);
      release_time_log.push_back($realtime);
    end
    if (release_waiting && dut.crossing_reset_n) begin
      check(release_valid === 1'b1, "release_valid is held until release_taken");
      check({release_slice, release_slot} == release_word_last, "the release word is held while it is offered");
    end
    release_waiting = release_valid === 1'b1 && release_taken !== 1'b1 && release_sent !== 1'b1;
    release_word_last = {release_slice, release_slot};
    taker_ready <= $urandom_range(99) < taker_percent;
  end

  // check that control outputs are known once both sides have left their first reset
  logic started = 1'b0;

  always @(posedge clk) begin
    if (started) begin
      check(!$isunknown({table_write, release_valid}), "clk control outputs are known");
    end
  end

  always @(posedge pclk) begin
    if (started) begin
      check(!$isunknown({apb_pready, apb_pslverr, irq}), "pclk control outputs are known");
    end
  end

  // log error events at the clk edge that samples them
  realtime last_event_time [32];
  realtime first_time_log [$];
  logic [3:0] first_source_log [$];
  logic [2:0] first_cause_log [$];
  bit stress_on = 1'b0;

  always @(posedge clk) begin
    if (dut.crossing_reset_n) begin
      for (int s = 0; s < SLICES; s++) begin
        if (slice_error[s]) begin
          last_event_time[s] = $realtime;
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (ingress_error[c]) begin
          last_event_time[8 + c] = $realtime;
        end
      end
      if (no_free_slot) begin
        last_event_time[16] = $realtime;
      end
      if ((|slice_error) || (|ingress_error)) begin
        first_time_log.push_back($realtime);
        first_source_log.push_back(lowest_source(slice_error, ingress_error));
        first_cause_log.push_back(lowest_cause(slice_error, slice_cause, ingress_error, ingress_cause));
      end
    end
  end

  // drive the event inputs from one process, with a requested cycle of events or random ones
  bit fire_request = 1'b0;
  logic [SLICES-1:0] fire_slices;
  logic [CHANNELS-1:0] fire_channels;
  bit fire_no_free;

  always @(posedge clk) begin
    if (fire_request) begin
      slice_error <= fire_slices;
      ingress_error <= fire_channels;
      no_free_slot <= fire_no_free;
      slice_cause <= random_causes_slices();
      ingress_cause <= random_causes_channels();
      fire_request = 1'b0;
    end else if (stress_on && $urandom_range(99) < 12) begin
      slice_error <= SLICES'(random_bits(SLICES, 25));
      ingress_error <= CHANNELS'(random_bits(CHANNELS, 25));
      no_free_slot <= $urandom_range(99) < 20;
      slice_cause <= random_causes_slices();
      ingress_cause <= random_causes_channels();
    end else begin
      slice_error <= '0;
      ingress_error <= '0;
      no_free_slot <= 1'b0;
    end
  end

  // common tasks
  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40) begin
        $display("FAIL %0t ps: %s", $realtime, what);
      end
    end
  endtask

  function automatic logic [SLICES+CHANNELS-1:0] random_bits(input int width, input int percent);
    logic [SLICES+CHANNELS-1:0] bits = '0;
    for (int i = 0; i < width; i++) begin
      bits[i] = $urandom_range(99) < percent;
    end
    return bits;
  endfunction

  function automatic logic [SLICES-1:0][2:0] random_causes_slices();
    logic [SLICES-1:0][2:0] causes;
    for (int i = 0; i < SLICES; i++) begin
      causes[i] = 3'($urandom_range(5, 7));
    end
    return causes;
  endfunction

  function automatic logic [CHANNELS-1:0][2:0] random_causes_channels();
    logic [CHANNELS-1:0][2:0] causes;
    for (int i = 0; i < CHANNELS; i++) begin
      causes[i] = 3'($urandom_range(1, 4));
    end
    return causes;
  endfunction

  function automatic logic [3:0] lowest_source(input logic [SLICES-1:0] slices, input logic [CHANNELS-1:0] channels);
    for (int s = 0; s < SLICES; s++) begin
      if (slices[s]) begin
        return 4'(s);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c]) begin
        return 4'(8 + c);
      end
    end
    return 4'd0;
  endfunction

  function automatic logic [2:0] lowest_cause(input logic [SLICES-1:0] slices, input logic [SLICES-1:0][2:0] scause,
                                              input logic [CHANNELS-1:0] channels, input logic [CHANNELS-1:0][2:0] ccause);
    for (int s = 0; s < SLICES; s++) begin
      if (slices[s]) begin
        return scause[s];
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c]) begin
        return ccause[c];
      end
    end
    return 3'd0;
  endfunction

  function automatic group_entry_t random_entry();
    group_entry_t entry;
    entry.valid = 1'($urandom_range(1));
    entry.port_mask = 4'($urandom);
    entry.egress_child = 4'($urandom);
    entry.expected = 16'($urandom);
    entry.window_log2 = 4'($urandom_range(8));
    entry.base = 9'($urandom_range(SLOT_INDEXES - 1));
    return entry;
  endfunction

  function automatic logic [31:0] ctrl_word(input group_entry_t entry);
    return {entry.valid, 3'($urandom), entry.port_mask, 4'($urandom), entry.egress_child, entry.expected};
  endfunction

  function automatic logic [31:0] map_word(input group_entry_t entry);
    return {12'($urandom), entry.window_log2, 7'($urandom), entry.base};
  endfunction

  function automatic logic [11:0] ctrl_address(input int g);
    return ADDR_GROUP + 12'(8 * g);
  endfunction

  function automatic logic [11:0] map_address(input int g);
    return ADDR_GROUP + 12'(8 * g + 4);
  endfunction

  // run one APB transfer, which the master drops when presetn resets the bus
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit done,
                            output realtime decode_time, output realtime done_time);
    int waited = 0;
    read_data = '0;
    error = 1'b0;
    done = 1'b0;
    decode_time = 0;
    done_time = 0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    decode_time = $realtime;
    if (presetn) begin
      apb_penable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          break;
        end
        if (apb_pready) begin
          done = 1'b1;
          error = apb_pslverr;
          read_data = apb_prdata;
          done_time = $realtime;
          break;
        end
        waited++;
        if (waited > apb_timeout) begin
          check(1'b0, $sformatf("APB access to 0x%03x completes", address));
          break;
        end
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    bit done;
    realtime decode_time;
    realtime done_time;
    apb_access(1'b1, address, data, read_data, error, done, decode_time, done_time);
    check(done && error == expect_error, $sformatf("write 0x%08x to 0x%03x ends with pslverr %0d", data, address, expect_error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
    bit error;
    bit done;
    realtime decode_time;
    realtime done_time;
    apb_access(1'b0, address, '0, value, error, done, decode_time, done_time);
    check(done && error == expect_error, $sformatf("read of 0x%03x ends with pslverr %0d", address, expect_error));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s reads 0x%08x, expected 0x%08x", name, value, expected));
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Assert the resets half a picosecond off the clock grid, so that no change meets an edge in one time step.
  task automatic pulse_reset(input int kind, input int delay, input int length = 0);
    #(real'(delay) + 0.5);
    if ((kind & APB_RESET) != 0) begin
      presetn = 1'b0;
    end
    if ((kind & CORE_RESET) != 0) begin
      rst_n = 1'b0;
    end
    #((length > 0) ? length : reset_length);
    if ((kind & APB_RESET) != 0) begin
      presetn = 1'b1;
    end
    if ((kind & CORE_RESET) != 0) begin
      rst_n = 1'b1;
    end
  endtask

  // wait until both sides have left reset and every handshake has settled
  task automatic settle();
    wait_pclk(6);
    wait_clk(tree_depth + 8);
    wait_pclk(6);
  endtask

  // write a group entry in two accesses and check its one table write
  task automatic write_group(input int g, input group_entry_t entry);
    logic [31:0] read_data;
    bit error;
    bit done;
    realtime decode_time;
    realtime done_time;
    int first_write;
    first_write = table_writes;
    write_register(map_address(g), map_word(entry));
    apb_access(1'b1, ctrl_address(g), ctrl_word(entry), read_data, error, done, decode_time, done_time);
    check(done && !error, $sformatf("GROUP_CTRL %0d write ends without pslverr", g));
    check(table_writes == first_write + 1, $sformatf("GROUP_CTRL %0d writes the table once before pready (%0d)", g, table_writes - first_write));
    if (table_writes == first_write + 1) begin
      check(write_index_log[first_write] == 6'(g) && write_entry_log[first_write] == entry, $sformatf("GROUP_CTRL %0d writes its entry", g));
    end
  endtask

  // release a slot and check its one release word
  task automatic release_slot_checked(input int slice, input int slot);
    logic [31:0] read_data;
    bit error;
    bit done;
    realtime decode_time;
    realtime done_time;
    int first_release;
    first_release = releases;
    apb_access(1'b1, ADDR_SLOT_RELEASE, {18'($urandom), 6'(slot), 5'($urandom), 3'(slice)}, read_data, error, done, decode_time, done_time);
    check(done && !error, $sformatf("SLOT_RELEASE %0d.%0d ends without pslverr", slice, slot));
    check(releases == first_release + 1, $sformatf("SLOT_RELEASE %0d.%0d is taken once before pready (%0d)", slice, slot, releases - first_release));
    if (releases == first_release + 1) begin
      check(release_slice_log[first_release] == 3'(slice) && release_slot_log[first_release] == 6'(slot),
            $sformatf("SLOT_RELEASE %0d.%0d releases its slot", slice, slot));
    end
  endtask

  // fire one cycle of error events
  task automatic fire_events(input logic [SLICES-1:0] slices, input logic [CHANNELS-1:0] channels, input bit no_free);
    fire_slices = slices;
    fire_channels = channels;
    fire_no_free = no_free;
    fire_request = 1'b1;
    wait (!fire_request);
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic clear_errors();
    write_register(ADDR_ERR_STATUS, 32'hffff_ffff);
    write_register(ADDR_ERR_FIRST, 32'h8000_0000);
  endtask

  // the number of sweep steps and their spacing for this pair of clocks
  task automatic sweep_plan(output int steps, output int spacing);
    int span;
    span = 10 * (pclk_period + clk_period);
    spacing = ((clk_period < pclk_period) ? clk_period : pclk_period) + 37;
    steps = span / spacing;
    if (sweep_steps > 0 && steps > sweep_steps) begin
      steps = sweep_steps;
      spacing = span / steps;
    end
  endtask

  // sort how a command met by a reset ended
  function automatic int outcome(input bit done, input bit error, input int taken);
    return (done && !error) ? 0 : (done && error) ? 1 : (taken != 0) ? 2 : 3;
  endfunction

  task automatic report_outcomes(input int outcomes [4], input string effect);
    $display("regs_tb:   %0d completed, %0d ended with pslverr, %0d dropped by the master and %s, %0d dropped and not %s",
             outcomes[0], outcomes[1], outcomes[2], effect, outcomes[3], effect);
  endtask

  function automatic string reset_name(input int kind);
    return (kind == APB_RESET) ? "presetn" : (kind == CORE_RESET) ? "rst_n" : "presetn and rst_n";
  endfunction

  // register values after reset
  task automatic test_reset_values();
    logic [31:0] value;
    $display("regs_tb: reset values");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONFIG, {16'd0, 8'(SLOTS), 4'(SLICES), 4'(LANES)}, "CONFIG");
    expect_register(ADDR_STATUS, 32'd0, "STATUS");
    expect_register(ADDR_ERR_STATUS, 32'd0, "ERR_STATUS");
    expect_register(ADDR_ERR_FIRST, 32'd0, "ERR_FIRST");
    expect_register(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    expect_register(ADDR_SLOT_RELEASE, 32'd0, "SLOT_RELEASE");
    expect_register(ctrl_address(0), 32'd0, "GROUP_CTRL 0");
    expect_register(map_address(63), 32'd0, "GROUP_MAP 63");
    check(irq === 1'b0, "irq is low after reset");
    read_register(12'h00c, value);
    check(value == 0, "an unlisted address reads 0");
  endtask

  // read and write of every register
  task automatic test_registers();
    logic [11:0] unlisted [8] = '{12'h00c, 12'h01c, 12'h024, 12'h3fc, 12'h600, 12'hffc, 12'h001, 12'h402};
    int writes_before;
    int releases_before;
    group_entry_t entry;
    $display("regs_tb: register access");
    write_register(ADDR_ID, 32'h1234_5678);
    write_register(ADDR_CONFIG, 32'hffff_ffff);
    write_register(ADDR_STATUS, 32'hffff_ffff);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_CONFIG, {16'd0, 8'(SLOTS), 4'(SLICES), 4'(LANES)}, "CONFIG after a write");
    expect_register(ADDR_STATUS, 32'd0, "STATUS after a write");
    write_register(ADDR_IRQ_ENABLE, 32'hffff_ffff);
    expect_register(ADDR_IRQ_ENABLE, 32'd1, "IRQ_ENABLE after writing ones");
    write_register(ADDR_IRQ_ENABLE, 32'hffff_fffe);
    expect_register(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after writing 0 to bit 0");
    write_register(ADDR_ERR_STATUS, 32'hffff_ffff);
    write_register(ADDR_ERR_FIRST, 32'h7fff_ffff);
    expect_register(ADDR_ERR_STATUS, 32'd0, "ERR_STATUS after clearing an empty register");
    expect_register(ADDR_ERR_FIRST, 32'd0, "ERR_FIRST after a write without bit 31");
    writes_before = table_writes;
    releases_before = releases;
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 32'hffff_ffff);
      expect_register(unlisted[i], 32'd0, $sformatf("unlisted address 0x%03x", unlisted[i]));
    end
    check(table_writes == writes_before && releases == releases_before, "unlisted addresses reach no table or slot");
    expect_register(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after writes to unlisted addresses");

    // write entries at both ends and in between
    for (int i = 0; i < 10; i++) begin
      int g;
      g = (i == 0) ? 0 : (i == 1) ? GROUPS - 1 : $urandom_range(GROUPS - 1);
      entry = random_entry();
      write_group(g, entry);
      expect_register(ctrl_address(g), 32'd0, "GROUP_CTRL reads 0");
      expect_register(map_address(g), 32'd0, "GROUP_MAP reads 0");
    end

    // one staging register serves every entry
    entry = random_entry();
    write_register(map_address(17), map_word(entry));
    entry.valid = 1'b1;
    writes_before = table_writes;
    write_register(ctrl_address(40), ctrl_word(entry));
    check(table_writes == writes_before + 1 && write_index_log[writes_before] == 6'd40 && write_entry_log[writes_before] == entry,
          "GROUP_CTRL takes the staging register written through another entry");
    writes_before = table_writes;
    entry.expected = ~entry.expected;
    write_register(ctrl_address(41), ctrl_word(entry));
    check(table_writes == writes_before + 1 && write_entry_log[writes_before] == entry, "the staging register is kept after use");

    // limits of the range checks
    entry.window_log2 = 4'd8;
    entry.base = 9'd383;
    write_group(5, entry);

    // releases at the limits, held off by the core for a while, and with a slow taker
    release_slot_checked(0, 0);
    release_slot_checked(5, 63);
    taker_percent = 0;
    releases_before = releases;
    fork
      release_slot_checked(4, 33);
      begin
        wait_pclk(12);
        check(releases == releases_before && apb_penable && !apb_pready, "SLOT_RELEASE waits while the release is not taken");
        taker_percent = 100;
      end
    join
    taker_percent = 3;
    release_slot_checked(3, 21);
    taker_percent = 40;
    for (int i = 0; i < 6; i++) begin
      release_slot_checked($urandom_range(SLICES - 1), $urandom_range(SLOTS - 1));
    end
  endtask

  // error responses
  task automatic test_slave_errors();
    group_entry_t entry;
    group_entry_t bad;
    int writes_before;
    int releases_before;
    logic [31:0] value;
    $display("regs_tb: pslverr cases");
    entry = random_entry();
    write_register(map_address(9), map_word(entry));
    writes_before = table_writes;
    for (int w = 9; w < 16; w++) begin
      bad = entry;
      bad.window_log2 = 4'(w);
      write_register(map_address(9), map_word(bad), 1'b1);
    end
    for (int b = 0; b < 4; b++) begin
      bad = entry;
      bad.base = (b == 0) ? 9'd384 : (b == 1) ? 9'd511 : 9'($urandom_range(385, 510));
      write_register(map_address(9), map_word(bad), 1'b1);
    end
    write_register(ctrl_address(9), ctrl_word(entry));
    check(table_writes == writes_before + 1 && write_entry_log[writes_before] == entry, "a refused GROUP_MAP leaves the staging register");
    releases_before = releases;
    write_register(ADDR_SLOT_RELEASE, 32'h0000_3f06, 1'b1);
    write_register(ADDR_SLOT_RELEASE, 32'h0000_0007, 1'b1);
    write_register(ADDR_SLOT_RELEASE, 32'hffff_ffff, 1'b1);
    check(releases == releases_before, "a refused SLOT_RELEASE releases nothing");
    read_register(map_address(9), value);
    check(value == 0, "a read of GROUP_MAP has no range check");
  endtask

  // accesses while the core is in reset
  task automatic test_core_reset_status();
    logic [31:0] value;
    group_entry_t entry;
    int writes_before;
    int releases_before;
    $display("regs_tb: core reset seen from pclk");
    entry = random_entry();
    write_register(map_address(2), map_word(entry));
    write_register(ADDR_IRQ_ENABLE, 32'd1);
    writes_before = table_writes;
    releases_before = releases;
    fork
      pulse_reset(CORE_RESET, 0, reset_length + 20 * pclk_period);
      begin
        wait_pclk(2);
        expect_register(ADDR_STATUS, 32'd1, "STATUS.CORE_RESET during the core reset");
        write_register(ctrl_address(2), ctrl_word(entry), 1'b1);
        write_register(ADDR_SLOT_RELEASE, 32'h0000_0102, 1'b1);
        read_register(ctrl_address(2), value, 1'b1);
        entry.base = 9'd100;
        write_register(map_address(3), map_word(entry));
        expect_register(ADDR_IRQ_ENABLE, 32'd1, "IRQ_ENABLE keeps its value during the core reset");
      end
    join
    check(table_writes == writes_before && releases == releases_before, "accesses refused during the core reset have no effect");
    settle();
    expect_register(ADDR_STATUS, 32'd0, "STATUS.CORE_RESET after the core reset");
    write_group(2, entry);
    check(table_model[2] == entry, "the table holds the entry written after the core reset");
    write_register(ADDR_IRQ_ENABLE, 32'd0);
  endtask

  // error events from one or several sources
  task automatic test_events();
    logic [31:0] value;
    logic [SLICES-1:0] slices;
    logic [CHANNELS-1:0] channels;
    $display("regs_tb: error events and irq");
    clear_errors();
    write_register(ADDR_IRQ_ENABLE, 32'd1);

    // each source alone
    for (int s = 0; s < SLICES + CHANNELS; s++) begin
      slices = (s < SLICES) ? SLICES'(1 << s) : '0;
      channels = (s < SLICES) ? '0 : CHANNELS'(1 << (s - SLICES));
      fire_events(slices, channels, 1'b0);
      #(event_latency);
      expect_register(ADDR_ERR_STATUS, {20'd0, channels, 2'd0, slices}, "ERR_STATUS after one event");
      expect_register(ADDR_ERR_FIRST, {1'b1, 19'd0, first_source_log[$], 5'd0, first_cause_log[$]}, "ERR_FIRST after one event");
      check(irq === 1'b1, "irq is high while an enabled error is set");
      write_register(ADDR_ERR_STATUS, {20'd0, channels, 2'd0, slices});
      wait_pclk(2);
      check(irq === 1'b0, "irq falls when ERR_STATUS is cleared");
      expect_register(ADDR_ERR_FIRST, {1'b1, 19'd0, first_source_log[$], 5'd0, first_cause_log[$]}, "ERR_FIRST stays after ERR_STATUS is cleared");
      write_register(ADDR_ERR_FIRST, 32'h8000_0000);
      expect_register(ADDR_ERR_FIRST, 32'd0, "ERR_FIRST after its clear");
    end

    // several sources in one cycle, then later errors that must not replace the first
    for (int i = 0; i < 12; i++) begin
      logic [31:0] first;
      slices = SLICES'($urandom);
      channels = CHANNELS'($urandom);
      if (slices == 0 && channels == 0) begin
        channels = 4'b1010;
      end
      fire_events(slices, channels, 1'($urandom));
      #(event_latency);
      first = {1'b1, 19'd0, lowest_source(slices, channels), 5'd0, first_cause_log[$]};
      fire_events(SLICES'($urandom), CHANNELS'($urandom), 1'b0);
      #(event_latency);
      expect_register(ADDR_ERR_FIRST, first, "ERR_FIRST names the lowest source of its cycle and keeps it");
      read_register(ADDR_ERR_STATUS, value);
      check((value & {20'd0, channels, 2'd0, slices}) == {20'd0, channels, 2'd0, slices}, "ERR_STATUS holds every source of one cycle");
      clear_errors();
      expect_register(ADDR_ERR_STATUS, 32'd0, "ERR_STATUS after its clear");
    end

    // NO_FREE_SLOT keeps its place and raises no interrupt
    fire_events('0, '0, 1'b1);
    #(event_latency);
    expect_register(ADDR_ERR_STATUS, 32'h0001_0000, "ERR_STATUS.NO_FREE_SLOT");
    expect_register(ADDR_ERR_FIRST, 32'd0, "ERR_FIRST ignores NO_FREE_SLOT");
    check(irq === 1'b0, "NO_FREE_SLOT raises no interrupt");
    write_register(ADDR_ERR_STATUS, 32'h0001_0000);
    expect_register(ADDR_ERR_STATUS, 32'd0, "ERR_STATUS.NO_FREE_SLOT after its clear");

    // the enable masks the interrupt
    fire_events(6'b000100, 4'b0000, 1'b0);
    #(event_latency);
    check(irq === 1'b1, "irq with IRQ_ENABLE.ERR set");
    write_register(ADDR_IRQ_ENABLE, 32'd0);
    wait_pclk(2);
    check(irq === 1'b0, "irq falls with IRQ_ENABLE.ERR");
    write_register(ADDR_IRQ_ENABLE, 32'd1);
    wait_pclk(2);
    check(irq === 1'b1, "irq rises again with IRQ_ENABLE.ERR");
    clear_errors();
    wait_pclk(2);
    check(irq === 1'b0, "irq low after the clear");
  endtask

  // Drive random events while software reads and clears. An event after the last clear of its bit must show,
  // and a bit must not show without an event shortly before the clear.
  task automatic test_event_stress();
    realtime clear_time [32];
    realtime first_clear_time = 0;
    logic [31:0] value;
    logic [31:0] first;
    bit error;
    bit done;
    realtime decode_time;
    realtime done_time;
    int rounds;
    $display("regs_tb: error events against reads and clears");
    clear_errors();
    wait_pclk(2);
    for (int s = 0; s < 32; s++) begin
      clear_time[s] = $realtime;
      last_event_time[s] = 0;
    end
    first_clear_time = $realtime;
    first_time_log.delete();
    first_source_log.delete();
    first_cause_log.delete();
    stress_on = 1'b1;
    rounds = 60;
    for (int round = 0; round <= rounds; round++) begin
      if (round == rounds) begin
        stress_on = 1'b0;
        #(event_latency);
      end
      apb_access(1'b0, ADDR_ERR_STATUS, '0, value, error, done, decode_time, done_time);
      for (int s = 0; s < 32; s++) begin
        if (ERR_STATUS_BITS[s]) begin
          if (last_event_time[s] > clear_time[s] && last_event_time[s] < decode_time - event_latency) begin
            check(value[s], $sformatf("ERR_STATUS bit %0d shows an event after its clear", s));
          end
          if (value[s]) begin
            check(last_event_time[s] > clear_time[s] - event_latency, $sformatf("ERR_STATUS bit %0d has an event behind it", s));
          end
        end
      end
      apb_access(1'b0, ADDR_ERR_FIRST, '0, first, error, done, decode_time, done_time);
      if (first[31]) begin
        int found = 0;
        foreach (first_time_log[i]) begin
          if (first_time_log[i] > first_clear_time - event_latency && first_source_log[i] == first[11:8] && first_cause_log[i] == first[2:0]) begin
            found++;
          end
        end
        check(found > 0, "ERR_FIRST names an error that occurred after its clear");
      end
      foreach (first_time_log[i]) begin
        if (first_time_log[i] > first_clear_time && first_time_log[i] < decode_time - event_latency) begin
          check(first[31], "ERR_FIRST is valid after an error");
          break;
        end
      end
      if (value != 0 && ($urandom_range(1) == 1 || round == rounds)) begin
        apb_access(1'b1, ADDR_ERR_STATUS, value, first, error, done, decode_time, done_time);
        for (int s = 0; s < 32; s++) begin
          if (value[s]) begin
            clear_time[s] = decode_time;
          end
        end
      end
      if ($urandom_range(3) == 0) begin
        apb_access(1'b1, ADDR_ERR_FIRST, 32'h8000_0000, first, error, done, decode_time, done_time);
        first_clear_time = decode_time;
      end
      wait_pclk($urandom_range(4));
    end
    #(event_latency);
    clear_errors();
    expect_register(ADDR_ERR_STATUS, 32'd0, "ERR_STATUS after the stress test");
  endtask

  // Assert a reset in each cycle of a table write and check that the write happened once or not at all.
  task automatic sweep_table(input int kind);
    int steps;
    int spacing;
    int outcomes [4] = '{0, 0, 0, 0};
    sweep_plan(steps, spacing);
    $display("regs_tb: %s in each cycle of a table write (%0d steps of %0d ps)", reset_name(kind), steps, spacing);
    for (int step = 0; step < steps; step++) begin
      int g;
      int first_write;
      int first_release;
      group_entry_t old_entry;
      group_entry_t entry;
      group_entry_t next_entry;
      logic [31:0] read_data;
      bit error;
      bit done;
      realtime decode_time;
      realtime done_time;
      int matching;
      g = $urandom_range(GROUPS - 1);
      old_entry = random_entry();
      write_group(g, old_entry);
      entry = random_entry();
      write_register(map_address($urandom_range(GROUPS - 1)), map_word(entry));
      first_write = table_writes;
      first_release = releases;
      core_seen_time = 0;
      fork
        apb_access(1'b1, ctrl_address(g), ctrl_word(entry), read_data, error, done, decode_time, done_time);
        pulse_reset(kind, step * spacing);
      join

      // judge the write that was in flight
      matching = 0;
      for (int i = first_write; i < table_writes; i++) begin
        if (write_index_log[i] == 6'(g) && write_entry_log[i] == entry) begin
          matching++;
        end
      end
      check(table_writes - first_write == matching && matching <= 1,
            $sformatf("step %0d: %0d table writes for one GROUP_CTRL, %0d of them its own", step, table_writes - first_write, matching));
      check(releases == first_release, $sformatf("step %0d: a table write releases nothing", step));
      if (done && !error) begin
        check(matching == 1 && write_time_log[first_write] < done_time, $sformatf("step %0d: GROUP_CTRL ended without pslverr after its write", step));
      end
      if ((kind & CORE_RESET) != 0 && done && core_seen_time > 0 && done_time > core_seen_time) begin
        check(error, $sformatf("step %0d: GROUP_CTRL waiting at the core reset ends with pslverr", step));
      end
      if ((kind & CORE_RESET) != 0 && done && (core_seen_time == 0 || done_time <= core_seen_time)) begin
        check(!error, $sformatf("step %0d: GROUP_CTRL done before the core reset ends without pslverr", step));
      end
      if (kind == APB_RESET) begin
        check(table_model[g] == ((matching != 0) ? entry : old_entry), $sformatf("step %0d: entry %0d is the old or the new one", step, g));
      end
      outcomes[outcome(done, error, matching)]++;

      // start the next access in the first cycle after the reset
      next_entry = random_entry();
      if (kind == CORE_RESET) begin
        next_entry.window_log2 = entry.window_log2;
        next_entry.base = entry.base;
        repeat (4) begin
          first_write = table_writes;
          apb_access(1'b1, ctrl_address(g), ctrl_word(next_entry), read_data, error, done, decode_time, done_time);
          check(done, $sformatf("step %0d: GROUP_CTRL after the core reset completes", step));
          if (!error) begin
            break;
          end
          check(table_writes == first_write, $sformatf("step %0d: a refused GROUP_CTRL writes nothing", step));
          check(decode_time < core_seen_time + reset_length + 3 * pclk_period, $sformatf("step %0d: pslverr only until the core reset ends", step));
        end
        check(!error && table_writes == first_write + 1 && write_entry_log[first_write] == next_entry,
              $sformatf("step %0d: the first GROUP_CTRL after the core reset writes the table once, with the kept staging register", step));
      end else begin
        write_group(g, next_entry);
      end
      check(table_model[g] == next_entry, $sformatf("step %0d: the table holds the entry written after the reset", step));
      settle();
    end
    report_outcomes(outcomes, "written");
  endtask

  // Assert a reset in each cycle of a slot release and check that the release happened once or not at all.
  task automatic sweep_release(input int kind);
    int steps;
    int spacing;
    int outcomes [4] = '{0, 0, 0, 0};
    sweep_plan(steps, spacing);
    $display("regs_tb: %s in each cycle of a slot release (%0d steps of %0d ps)", reset_name(kind), steps, spacing);
    for (int step = 0; step < steps; step++) begin
      int slice;
      int slot;
      int first_write;
      int first_release;
      logic [31:0] read_data;
      bit error;
      bit done;
      realtime decode_time;
      realtime done_time;
      int matching;
      slice = $urandom_range(SLICES - 1);
      slot = $urandom_range(SLOTS - 1);
      taker_percent = 20 + $urandom_range(60);
      first_write = table_writes;
      first_release = releases;
      core_seen_time = 0;
      fork
        apb_access(1'b1, ADDR_SLOT_RELEASE, {18'd0, 6'(slot), 5'd0, 3'(slice)}, read_data, error, done, decode_time, done_time);
        pulse_reset(kind, step * spacing);
      join
      matching = 0;
      for (int i = first_release; i < releases; i++) begin
        if (release_slice_log[i] == 3'(slice) && release_slot_log[i] == 6'(slot)) begin
          matching++;
        end
      end
      check(releases - first_release == matching && matching <= 1,
            $sformatf("step %0d: %0d releases for one SLOT_RELEASE, %0d of them its own", step, releases - first_release, matching));
      check(table_writes == first_write, $sformatf("step %0d: a release writes no table entry", step));
      if (done && !error) begin
        check(matching == 1 && release_time_log[first_release] < done_time, $sformatf("step %0d: SLOT_RELEASE ended without pslverr after its release", step));
      end
      if ((kind & CORE_RESET) != 0 && done && core_seen_time > 0 && done_time > core_seen_time) begin
        check(error, $sformatf("step %0d: SLOT_RELEASE waiting at the core reset ends with pslverr", step));
      end
      if ((kind & CORE_RESET) != 0 && done && (core_seen_time == 0 || done_time <= core_seen_time)) begin
        check(!error, $sformatf("step %0d: SLOT_RELEASE done before the core reset ends without pslverr", step));
      end
      outcomes[outcome(done, error, matching)]++;

      // start the next release in the first cycle after the reset
      slice = $urandom_range(SLICES - 1);
      slot = $urandom_range(SLOTS - 1);
      repeat (4) begin
        first_release = releases;
        apb_access(1'b1, ADDR_SLOT_RELEASE, {18'd0, 6'(slot), 5'd0, 3'(slice)}, read_data, error, done, decode_time, done_time);
        check(done, $sformatf("step %0d: SLOT_RELEASE after the reset completes", step));
        if (!error) begin
          break;
        end
        check((kind & CORE_RESET) != 0, $sformatf("step %0d: SLOT_RELEASE after presetn ends without pslverr", step));
        check(releases == first_release, $sformatf("step %0d: a refused SLOT_RELEASE releases nothing", step));
        check(decode_time < core_seen_time + reset_length + 3 * pclk_period, $sformatf("step %0d: pslverr only until the core reset ends", step));
      end
      check(!error && releases == first_release + 1 && release_slice_log[first_release] == 3'(slice) && release_slot_log[first_release] == 6'(slot),
            $sformatf("step %0d: the first SLOT_RELEASE after the reset releases its slot once", step));
      settle();
    end
    report_outcomes(outcomes, "released");
    taker_percent = 40;
  endtask

  // Assert a reset in each cycle of an event transfer and check that nothing false appears and the crossing still works.
  task automatic sweep_events(input int kind);
    int steps;
    int spacing;
    sweep_plan(steps, spacing);
    $display("regs_tb: %s in each cycle of an event transfer (%0d steps of %0d ps)", reset_name(kind), steps, spacing);
    for (int step = 0; step < steps; step++) begin
      logic [SLICES-1:0] slices;
      logic [CHANNELS-1:0] channels;
      logic [31:0] bits;
      logic [31:0] status;
      logic [31:0] first;
      logic [31:0] later_status;
      logic [31:0] later_first;
      logic [3:0] source;
      logic [2:0] cause;
      clear_errors();
      wait_pclk(2);
      slices = SLICES'($urandom) | 6'b000001;
      channels = CHANNELS'($urandom);
      bits = {20'd0, channels, 2'd0, slices};
      fork
        fire_events(slices, channels, 1'b0);
        pulse_reset(kind, step * spacing);
      join
      source = lowest_source(slices, channels);
      cause = first_cause_log[$];

      // read in the first cycle after the reset
      read_register(ADDR_ERR_STATUS, status);
      read_register(ADDR_ERR_FIRST, first);
      if ((kind & APB_RESET) != 0) begin
        check(status == 0 && first == 0, $sformatf("step %0d: ERR_STATUS and ERR_FIRST are clear after presetn", step));
      end else begin
        check((status & ~bits) == 0, $sformatf("step %0d: ERR_STATUS holds only events that occurred", step));
        check(!first[31] || first == {1'b1, 19'd0, source, 5'd0, cause}, $sformatf("step %0d: ERR_FIRST names the first event", step));
        if (real'(step * spacing) > event_latency) begin
          check(status == bits, $sformatf("step %0d: events carried before the core reset are kept", step));
        end
      end

      // later events still cross, once the core has left its reset
      wait (core_rst_n);
      wait_clk(3);
      fire_events(6'b100000, 4'b0001, 1'b1);
      #(event_latency);
      read_register(ADDR_ERR_STATUS, later_status);
      read_register(ADDR_ERR_FIRST, later_first);
      check(later_status == (status | 32'h0001_0120), $sformatf("step %0d: events after the reset arrive", step));
      if (first[31]) begin
        check(later_first == first, $sformatf("step %0d: ERR_FIRST keeps its first error", step));
      end else begin
        check(later_first == {1'b1, 19'd0, 4'd5, 5'd0, first_cause_log[$]}, $sformatf("step %0d: ERR_FIRST takes the first error after the reset", step));
      end
      settle();
    end
    clear_errors();
  endtask

  // run
  initial begin
    realtime start_time;
    void'($value$plusargs("clk_ps=%d", clk_period));
    void'($value$plusargs("pclk_ps=%d", pclk_period));
    void'($value$plusargs("phase_ps=%d", pclk_phase));
    void'($value$plusargs("tree=%d", tree_depth));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("steps=%d", sweep_steps));
    void'($value$plusargs("first_reset=%d", first_reset));
    void'($value$plusargs("late_taken=%d", late_taken));
    rst_n = (first_reset & CORE_RESET) == 0;
    void'($urandom(seed));
    reset_length = (4 * pclk_period > 48 * clk_period) ? 4 * pclk_period : 48 * clk_period;
    event_latency = 14 * (pclk_period + clk_period);
    $display("regs_tb: clk %0d ps, pclk %0d ps, reset tree %0d, reset %0d ps, first reset %s, release taken %0d cycles after sending, seed %0d",
             clk_period, pclk_period, tree_depth, reset_length, reset_name(first_reset), late_taken, seed);

    // start both clocks, pclk at an odd phase to clk
    fork
      forever begin
        #(clk_period / 2) clk = 1'b1;
        #(clk_period - clk_period / 2) clk = 1'b0;
      end
      begin
        #(pclk_phase);
        forever begin
          #(pclk_period / 2) pclk = 1'b1;
          #(pclk_period - pclk_period / 2) pclk = 1'b0;
        end
      end
    join_none

    // reset from the power-up state, both resets together or presetn alone
    #(reset_length + 0.5);
    presetn = 1'b1;
    rst_n = 1'b1;
    settle();
    started = 1'b1;
    @(posedge pclk);
    start_time = $realtime;

    test_reset_values();
    test_registers();
    test_slave_errors();
    test_core_reset_status();
    test_events();
    test_event_stress();
    for (int kind = APB_RESET; kind <= BOTH_RESETS; kind++) begin
      sweep_table(kind);
      sweep_release(kind);
      sweep_events(kind);
      @(posedge pclk);
      test_reset_values();
    end

    $display("regs_tb: %0d checks, %0d failed, %0.1f us simulated", checks, failures, ($realtime - start_time) / 1.0e6);
    if (failures > 0) begin
      $fatal(1, "regs_tb: FAILED");
    end
    $display("regs_tb: PASSED");
    $finish;
  end

endmodule

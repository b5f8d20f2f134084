// RAM clock gate testbench

module ram_gate_tb #(
  parameter int WORDS = 128
);

  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int PERIOD = 10;
  localparam int FIRST_EDGE = PERIOD / 2;
  localparam int SHOWN_ERRORS = 10;
  localparam int REPORT_EVERY = 1000;
  localparam int SCAN_EVERY = 1500;
  localparam int READ_PIN = 0;
  localparam int WRITE_PIN = 1;

  typedef logic [ADDRESS_BITS-1:0] address_t;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic read_enable = 1'b0;
  address_t read_address = '0;
  logic [63:0] read_data;
  logic write_enable = 1'b0;
  address_t write_address = '0;
  logic [63:0] write_data = '0;

  string name;
  int cycles;
  int seed;
  int errors;
  int last_scan;

  // Counts
  int edge_count;
  int read_count;
  int write_count;
  int blocked_count;
  int scan_count;
  int idle_checked [2];
  int active_checked [2];
  int pin_errors [2];
  int compared_count;
  int excluded_count;
  int held_count;
  int readback_count;

  // Wrapper under test
  if (WORDS == 128) begin : gen_ram
    ram_128x64 dut (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data)
    );
  end else begin : gen_ram
    ram_64x64 dut (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data)
    );
  end

  always #(PERIOD / 2) clk = ~clk;

  task automatic fail(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR %s: %s", name, message);
    end
  endtask

  // Stimulus of the last four edges, by edge number modulo 4
  bit pin_active [2][4];
  bit read_at [4];

  // Edges of each macro clock pin in the last four cycles
  int rises [2][4];
  int falls [2][4];
  int strays [2][4];

  // Sort each change of a pin by the cycle and phase of clk in which it falls.
  // Cycle numbers come from the clock's fixed period rather than from an
  // event on clk, because the pin and clk change in the same time step and
  // their order within it is free.
  function automatic void note_edge(input int pin, input logic value);
    longint offset;
    int slot;
    if ($time < FIRST_EDGE) begin
      return;
    end
    offset = $time - FIRST_EDGE;
    slot = int'((offset / PERIOD) % 4);
    if (value === 1'b1 && offset % PERIOD == 0) begin
      rises[pin][slot]++;
    end else if (value === 1'b0 && offset % PERIOD == PERIOD / 2) begin
      falls[pin][slot]++;
    end else begin
      strays[pin][slot]++;
    end
  endfunction

  always @(gen_ram.dut.u_macro.rclk) begin
    note_edge(READ_PIN, gen_ram.dut.u_macro.rclk);
  end

  always @(gen_ram.dut.u_macro.wclk) begin
    note_edge(WRITE_PIN, gen_ram.dut.u_macro.wclk);
  end

  // Flag read_data moving anywhere but at the edge of a read
  always @(read_data) begin
    longint offset;
    int slot;
    if ($time >= FIRST_EDGE) begin
      offset = $time - FIRST_EDGE;
      slot = int'((offset / PERIOD) % 4);
      if (!read_at[slot]) begin
        fail($sformatf("cycle %0d: read_data changed at time %0d without a read", offset / PERIOD, $time));
      end else if (offset % PERIOD != 0) begin
        fail($sformatf("cycle %0d: read_data changed at time %0d, off the edge of clk", offset / PERIOD, $time));
      end
    end
  end

  // Check one pin over one finished cycle
  task automatic check_pin(input int pin, input int cycle);
    int slot;
    string pin_name;
    slot = cycle % 4;
    pin_name = pin == READ_PIN ? "rclk" : "wclk";
    if (pin_active[pin][slot]) begin
      active_checked[pin]++;
      if (rises[pin][slot] != 1 || falls[pin][slot] != 1 || strays[pin][slot] != 0) begin
        pin_errors[pin]++;
        fail($sformatf("cycle %0d: %s has %0d rising, %0d falling and %0d other changes, and the cycle %s",
                       cycle, pin_name, rises[pin][slot], falls[pin][slot], strays[pin][slot],
                       pin == READ_PIN ? "reads" : "writes"));
      end
    end else begin
      idle_checked[pin]++;
      if (rises[pin][slot] != 0 || falls[pin][slot] != 0 || strays[pin][slot] != 0) begin
        pin_errors[pin]++;
        fail($sformatf("cycle %0d: %s has %0d rising, %0d falling and %0d other changes, and the cycle %s",
                       cycle, pin_name, rises[pin][slot], falls[pin][slot], strays[pin][slot],
                       pin == READ_PIN ? "has no read" : "has no write"));
      end
    end
    rises[pin][slot] = 0;
    falls[pin][slot] = 0;
    strays[pin][slot] = 0;
  endtask

  // Reference model, two-state with a known flag a word so that it also
  // works where the simulator has no unknown values
  bit [63:0] model_words [WORDS];
  bit model_known [WORDS];
  bit [63:0] expected;
  bit expected_known;
  logic [63:0] held;
  bit in_readback;

  // Apply one edge: drive the ports, wait for the edge, then check read_data
  // against the model and the clock pins over the cycle before. The ports
  // change at a random point of either phase of clk, so that a gate that
  // passes a change of its enable while clk is high shows a stray edge.
  task automatic step(input bit read, input address_t raddress, input bit write, input address_t waddress,
                      input bit [63:0] wdata, input bit scan);
    int slot;
    bit same_word;
    slot = edge_count % 4;
    #(below(PERIOD - 2));
    read_enable = read;
    read_address = raddress;
    write_enable = write;
    write_address = waddress;
    write_data = wdata;
    scan_en = scan;
    pin_active[READ_PIN][slot] = read | scan;
    pin_active[WRITE_PIN][slot] = write | scan;
    read_at[slot] = read;

    @(posedge clk);
    #1;

    // read_data after the edge
    same_word = write && !scan && waddress == raddress;
    if (read) begin
      read_count++;
      if (same_word) begin
        excluded_count++;
        expected_known = 0;
      end else begin
        expected = model_words[raddress];
        expected_known = model_known[raddress];
      end
      held = read_data;
    end else if (read_count > 0) begin
      held_count++;
      if (read_data !== held) begin
        fail($sformatf("cycle %0d: read_data %h did not hold %h without a read", edge_count, read_data, held));
      end
    end
    if (expected_known) begin
      compared_count++;
      readback_count += int'(in_readback && read);
      if (read_data !== expected) begin
        fail($sformatf("cycle %0d: read_data %h, expected %h (%s)", edge_count, read_data, expected,
                       read ? $sformatf("read of word %0d", raddress) : "held"));
      end
    end

    // Model the write, which scan blocks
    if (scan) begin
      scan_count++;
      blocked_count += int'(write);
    end else if (write) begin
      write_count++;
      model_words[waddress] = wdata;
      model_known[waddress] = 1;
    end

    if (edge_count > 0) begin
      check_pin(READ_PIN, edge_count - 1);
      check_pin(WRITE_PIN, edge_count - 1);
    end
    edge_count++;
    if (edge_count % REPORT_EVERY == 0) begin
      $display("%s: %0d cycles, %0d reads, %0d writes, %0d scan cycles, %0d errors", name, edge_count, read_count,
               write_count, scan_count, errors);
    end
  endtask

  // xorshift64, the same sequence in every simulator
  bit [63:0] random_state;

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // Draw each random value in a statement of its own, as the order in which
  // a call's arguments are evaluated differs between simulators.
  task automatic idle();
    address_t raddress;
    address_t waddress;
    raddress = address_t'(random64());
    waddress = address_t'(random64());
    step(0, raddress, 0, waddress, random64(), 0);
  endtask

  task automatic read_back();
    in_readback = 1;
    for (int word = 0; word < WORDS; word++) begin
      address_t waddress;
      waddress = address_t'(random64());
      step(1, address_t'(word), 0, waddress, random64(), 0);
    end
    in_readback = 0;
  endtask

  // Random traffic
  int duty_percent [7] = '{2, 10, 25, 50, 75, 90, 100};
  int same_percent [3] = '{0, 10, 50};

  task automatic traffic(input int length);
    int read_percent;
    int write_percent;
    int same;
    int recent;
    address_t last_written;
    read_percent = duty_percent[below(7)];
    write_percent = duty_percent[below(7)];
    same = same_percent[below(3)];
    recent = below(2) * 30;
    last_written = '0;
    for (int cycle = 0; cycle < length; cycle++) begin
      bit read;
      bit write;
      bit same_word;
      bit last_word;
      address_t raddress;
      address_t waddress;
      read = chance(read_percent);
      write = chance(write_percent);
      same_word = chance(same);
      last_word = chance(recent);
      waddress = address_t'(random64());
      raddress = address_t'(random64());
      if (same_word) begin
        raddress = waddress;
      end else if (last_word) begin
        raddress = last_written;
      end
      step(read, raddress, write, waddress, random64(), 0);
      if (write) begin
        last_written = waddress;
      end
    end
  endtask

  // Scan burst with random enables, then a read-back in function mode
  task automatic scan_burst(input int length);
    int start_writes;
    $display("%s: scan burst of %0d cycles at cycle %0d", name, length, edge_count);
    start_writes = blocked_count;
    for (int cycle = 0; cycle < length; cycle++) begin
      bit read;
      bit write;
      address_t raddress;
      address_t waddress;
      read = chance(50);
      write = chance(70);
      waddress = address_t'(random64());
      raddress = chance(20) ? waddress : address_t'(random64());
      step(read, raddress, write, waddress, random64(), 1);
    end
    $display("%s: %0d writes blocked, reading back %0d words", name, blocked_count - start_writes, WORDS);
    read_back();
  endtask

  initial begin
    name = WORDS == 128 ? "ram_128x64" : "ram_64x64";
    if (WORDS != 128 && WORDS != 64) begin
      $fatal(1, "no wrapper of %0d words", WORDS);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 5000;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    $display("%s: seed %0d, %0d cycles of traffic", name, seed, cycles);

    // Fill every word back to back, then read each
    idle();
    for (int word = 0; word < WORDS; word++) begin
      address_t raddress;
      raddress = address_t'(random64());
      step(0, raddress, 1, address_t'(word), random64(), 0);
    end
    read_back();
    $display("%s: filled and read back %0d words", name, WORDS);

    // Mix idle stretches, traffic of random duty and scan bursts, with a
    // scan burst at least every SCAN_EVERY cycles
    last_scan = edge_count;
    while (edge_count < cycles) begin
      int choice;
      choice = below(100);
      if (choice < 10 || edge_count - last_scan >= SCAN_EVERY) begin
        scan_burst(1 + below(40));
        last_scan = edge_count;
      end else if (choice < 25) begin
        repeat (20 + below(380)) idle();
      end else begin
        traffic(10 + below(290));
      end
    end

    // Read every word back, and let the last cycle be checked
    read_back();
    repeat (2) idle();

    $display("%s: %0d cycles, %0d reads, %0d writes, %0d scan cycles with %0d writes blocked", name, edge_count,
             read_count, write_count, scan_count, blocked_count);
    $display("%s: rclk checked in %0d idle and %0d active cycles, %0d errors", name, idle_checked[READ_PIN],
             active_checked[READ_PIN], pin_errors[READ_PIN]);
    $display("%s: wclk checked in %0d idle and %0d active cycles, %0d errors", name, idle_checked[WRITE_PIN],
             active_checked[WRITE_PIN], pin_errors[WRITE_PIN]);
    $display("%s: read_data compared in %0d cycles, held in %0d, %0d same-word reads left out, %0d words read back",
             name, compared_count, held_count, excluded_count, readback_count);

    // Fail a run that missed a kind of cycle
    if (idle_checked[READ_PIN] == 0 || active_checked[READ_PIN] == 0 || idle_checked[WRITE_PIN] == 0
        || active_checked[WRITE_PIN] == 0 || blocked_count == 0 || excluded_count == 0 || held_count == 0) begin
      fail("the traffic missed idle or active cycles of a pin, blocked writes, same-word reads or held cycles");
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $error("%s: %0d checks failed", name, errors);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule

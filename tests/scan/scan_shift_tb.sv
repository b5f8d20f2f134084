// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int MARKER_BITS = 8;
  localparam bit [MARKER_BITS-1:0] MARKER = 8'b1110_1000;
  localparam int PATTERN_BITS = 32;
  localparam int WINDOW = MARKER_BITS + PATTERN_BITS;
  localparam realtime PERIOD = 10ns;
  localparam realtime CLOCK_OFFSET = 3ns;
  localparam int REPORTED_MISMATCHES = 4;

  logic [CLOCKS-1:0] clocks;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int mismatches [CHAINS];
  int observed_length [CHAINS];
  int finished;

  scan_dut u_dut (
    .clocks(clocks),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Marker first, then 0011 repeating
  function automatic bit stream_bit(int position);
    if (position < MARKER_BITS) begin
      return MARKER[MARKER_BITS-1-position];
    end
    return ((position - MARKER_BITS) % 4) >= 2;
  endfunction

  // Hold scan enable high from the start
  initial begin
    scan_en = 1'b1;
  end

  // Run every clock at 10 ns, each a little later than the one before
  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_clock
    initial begin
      clocks[clock] = 1'b0;
      #(PERIOD / 4 + clock * CLOCK_OFFSET);
      forever begin
        clocks[clock] = 1'b1;
        #(PERIOD / 2);
        clocks[clock] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // Shift each chain on its own clock and compare the window after its length
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      logic seen [$];
      bit expected;
      int edges;
      int last;

      scan_in[chain] = stream_bit(0);
      last = LENGTH[chain] + WINDOW - 1;
      for (edges = 1; edges <= last; edges++) begin
        @(negedge clocks[CLOCK[chain]]);
        seen.push_back(scan_out[chain]);
        if (edges >= LENGTH[chain]) begin
          expected = stream_bit(edges - LENGTH[chain]) ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED_MISMATCHES) begin
              $display("scan chain %0d: after %0d shifts scan_out is %b, expected %b", chain, edges,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = edges < WINDOW ? stream_bit(edges) : 1'b0;
        if (chain == 0 && edges % 1000 == 0) begin
          $display("scan chain 0: %0d of %0d shifts", edges, last);
        end
      end

      // Find where the marker came out, to report the length that the chain showed
      observed_length[chain] = -1;
      for (int start = 0; start + MARKER_BITS <= seen.size(); start++) begin
        bit found;
        found = 1'b1;
        for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++) begin
          if (seen[start + bit_index] !== (stream_bit(bit_index) ^ INVERTED[chain])) begin
            found = 1'b0;
          end
        end
        if (found && observed_length[chain] < 0) begin
          observed_length[chain] = start + 1;
        end
      end
      finished++;
    end
  end

  // Report each chain once all have shifted
  initial begin
    int passed;
    int failed;

    $display("scan shift of %s: %0d chains, longest %0d, window %0d bits", LEVEL, CHAINS, LONGEST, WINDOW);
    wait (finished == CHAINS);
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        passed++;
        $display("scan chain %0d: PASS, length %0d, %s, clock %s", chain, LENGTH[chain],
                 INVERTED[chain] ? "inverted" : "not inverted", CLOCK_NAME[CLOCK[chain]]);
      end else begin
        failed++;
        if (observed_length[chain] < 0) begin
          $error("scan chain %0d: FAIL, %0d of %0d bits differ, marker never seen, length %0d expected",
                 chain, mismatches[chain], WINDOW, LENGTH[chain]);
        end else begin
          $error("scan chain %0d: FAIL, %0d of %0d bits differ, marker after %0d shifts where %0d are expected",
                 chain, mismatches[chain], WINDOW, observed_length[chain], LENGTH[chain]);
        end
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that outlasts every chain
  initial begin
    #((LONGEST + WINDOW + 20) * PERIOD + CLOCKS * CLOCK_OFFSET);
    $fatal(1, "scan shift: time-out before every chain finished");
  end

endmodule

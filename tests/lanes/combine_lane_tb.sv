// Combine lane testbench

module combine_lane_tb;

  localparam int CAPACITY = 65536;
  localparam int LATENCY = 3;
  localparam int GROUP_COUNT = 5;
  localparam int REPORT_EVERY = 5000;
  localparam int SHOWN_ERRORS = 10;

  typedef struct packed {
    logic [3:0] gap;
    logic [2:0] group;
    logic pass;
    logic [1:0] op;
    logic [1:0] dtype;
    logic [31:0] stored;
    logic [31:0] incoming;
    logic [31:0] expected;
  } vector_t;

  typedef struct packed {
    logic valid;
    logic [31:0] index;
    logic [31:0] expected;
  } pending_t;

  logic clk;
  logic scan_en;
  logic valid;
  logic [1:0] op;
  logic [1:0] dtype;
  logic pass;
  logic [31:0] stored;
  logic [31:0] incoming;
  logic [31:0] result;

  vector_t vectors [CAPACITY];
  pending_t pipe [LATENCY];
  string group_names [GROUP_COUNT] = '{"directed", "random INT32", "random FP32", "random BF16", "pass"};
  int group_checked [GROUP_COUNT];
  int group_errors [GROUP_COUNT];
  int total;
  int checked;
  int held;
  int errors;
  logic have_last;
  logic [31:0] last_result;

  combine_lane u_lane (
    .clk(clk),
    .scan_en(scan_en),
    .valid(valid),
    .op(op),
    .dtype(dtype),
    .pass(pass),
    .stored(stored),
    .incoming(incoming),
    .result(result)
  );

  // run the clock
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // report one mismatch
  task automatic report_error(input int index, input logic [31:0] got, input logic [31:0] want);
    vector_t vector;
    vector = vectors[index];
    errors++;
    group_errors[vector.group]++;
    if (errors <= SHOWN_ERRORS) begin
      $display("MISMATCH case %0d (%s): op %0d type %0d pass %0d stored %08h incoming %08h expected %08h got %08h",
               index, group_names[vector.group], vector.op, vector.dtype, vector.pass,
               vector.stored, vector.incoming, want, got);
    end
  endtask

  // check the result of the item that entered LATENCY cycles ago
  task automatic check_result();
    pending_t item;
    item = pipe[LATENCY-1];
    if (item.valid) begin
      checked++;
      group_checked[vectors[item.index].group]++;
      if (result !== item.expected) begin
        report_error(item.index, result, item.expected);
      end
      have_last = 1'b1;
      last_result = result;
      if (checked % REPORT_EVERY == 0) begin
        $display("checked %0d of %0d cases, %0d errors", checked, total, errors);
      end
    end else if (have_last) begin
      held++;
      if (result !== last_result) begin
        errors++;
        if (errors <= SHOWN_ERRORS) begin
          $display("MISMATCH idle cycle before case %0d: result %08h, held value %08h", pipe[0].index, result, last_result);
        end
      end
    end
  endtask

  // advance the expectation pipeline
  task automatic shift_pipe(input logic item_valid, input int index, input logic [31:0] expected);
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      pipe[stage] = pipe[stage-1];
    end
    pipe[0].valid = item_valid;
    pipe[0].index = index;
    pipe[0].expected = expected;
  endtask

  // drive one idle cycle with unknown operands
  task automatic drive_idle(input int index);
    valid = 1'b0;
    op = 'x;
    dtype = 'x;
    pass = 1'bx;
    stored = 'x;
    incoming = 'x;
    shift_pipe(1'b0, index, '0);
  endtask

  // load the vectors and run them
  initial begin
    string path;
    vector_t vector;
    int index;
    logic found_end;

    scan_en = 1'b0;
    valid = 1'b0;
    op = '0;
    dtype = '0;
    pass = 1'b0;
    stored = '0;
    incoming = '0;
    total = 0;
    checked = 0;
    held = 0;
    errors = 0;
    have_last = 1'b0;
    last_result = '0;
    for (int stage = 0; stage < LATENCY; stage++) begin
      pipe[stage] = '0;
    end
    for (int group = 0; group < GROUP_COUNT; group++) begin
      group_checked[group] = 0;
      group_errors[group] = 0;
    end

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/lanes/combine_lane.hex";
    end
    $readmemh(path, vectors);
    while (total < CAPACITY - 1 && !$isunknown(vectors[total]) && vectors[total] !== '1) begin
      total++;
    end
    found_end = vectors[total] === '1;
    $display("combine lane bench: %0d cases from %s", total, path);
    if (!found_end) begin
      $display("vector file has no end marker");
    end

    // let the valid stages settle before the first case
    repeat (LATENCY + 1) begin
      @(negedge clk);
    end

    index = 0;
    while (index < total) begin
      vector = vectors[index];
      if (index == 0 || vector.group != vectors[index-1].group) begin
        $display("group %s", group_names[vector.group]);
      end
      for (int idle = 0; idle < int'(vector.gap); idle++) begin
        @(negedge clk);
        check_result();
        drive_idle(index);
      end
      @(negedge clk);
      check_result();
      valid = 1'b1;
      op = vector.op;
      dtype = vector.dtype;
      pass = vector.pass;
      stored = vector.stored;
      incoming = vector.incoming;
      shift_pipe(1'b1, index, vector.expected);
      index++;
    end

    // drain the pipeline and watch the result hold
    repeat (LATENCY + 4) begin
      @(negedge clk);
      check_result();
      drive_idle(total);
    end

    for (int group = 0; group < GROUP_COUNT; group++) begin
      $display("  %s: %0d checked, %0d errors", group_names[group], group_checked[group], group_errors[group]);
    end
    $display("checked %0d cases and %0d idle cycles, %0d errors", checked, held, errors);
    if (found_end && total > 0 && checked == total && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "combine lane bench failed");
    end
    $finish;
  end

endmodule

// Table write and release, clk side

module regs_command import reduce_pkg::*; (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic command_request,
  input  logic command_release,
  input  logic [5:0] command_index,
  input  group_entry_t command_entry,
  output logic command_ack,
  output logic table_write,
  output logic [5:0] table_index,
  output group_entry_t table_entry,
  output logic release_valid,
  output logic [2:0] release_slice,
  output logic [5:0] release_slot
);

  // synchronize the request
  logic request_seen;

  sync_bit u_request_sync (
    .clk(clk),
    .data_in(command_request),
    .data_out(request_seen)
  );

  // start a command once per request
  logic command_start;
  assign command_start = request_seen & ~table_write & ~release_valid & ~command_ack;

  // capture the held command
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(command_start),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    table_index <= command_index;
    table_entry <= command_entry;
  end

  // A release travels in the expected-mask field, where SLOT_RELEASE has the same bit positions.
  assign release_slice = table_entry.expected[2:0];
  assign release_slot = table_entry.expected[13:8];

  // Acknowledge a table write or release in the cycle after its pulse, once the table or the dispatch
  // arbiter has taken it, so that pready cannot return ahead of it when pclk is the faster clock.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_write <= 1'b0;
      release_valid <= 1'b0;
      command_ack <= 1'b0;
    end else begin
      table_write <= command_start & ~command_release;
      release_valid <= command_start & command_release;
      command_ack <= table_write | release_valid | (command_ack & request_seen);
    end
  end

endmodule

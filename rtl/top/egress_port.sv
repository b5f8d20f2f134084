// Egress port

module egress_port import reduce_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,
  input  logic [SLICES-1:0] result_valid,
  input  link_word_t [SLICES-1:0] result_word,
  input  logic arrive,
  input  logic [SLICES-1:0] arrive_slice,
  input  logic [3:0] arrive_child,
  output logic beat_loaded,
  output logic port_valid,
  input  logic port_ready,
  output logic [HEADER_BITS-1:0] port_header,
  output logic [PAYLOAD_BITS-1:0] port_payload
);

  localparam int FIFO_BEATS = 8;

  typedef struct packed {
    logic [1:0] dtype;
    logic [1:0] op;
    logic [3:0] child;
    logic [15:0] sequence_number;
    logic [15:0] collective;
    logic [PAYLOAD_BITS-1:0] payload;
  } beat_t;

  beat_t incoming;
  beat_t fifo_data [FIFO_BEATS];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic fifo_empty;
  logic load;
  logic bypass;
  logic beat_waiting;
  logic write;
  logic read;
  logic output_clk;
  logic output_valid;
  beat_t output_beat;

  // select the arriving beat
  always_comb begin
    incoming = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (arrive_slice[k]) begin
        incoming.payload = incoming.payload | result_word[k].payload;
        incoming.collective = incoming.collective | result_word[k].collective;
        incoming.sequence_number = incoming.sequence_number | result_word[k].sequence_number;
        incoming.op = incoming.op | result_word[k].op;
        incoming.dtype = incoming.dtype | result_word[k].dtype;
      end
    end
    incoming.child = arrive_child;
  end

  // An arriving beat goes straight to the output register when the FIFO is empty and the register
  // frees, which saves a cycle of latency.
  assign fifo_empty = count == 4'd0;
  assign load = ~output_valid | port_ready;
  assign bypass = arrive & fifo_empty & load;
  assign write = arrive & ~bypass;
  assign read = ~fifo_empty & load;
  assign beat_loaded = read | bypass;

  // Write every arriving beat at the write pointer and advance the pointer only when the beat stays,
  // which keeps the ready port out of the FIFO's clock enables.
  for (genvar e = 0; e < FIFO_BEATS; e++) begin : g_entry
    logic entry_clk;
    beat_t stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(arrive & (write_pointer == 3'(e))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign fifo_data[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(write);
      read_pointer <= read_pointer + 3'(read);
      count <= count + 4'(write) - 4'(read);
    end
  end

  // Open the output register's clock whenever a beat is there to load, and let port_ready select
  // between the new beat and the held one. A clock gate enabled by port_ready would leave the input
  // port's path only the gate's early clock, which missed setup by 93 ps behind the clock tree.
  assign beat_waiting = arrive | ~fifo_empty;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(beat_waiting),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (load) begin
      output_beat <= fifo_empty ? incoming : fifo_data[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= beat_loaded | (output_valid & ~port_ready);
    end
  end

  // drive the port
  assign port_valid = output_valid & port_enable;
  assign port_header = {24'd0, output_beat.dtype, output_beat.op, output_beat.child, output_beat.sequence_number, output_beat.collective};
  assign port_payload = output_beat.payload;

  // check the schedule against the slices
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) arrive |-> |(arrive_slice & result_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write & (count == 4'(FIFO_BEATS))));

endmodule

// Two-port RAM, 64 words of 64 bits

module ram_64x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;
  logic write_allowed;

  // Clock each port only in cycles with an access, since the macro draws
  // energy on every edge of its clock pins whatever the enables.
  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  // An open gate changes nothing at the ports, so check every clock edge
  // against its enable
  assert property (@(posedge read_clk) read_enable | scan_en);
  assert property (@(posedge write_clk) write_enable | scan_en);

  // block writes while scan shifts random values through the write registers
  assign write_allowed = write_enable & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(read_enable),
    .wen_in(write_allowed),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule

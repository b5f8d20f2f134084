// Core reset tree

module reset_tree import reduce_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  output logic port_enable,
  output logic regs_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic [CHANNELS-1:0] ingress_rst_n,
  output logic [SLICES-1:0] dispatch_rst_n,
  output logic ingress_table_rst_n,
  output logic alloc_rst_n,
  output logic [PORTS-1:0] egress_rst_n
);

  logic core_rst_n;
  logic west_rst_n;
  logic middle_rst_n;
  logic east_rst_n;
  logic south_rst_n;
  logic regs_stage;
  logic [SLICES-1:0] slice_stage;
  logic [CHANNELS-1:0] ingress_stage;
  logic [SLICES-1:0] dispatch_stage;
  logic ingress_table_stage;
  logic alloc_stage;
  logic [PORTS-1:0] egress_stage;

  // synchronize the release
  reset_sync u_sync (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n_sync(core_rst_n)
  );

  // The port handshakes take the synchronizer output itself, so that they fall while rst_n is asserted.
  assign port_enable = core_rst_n;

  // register one copy per region
  always_ff @(posedge clk) begin
    west_rst_n <= core_rst_n;
    middle_rst_n <= core_rst_n;
    east_rst_n <= core_rst_n;
    south_rst_n <= core_rst_n;
  end

  // register one copy per unit
  always_ff @(posedge clk) begin
    ingress_stage <= {CHANNELS{west_rst_n}};
    dispatch_stage <= {SLICES{west_rst_n}};
    ingress_table_stage <= west_rst_n;
    slice_stage <= {SLICES{middle_rst_n}};
    alloc_stage <= east_rst_n;
    egress_stage <= {PORTS{east_rst_n}};
    regs_stage <= south_rst_n;
  end

  // Assert every copy at once through the synchronizer output, so that no unit runs on the stale
  // stages at power-up or in the two cycles after rst_n falls. The release follows the stages.
  assign ingress_rst_n = ingress_stage & {CHANNELS{core_rst_n}};
  assign dispatch_rst_n = dispatch_stage & {SLICES{core_rst_n}};
  assign ingress_table_rst_n = ingress_table_stage & core_rst_n;
  assign slice_rst_n = slice_stage & {SLICES{core_rst_n}};
  assign alloc_rst_n = alloc_stage & core_rst_n;
  assign egress_rst_n = egress_stage & {PORTS{core_rst_n}};
  assign regs_rst_n = regs_stage & core_rst_n;

endmodule

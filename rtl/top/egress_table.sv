// Egress copy of the group table

module egress_table import reduce_pkg::*; (
  input  logic clk,
  input  logic scan_en,
  input  logic table_write,
  input  logic [5:0] table_index,
  input  logic [3:0] table_port_mask,
  input  logic [3:0] table_child,
  input  logic [SLICES-1:0][5:0] read_index,
  output logic [SLICES-1:0][3:0] read_port_mask,
  output logic [SLICES-1:0][3:0] read_child
);

  logic [3:0] entry_port_mask [GROUPS];
  logic [3:0] entry_child [GROUPS];

  // write the entries
  for (genvar g = 0; g < GROUPS; g++) begin : g_entry
    logic entry_clk;
    logic [3:0] stored_port_mask;
    logic [3:0] stored_child;

    clock_gate u_gate (
      .clk(clk),
      .enable(table_write & (table_index == 6'(g))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_port_mask <= table_port_mask;
      stored_child <= table_child;
    end

    assign entry_port_mask[g] = stored_port_mask;
    assign entry_child[g] = stored_child;
  end

  // read one port per slice
  for (genvar k = 0; k < SLICES; k++) begin : g_read
    assign read_port_mask[k] = entry_port_mask[read_index[k]];
    assign read_child[k] = entry_child[read_index[k]];
  end

endmodule

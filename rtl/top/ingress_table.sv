// Ingress copy of the group table

module ingress_table import reduce_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic table_write,
  input  logic [5:0] table_index,
  input  logic table_valid,
  input  logic [CHILDREN-1:0] table_expected,
  input  logic [3:0] table_window_log2,
  input  logic [8:0] table_base,
  input  logic [CHANNELS-1:0][5:0] read_index,
  output logic [CHANNELS-1:0] read_valid,
  output logic [CHANNELS-1:0][CHILDREN-1:0] read_expected,
  output logic [CHANNELS-1:0][3:0] read_window_log2,
  output logic [CHANNELS-1:0][5:0] read_base_row,
  output logic [CHANNELS-1:0][2:0] read_base_column
);

  typedef struct packed {
    logic [CHILDREN-1:0] expected;
    logic [3:0] window_log2;
    logic [5:0] base_row;
    logic [2:0] base_column;
  } fields_t;

  logic [GROUPS-1:0] entry_valid;
  fields_t entry_fields [GROUPS];
  fields_t write_fields;

  // Store BASE as rows and columns of six, so that the mapping at beat 0 needs no divider.
  assign write_fields.expected = table_expected;
  assign write_fields.window_log2 = table_window_log2;
  assign write_fields.base_row = 6'(table_base / 9'd6);
  assign write_fields.base_column = 3'(table_base % 9'd6);

  // write the entries
  for (genvar g = 0; g < GROUPS; g++) begin : g_entry
    logic write_here;
    logic entry_clk;
    fields_t stored;

    assign write_here = table_write & (table_index == 6'(g));

    clock_gate u_gate (
      .clk(clk),
      .enable(write_here),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_fields;
    end

    assign entry_fields[g] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[g] <= 1'b0;
      end else if (write_here) begin
        entry_valid[g] <= table_valid;
      end
    end
  end

  // read one port per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_read
    fields_t fields;
    assign fields = entry_fields[read_index[c]];
    assign read_valid[c] = entry_valid[read_index[c]];
    assign read_expected[c] = fields.expected;
    assign read_window_log2[c] = fields.window_log2;
    assign read_base_row[c] = fields.base_row;
    assign read_base_column[c] = fields.base_column;
  end

endmodule

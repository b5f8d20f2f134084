// Slot mapping

module slot_map import reduce_pkg::*; (
  input  logic [7:0] sequence_low,
  input  logic [3:0] window_log2,
  input  logic [2:0] base_column,
  output logic [5:0] row,
  output logic wrap,
  output logic [SLICES-1:0] slice
);

  localparam int WINDOWS = 9;

  logic [WINDOWS-1:0][5:0] offset_row;
  logic [WINDOWS-1:0][SLICES-1:0] offset_column;
  logic [WINDOWS-1:0] window;
  logic [SLICES-1:0] base_onehot;
  logic [SLICES-1:0] column;

  // Split the offset into rows and columns of six for every window size while the table is read, so
  // that only a select waits for WINDOW_LOG2. The slot is the base row plus the row plus the column
  // carry, added where the word leaves the buffer. Because 384 is 64 rows of six, the modulo 384 is
  // the slot's own wrap.
  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    logic [7:0] offset;
    assign offset = sequence_low & 8'((9'd1 << w) - 9'd1);
    assign offset_row[w] = 6'(offset / 8'd6);
    always_comb begin
      offset_column[w] = '0;
      offset_column[w][3'(offset % 8'd6)] = 1'b1;
    end
  end

  // decode the table fields
  always_comb begin
    window = '0;
    for (int w = 0; w < WINDOWS - 1; w++) begin
      window[w] = window_log2 == 4'(w);
    end
    window[WINDOWS-1] = window_log2 >= 4'(WINDOWS - 1);
    base_onehot = '0;
    base_onehot[base_column] = 1'b1;
  end

  // select the window
  always_comb begin
    row = '0;
    column = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      row = row | (window[w] ? offset_row[w] : '0);
      column = column | (window[w] ? offset_column[w] : '0);
    end
  end

  // rotate the column by the base column
  always_comb begin
    slice = '0;
    wrap = 1'b0;
    for (int b = 0; b < SLICES; b++) begin
      for (int c = 0; c < SLICES; c++) begin
        slice[(b + c) % SLICES] = slice[(b + c) % SLICES] | (base_onehot[b] & column[c]);
        wrap = wrap | ((b + c >= SLICES) & base_onehot[b] & column[c]);
      end
    end
  end

endmodule

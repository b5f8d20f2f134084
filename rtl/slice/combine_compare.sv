// Split order comparator

module combine_compare import reduce_pkg::*; (
  input  logic [31:0] left,
  input  logic [31:0] right,
  output logic upper_greater,
  output logic lower_greater,
  output logic greater
);

  logic upper_equal;

  // compare each half
  assign upper_greater = left[31:16] > right[31:16];
  assign upper_equal = left[31:16] == right[31:16];
  assign lower_greater = left[15:0] > right[15:0];

  // join the halves
  assign greater = upper_greater | (upper_equal & lower_greater);

endmodule

// Order key

module combine_key import reduce_pkg::*; (
  input  logic [31:0] value,
  input  logic single,
  input  logic bfloat,
  output logic [31:0] key,
  output logic upper_nan,
  output logic lower_nan
);

  logic float_type;
  logic upper_flip;
  logic lower_flip;

  // detect NaN in each format
  assign upper_nan = (&value[30:23]) & ((|value[22:16]) | (single & (|value[15:0])));
  assign lower_nan = (&value[14:7]) & (|value[6:0]);

  // Float keys put negative values below positive ones by inverting them,
  // so that one unsigned compare orders INT32, FP32 and both BF16 halves.
  assign float_type = single | bfloat;
  assign upper_flip = float_type & value[31];
  assign lower_flip = bfloat ? value[15] : (single & value[31]);
  assign key[31] = ~value[31];
  assign key[30:16] = value[30:16] ^ {15{upper_flip}};
  assign key[15] = bfloat ? ~value[15] : (value[15] ^ lower_flip);
  assign key[14:0] = value[14:0] ^ {15{lower_flip}};

endmodule

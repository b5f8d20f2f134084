// Float operand alignment

module combine_align import reduce_pkg::*; #(
  parameter int FRACTION_BITS = 23,
  parameter int NARROW_BITS = 0
) (
  input  logic [FRACTION_BITS+8:0] left,
  input  logic [FRACTION_BITS+8:0] right,
  input  logic narrow,
  output logic [FRACTION_BITS+4:0] addend,
  output logic [FRACTION_BITS+4:0] other,
  output logic subtract,
  output logic [7:0] exponent,
  output logic sign,
  output logic invalid,
  output logic infinite
);

  localparam int WIDTH = FRACTION_BITS + 9;
  localparam int SIGNIFICAND_BITS = FRACTION_BITS + 1;
  localparam int EXTENDED_BITS = FRACTION_BITS + 4;
  localparam int SHIFT_BITS = $clog2(EXTENDED_BITS + 1);

  logic left_sign;
  logic right_sign;
  logic [7:0] left_exponent;
  logic [7:0] right_exponent;
  logic [FRACTION_BITS-1:0] left_fraction;
  logic [FRACTION_BITS-1:0] right_fraction;
  logic left_nan;
  logic right_nan;
  logic left_infinite;
  logic right_infinite;
  logic left_normal;
  logic right_normal;
  logic [SIGNIFICAND_BITS-1:0] left_significand;
  logic [SIGNIFICAND_BITS-1:0] right_significand;
  logic [7:0] left_effective;
  logic [7:0] right_effective;
  logic [8:0] forward;
  logic [7:0] backward;
  logic right_later;
  logic exponent_equal;
  logic right_greater;
  logic equal;
  logic [7:0] difference;
  logic [SIGNIFICAND_BITS-1:0] big_significand;
  logic [SIGNIFICAND_BITS-1:0] small_significand;
  logic [SHIFT_BITS-1:0] distance;
  logic signed [EXTENDED_BITS:0] padded;
  logic signed [EXTENDED_BITS:0] shifted;
  logic [SIGNIFICAND_BITS-1:0] lost;
  logic sticky;
  logic sticky_bit;
  logic [SIGNIFICAND_BITS-1:0] folded;
  logic narrow_bit;

  // split the fields
  assign left_sign = left[WIDTH-1];
  assign right_sign = right[WIDTH-1];
  assign left_exponent = left[WIDTH-2 -: 8];
  assign right_exponent = right[WIDTH-2 -: 8];
  assign left_fraction = left[FRACTION_BITS-1:0];
  assign right_fraction = right[FRACTION_BITS-1:0];

  // classify special operands
  assign left_nan = (&left_exponent) & (|left_fraction);
  assign right_nan = (&right_exponent) & (|right_fraction);
  assign left_infinite = (&left_exponent) & ~(|left_fraction);
  assign right_infinite = (&right_exponent) & ~(|right_fraction);
  assign subtract = left_sign ^ right_sign;
  assign invalid = left_nan | right_nan | (left_infinite & right_infinite & subtract);
  assign infinite = left_infinite | right_infinite;

  // add the hidden bit
  assign left_normal = |left_exponent;
  assign right_normal = |right_exponent;
  assign left_significand = {left_normal, left_fraction};
  assign right_significand = {right_normal, right_fraction};
  assign left_effective = {left_exponent[7:1], left_exponent[0] | ~left_normal};
  assign right_effective = {right_exponent[7:1], right_exponent[0] | ~right_normal};

  // Take the distance from the exponents alone, in parallel with the
  // magnitude compare. The larger magnitude never has the smaller exponent.
  assign forward = {1'b0, left_effective} - {1'b0, right_effective};
  assign backward = right_effective - left_effective;
  assign right_later = forward[8];
  assign difference = right_later ? backward : forward[7:0];

  // order the operands by magnitude
  assign exponent_equal = left_effective == right_effective;
  assign right_greater = right_later | (exponent_equal & (right_significand > left_significand));
  assign equal = exponent_equal & (right_significand == left_significand);
  assign big_significand = right_greater ? right_significand : left_significand;
  assign small_significand = right_greater ? left_significand : right_significand;
  assign exponent = right_later ? right_effective : left_effective;

  // An exact zero from opposite signs is +0. Equal magnitudes are the only way to get it.
  assign sign = (right_greater ? right_sign : left_sign) & ~(subtract & equal);

  // Invert the smaller operand before the shift, so that a subtraction costs
  // no gate between the shifter and the adder.
  assign distance = (|difference[7:SHIFT_BITS]) ? '1 : difference[SHIFT_BITS-1:0];
  assign padded = {subtract, small_significand ^ {SIGNIFICAND_BITS{subtract}}, {3{subtract}}};
  assign shifted = padded >>> distance;

  // collect the bits shifted past the sticky position
  for (genvar i = 0; i < SIGNIFICAND_BITS; i++) begin : g_lost
    assign lost[i] = small_significand[i] & (distance > SHIFT_BITS'(i + 3));
  end

  assign sticky = |lost;
  assign sticky_bit = subtract ? (shifted[0] & ~sticky) : (shifted[0] | sticky);

  // A narrow sum leaves the bits below place NARROW_BITS to another sum, so
  // every bit that lands at or below that place folds into it.
  for (genvar i = 0; i < SIGNIFICAND_BITS; i++) begin : g_folded
    if (i + 3 <= NARROW_BITS) begin : g_low
      assign folded[i] = small_significand[i];
    end else begin : g_high
      assign folded[i] = small_significand[i] & (distance >= SHIFT_BITS'(i + 3 - NARROW_BITS));
    end
  end

  assign narrow_bit = subtract ^ (|folded);

  // form the adder operands
  assign addend = {1'b0, big_significand, 3'b000};

  always_comb begin
    other = {shifted[EXTENDED_BITS:1], sticky_bit};
    if (narrow) begin
      other[NARROW_BITS] = narrow_bit;
    end
  end

endmodule

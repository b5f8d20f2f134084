// Float normalize and round

module combine_round import reduce_pkg::*; #(
  parameter int FRACTION_BITS = 23,
  parameter int NARROW_BITS = 0
) (
  input  logic [FRACTION_BITS+4:0] sum,
  input  logic narrow,
  input  logic [7:0] exponent,
  input  logic sign,
  input  logic invalid,
  input  logic infinite,
  output logic [FRACTION_BITS+8:0] result
);

  localparam int SUM_BITS = FRACTION_BITS + 5;
  localparam int SHIFT_BITS = $clog2(SUM_BITS + 1);
  localparam logic [FRACTION_BITS-1:0] FRACTION_LOW = FRACTION_BITS'((1 << NARROW_BITS) - 1);
  localparam logic [SUM_BITS-1:0] SUM_LOW = SUM_BITS'((1 << NARROW_BITS) - 1);

  logic carry;
  logic top;
  logic rounded_path;
  logic [FRACTION_BITS-1:0] round_fraction;
  logic round_bit;
  logic sticky;
  logic least;
  logic round_up;
  logic [7:0] round_exponent;
  logic [FRACTION_BITS+7:0] rounded;
  logic overflow;

  logic [SUM_BITS-1:0] exact_sum;
  logic [SUM_BITS-1:0] marker;
  logic [SUM_BITS-1:0] limited;
  logic [SHIFT_BITS-1:0] shift;
  logic [SUM_BITS-1:0] normalized;
  logic [7:0] exact_exponent;
  logic [FRACTION_BITS+7:0] exact;

  // A sum whose highest set bit lies two or more places below the hidden bit
  // comes only from a subtraction of exponents at most one apart, so it is
  // exact and needs no rounding. Every other sum has its highest set bit in one
  // of three places, and the two paths run in parallel. At the smallest
  // exponent a sum below the hidden bit takes the exact path, which keeps it
  // subnormal.
  assign carry = sum[SUM_BITS-1];
  assign top = ~carry & sum[SUM_BITS-2];
  assign rounded_path = carry | sum[SUM_BITS-2] | (sum[SUM_BITS-3] & (exponent != 8'd1));

  // pick the fraction, round and sticky bits
  always_comb begin
    if (carry) begin
      round_fraction = sum[SUM_BITS-2 -: FRACTION_BITS];
      round_exponent = exponent + 8'd1;
    end else if (top) begin
      round_fraction = sum[SUM_BITS-3 -: FRACTION_BITS];
      round_exponent = exponent;
    end else begin
      round_fraction = sum[SUM_BITS-4 -: FRACTION_BITS];
      round_exponent = exponent - 8'd1;
    end
  end

  assign overflow = carry & (exponent == 8'd254);

  // A narrow sum keeps a shorter fraction at the top, so its round and sticky
  // bits sit NARROW_BITS places higher and the bits below them are not its own.
  always_comb begin
    if (narrow) begin
      round_bit = carry ? sum[NARROW_BITS+3] : (top ? sum[NARROW_BITS+2] : sum[NARROW_BITS+1]);
      sticky = carry ? (|sum[NARROW_BITS+2:NARROW_BITS]) : (top ? (|sum[NARROW_BITS+1:NARROW_BITS]) : sum[NARROW_BITS]);
      least = round_fraction[NARROW_BITS];
    end else begin
      round_bit = carry ? sum[3] : (top ? sum[2] : sum[1]);
      sticky = carry ? (|sum[2:0]) : (top ? (|sum[1:0]) : sum[0]);
      least = round_fraction[0];
    end
  end

  // Round to nearest even. Ones below a narrow fraction carry the increment up
  // to it. A carry out of the fraction moves into the exponent, which also
  // gives infinity when the largest finite value rounds up.
  assign round_up = round_bit & (sticky | least);
  assign rounded = {round_exponent, round_fraction | (FRACTION_LOW & {FRACTION_BITS{narrow}})} + {{(FRACTION_BITS + 7){1'b0}}, round_up};

  // clear the bits that a narrow sum does not own
  assign exact_sum = sum & ~(SUM_LOW & {SUM_BITS{narrow}});

  // Mark the place where the exponent reaches 1, so that the normalizing
  // shift never goes past it and small results stay subnormal.
  assign marker[SUM_BITS-1] = 1'b0;

  for (genvar k = 1; k < SUM_BITS; k++) begin : g_marker
    assign marker[SUM_BITS-1-k] = exponent == 8'(k);
  end

  assign limited = exact_sum | marker;

  // count the zeros above the highest set bit
  always_comb begin
    shift = SHIFT_BITS'(SUM_BITS);
    for (int i = 0; i < SUM_BITS; i++) begin
      if (limited[i]) begin
        shift = SHIFT_BITS'(SUM_BITS - 1 - i);
      end
    end
  end

  // normalize an exact sum
  assign normalized = exact_sum << shift;
  assign exact_exponent = normalized[SUM_BITS-1] ? exponent + 8'd1 - 8'(shift) : 8'd0;
  assign exact = {exact_exponent, normalized[SUM_BITS-2 -: FRACTION_BITS]};

  // select special results
  always_comb begin
    if (invalid) begin
      result = {1'b0, 8'hff, 1'b1, {(FRACTION_BITS - 1){1'b0}}};
    end else if (infinite | overflow) begin
      result = {sign, 8'hff, {FRACTION_BITS{1'b0}}};
    end else if (rounded_path) begin
      result = {sign, rounded};
    end else begin
      result = {sign, exact};
    end
  end

endmodule

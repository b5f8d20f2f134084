// Combine lane

module combine_lane import reduce_pkg::*; (
  input  logic clk,
  input  logic scan_en,
  input  logic valid,
  input  logic [1:0] op,
  input  logic [1:0] dtype,
  input  logic pass,
  input  logic [31:0] stored,
  input  logic [31:0] incoming,
  output logic [31:0] result
);

  logic operand_clk;
  logic sum_clk;
  logic result_clk;
  logic valid_1;
  logic valid_2;

  logic pass_1;
  logic minimum_1;
  logic single_1;
  logic bfloat_1;
  logic arithmetic_1;
  logic [31:0] stored_1;
  logic [31:0] incoming_1;

  logic float_type;

  logic [31:0] stored_key;
  logic [31:0] incoming_key;
  logic stored_upper_nan;
  logic stored_lower_nan;
  logic incoming_upper_nan;
  logic incoming_lower_nan;
  logic upper_greater;
  logic lower_greater;
  logic greater;

  logic upper_stored_greater;
  logic lower_stored_greater;
  logic take_upper;
  logic take_lower;
  logic quiet_upper;
  logic quiet_lower;
  logic [15:0] chosen_upper;
  logic [15:0] chosen_lower;

  logic [31:0] wide_left;
  logic [31:0] wide_right;
  logic [27:0] wide_addend;
  logic [27:0] wide_other;
  logic wide_subtract;
  logic [7:0] wide_exponent;
  logic wide_sign;
  logic wide_invalid;
  logic wide_infinite;
  logic [11:0] lower_addend;
  logic [11:0] lower_other;
  logic lower_subtract;
  logic [7:0] lower_exponent;
  logic lower_sign;
  logic lower_invalid;
  logic lower_infinite;

  logic [31:0] addend_left;
  logic [31:0] addend_right;
  logic carry_lower;

  logic single_add_2;
  logic bfloat_add_2;
  logic [31:0] addend_left_2;
  logic [31:0] addend_right_2;
  logic carry_lower_2;
  logic carry_upper_2;
  logic [7:0] wide_exponent_2;
  logic wide_sign_2;
  logic wide_invalid_2;
  logic wide_infinite_2;
  logic [7:0] lower_exponent_2;
  logic lower_sign_2;
  logic lower_invalid_2;
  logic lower_infinite_2;

  logic [16:0] lower_total;
  logic middle_carry;
  logic [15:0] upper_total;
  logic [31:0] total;
  logic [31:0] wide_result;
  logic [15:0] lower_result;
  logic [31:0] result_next;

  // gate the stage clocks
  clock_gate u_operand_gate (
    .clk(clk),
    .enable(valid),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(valid_1),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  clock_gate u_result_gate (
    .clk(clk),
    .enable(valid_2),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  // track valid stages
  always_ff @(posedge clk) begin
    valid_1 <= valid;
    valid_2 <= valid_1;
  end

  // Capture the operation decoded, because its controls fan out across the
  // whole first stage.
  always_ff @(posedge operand_clk) begin
    pass_1 <= pass;
    minimum_1 <= op == OP_MIN;
    single_1 <= dtype == TYPE_FP32;
    bfloat_1 <= dtype == TYPE_BF16;
    arithmetic_1 <= (op == OP_ADD) & ~pass;
    stored_1 <= stored;
    incoming_1 <= incoming;
  end

  assign float_type = single_1 | bfloat_1;

  // compare the operands
  combine_key u_stored_key (
    .value(stored_1),
    .single(single_1),
    .bfloat(bfloat_1),
    .key(stored_key),
    .upper_nan(stored_upper_nan),
    .lower_nan(stored_lower_nan)
  );

  combine_key u_incoming_key (
    .value(incoming_1),
    .single(single_1),
    .bfloat(bfloat_1),
    .key(incoming_key),
    .upper_nan(incoming_upper_nan),
    .lower_nan(incoming_lower_nan)
  );

  combine_compare u_compare (
    .left(stored_key),
    .right(incoming_key),
    .upper_greater(upper_greater),
    .lower_greater(lower_greater),
    .greater(greater)
  );

  // choose for max, min and pass
  assign upper_stored_greater = bfloat_1 ? upper_greater : greater;
  assign lower_stored_greater = bfloat_1 ? lower_greater : greater;
  assign take_upper = ~pass_1 & (upper_stored_greater ^ minimum_1);
  assign take_lower = ~pass_1 & (lower_stored_greater ^ minimum_1);
  assign quiet_upper = ~pass_1 & float_type & (stored_upper_nan | incoming_upper_nan);
  assign quiet_lower = ~pass_1 & ((single_1 & (stored_upper_nan | incoming_upper_nan)) | (bfloat_1 & (stored_lower_nan | incoming_lower_nan)));
  assign chosen_upper = quiet_upper ? 16'h7fc0 : (take_upper ? stored_1[31:16] : incoming_1[31:16]);
  assign chosen_lower = quiet_lower ? {1'b0, {9{bfloat_1}}, 6'd0} : (take_lower ? stored_1[15:0] : incoming_1[15:0]);

  // The FP32 path also adds the upper BF16 halves, which are FP32 values with
  // a short fraction. Clear the low fraction bits for them.
  assign wide_left = {stored_1[31:16], stored_1[15:0] & {16{~bfloat_1}}};
  assign wide_right = {incoming_1[31:16], incoming_1[15:0] & {16{~bfloat_1}}};

  // align float operands
  combine_align #(
    .FRACTION_BITS(23),
    .NARROW_BITS(16)
  ) u_wide_align (
    .left(wide_left),
    .right(wide_right),
    .narrow(bfloat_1),
    .addend(wide_addend),
    .other(wide_other),
    .subtract(wide_subtract),
    .exponent(wide_exponent),
    .sign(wide_sign),
    .invalid(wide_invalid),
    .infinite(wide_infinite)
  );

  combine_align #(
    .FRACTION_BITS(7),
    .NARROW_BITS(0)
  ) u_lower_align (
    .left(stored_1[15:0]),
    .right(incoming_1[15:0]),
    .narrow(1'b0),
    .addend(lower_addend),
    .other(lower_other),
    .subtract(lower_subtract),
    .exponent(lower_exponent),
    .sign(lower_sign),
    .invalid(lower_invalid),
    .infinite(lower_infinite)
  );

  // Load the adder. Max, min and pass go through it with a zero addend.
  always_comb begin
    if (~arithmetic_1) begin
      addend_left = {chosen_upper, chosen_lower};
      addend_right = 32'd0;
    end else if (single_1) begin
      addend_left = {4'd0, wide_addend};
      addend_right = {4'd0, wide_other};
    end else if (bfloat_1) begin
      addend_left = {4'd0, wide_addend[27:16], 4'd0, lower_addend};
      addend_right = {4'd0, wide_other[27:16], 4'd0, lower_other};
    end else begin
      addend_left = stored_1;
      addend_right = incoming_1;
    end
  end

  assign carry_lower = arithmetic_1 & ((single_1 & wide_subtract) | (bfloat_1 & lower_subtract));

  // capture adder operands
  always_ff @(posedge sum_clk) begin
    single_add_2 <= arithmetic_1 & single_1;
    bfloat_add_2 <= arithmetic_1 & bfloat_1;
    addend_left_2 <= addend_left;
    addend_right_2 <= addend_right;
    carry_lower_2 <= carry_lower;
    carry_upper_2 <= wide_subtract;
    wide_exponent_2 <= wide_exponent;
    wide_sign_2 <= wide_sign;
    wide_invalid_2 <= wide_invalid;
    wide_infinite_2 <= wide_infinite;
    lower_exponent_2 <= lower_exponent;
    lower_sign_2 <= lower_sign;
    lower_invalid_2 <= lower_invalid;
    lower_infinite_2 <= lower_infinite;
  end

  // add, splitting the carry between the halves for BF16
  assign lower_total = {1'b0, addend_left_2[15:0]} + {1'b0, addend_right_2[15:0]} + {16'd0, carry_lower_2};
  assign middle_carry = bfloat_add_2 ? carry_upper_2 : lower_total[16];
  assign upper_total = addend_left_2[31:16] + addend_right_2[31:16] + {15'd0, middle_carry};
  assign total = {upper_total, lower_total[15:0]};

  // round float sums
  combine_round #(
    .FRACTION_BITS(23),
    .NARROW_BITS(16)
  ) u_wide_round (
    .sum(total[27:0]),
    .narrow(bfloat_add_2),
    .exponent(wide_exponent_2),
    .sign(wide_sign_2),
    .invalid(wide_invalid_2),
    .infinite(wide_infinite_2),
    .result(wide_result)
  );

  combine_round #(
    .FRACTION_BITS(7),
    .NARROW_BITS(0)
  ) u_lower_round (
    .sum(total[11:0]),
    .narrow(1'b0),
    .exponent(lower_exponent_2),
    .sign(lower_sign_2),
    .invalid(lower_invalid_2),
    .infinite(lower_infinite_2),
    .result(lower_result)
  );

  // select and register the result
  assign result_next = single_add_2 ? wide_result : (bfloat_add_2 ? {wide_result[31:16], lower_result} : total);

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

endmodule

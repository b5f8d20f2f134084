// Slice feedthrough

module slice_feedthrough import reduce_pkg::*; (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic ft_in_valid,
  input  logic [LINK_BITS-1:0] ft_in_data,
  output logic ft_out_valid,
  output logic [LINK_BITS-1:0] ft_out_data,
  input  logic ft_credit_in,
  output logic ft_credit_out
);

  logic data_clk;

  // register valid and credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ft_out_valid <= 1'b0;
      ft_credit_out <= 1'b0;
    end else begin
      ft_out_valid <= ft_in_valid;
      ft_credit_out <= ft_credit_in;
    end
  end

  // register the word
  clock_gate u_data_gate (
    .clk(clk),
    .enable(ft_in_valid),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    ft_out_data <= ft_in_data;
  end

endmodule

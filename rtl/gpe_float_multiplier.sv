// Pipelined solver multiply, mul(a, b) with a truncated mantissa; the result appears three cycles after issue.
// Each stage is clocked only when a valid operation enters it, and the result tag reads zero whenever no result is
// valid.
module gpe_float_multiplier
  import gpe_float_pkg::*;
#(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 issue,
  input  logic [TAG_WIDTH-1:0] issue_tag,
  input  float_t               a,
  input  float_t               b,
  output logic [TAG_WIDTH-1:0] result_tag,
  output float_t               result
);

  // Operands
  float_t               a_q;
  float_t               b_q;
  logic                 valid_operands;
  logic [TAG_WIDTH-1:0] tag_operands;

  logic operands_clk;

  gpe_clock_gate u_gate_operands (
    .clk       (clk),
    .rst       (rst),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (operands_clk)
  );

  always_ff @(posedge operands_clk) begin
    a_q <= a;
    b_q <= b;
    tag_operands <= issue_tag;
  end

  // Mantissa product as two carry-save halves
  logic [63:0]                      low_sum;
  logic [63:0]                      low_carry;
  logic [47:0]                      high_sum;
  logic [47:0]                      high_carry;
  logic [63:0]                      low_sum_q;
  logic [63:0]                      low_carry_q;
  logic [47:0]                      high_sum_q;
  logic [47:0]                      high_carry_q;
  logic                             sign_product;
  logic                             zero_product;
  logic signed [EXPONENT_WIDTH-1:0] exponent_product;
  logic                             valid_product;
  logic [TAG_WIDTH-1:0]             tag_product;

  gpe_booth_multiplier #(
    .A_WIDTH(33),
    .B_WIDTH(18),
    .WIDTH(64)
  ) u_low (
    .a({1'b0, a_q.mantissa}),
    .b({2'b00, b_q.mantissa[15:0]}),
    .sum(low_sum),
    .carry(low_carry)
  );

  gpe_booth_multiplier #(
    .A_WIDTH(33),
    .B_WIDTH(18),
    .WIDTH(48)
  ) u_high (
    .a({1'b0, a_q.mantissa}),
    .b({2'b00, b_q.mantissa[31:16]}),
    .sum(high_sum),
    .carry(high_carry)
  );

  logic product_clk;

  gpe_clock_gate u_gate_product (
    .clk       (clk),
    .rst       (rst),
    .enable    (valid_operands),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    low_sum_q <= low_sum;
    low_carry_q <= low_carry;
    high_sum_q <= high_sum;
    high_carry_q <= high_carry;
    sign_product <= a_q.sign ^ b_q.sign;
    zero_product <= ~a_q.mantissa[31] | ~b_q.mantissa[31];
    exponent_product <= a_q.exponent + b_q.exponent + EXPONENT_WIDTH'(31);
    tag_product <= tag_operands;
  end

  // Final add and one-bit normalization
  logic [63:0] product;

  assign product = low_sum_q + low_carry_q + {high_sum_q, 16'b0} + {high_carry_q, 16'b0};

  logic result_clk;

  gpe_clock_gate u_gate_result (
    .clk       (clk),
    .rst       (rst),
    .enable    (valid_product),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (zero_product) begin
      result <= '0;
    end else if (product[63]) begin
      result.sign <= sign_product;
      result.exponent <= exponent_product + EXPONENT_WIDTH'(1);
      result.mantissa <= product[63:32];
    end else begin
      result.sign <= sign_product;
      result.exponent <= exponent_product;
      result.mantissa <= product[62:31];
    end
  end

  // Valid bits and result tag
  // The tag reads zero when no result is out, because the solver takes its bits directly as write enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_operands <= 1'b0;
      valid_product <= 1'b0;
      result_tag <= '0;
    end else begin
      valid_operands <= issue;
      valid_product <= valid_operands;
      result_tag <= valid_product ? tag_product : '0;
    end
  end

endmodule

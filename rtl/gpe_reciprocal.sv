// Solver reciprocal, floor(2^63 / M) by radix-4 restoring division, ready 17 cycles after start and held after
module gpe_reciprocal
  import gpe_float_pkg::*;
(
  input  logic   clk,
  input  logic   rst,
  input  logic   start,
  input  float_t operand,
  output float_t result
);

  localparam int E = EXPONENT_WIDTH;

  logic [33:0] remainder;
  logic [31:0] divisor;
  logic [33:0] divisor_triple;
  logic [4:0]  remaining;

  // A mantissa of exactly 2^31 would give a 33-bit quotient, so it divides 2^62 instead and gains one in the exponent.
  logic exact_power;

  assign exact_power = operand.mantissa == 32'h8000_0000;

  // Digit selection
  logic [35:0] shifted;
  logic [35:0] minus_one;
  logic [35:0] minus_two;
  logic [35:0] minus_three;

  assign shifted = {remainder, 2'b00};
  assign minus_one = shifted - {4'b0, divisor};
  assign minus_two = shifted - {3'b0, divisor, 1'b0};
  assign minus_three = shifted - {2'b0, divisor_triple};

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= exact_power ? 34'h0_4000_0000 : 34'h0_8000_0000;
      divisor <= operand.mantissa;
      divisor_triple <= {2'b00, operand.mantissa} + {1'b0, operand.mantissa, 1'b0};
      result.sign <= operand.sign;
      result.exponent <= E'(-63) - operand.exponent + E'(exact_power);
      result.mantissa <= '0;
    end else if (remaining != '0) begin
      if (!minus_three[35]) begin
        remainder <= minus_three[33:0];
        result.mantissa <= {result.mantissa[29:0], 2'd3};
      end else if (!minus_two[35]) begin
        remainder <= minus_two[33:0];
        result.mantissa <= {result.mantissa[29:0], 2'd2};
      end else if (!minus_one[35]) begin
        remainder <= minus_one[33:0];
        result.mantissa <= {result.mantissa[29:0], 2'd1};
      end else begin
        remainder <= shifted[33:0];
        result.mantissa <= {result.mantissa[29:0], 2'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= 5'd16;
    end else if (remaining != '0) begin
      remaining <= remaining - 5'd1;
    end
  end

endmodule

// Solver reciprocal, floor(2^63 / M) by radix-4 restoring division, ready 17 cycles after start and held after.
// The divisor is clocked only at a start and the quotient only while the division runs.
module gpe_reciprocal
  import gpe_float_pkg::*;
(
  input  logic   clk,
  input  logic   rst,
  input  logic   scan_en,
  input  logic   start,
  input  float_t operand,
  output float_t result
);

  localparam int E = EXPONENT_WIDTH;

  logic [33:0]         remainder;
  logic [31:0]         divisor;
  logic [33:0]         divisor_triple;
  logic [4:0]          remaining;
  logic                running;
  logic                quotient_sign;
  logic signed [E-1:0] quotient_exponent;
  logic [31:0]         quotient;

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

  // Divisor and result exponent
  logic start_clk;

  gpe_clock_gate u_gate_start (
    .clk       (clk),
    .rst       (rst),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    divisor <= operand.mantissa;
    divisor_triple <= {2'b00, operand.mantissa} + {1'b0, operand.mantissa, 1'b0};
    quotient_sign <= operand.sign;
    quotient_exponent <= E'(-63) - operand.exponent + E'(exact_power);
  end

  // Quotient digits
  logic divide_clk;

  gpe_clock_gate u_gate_divide (
    .clk       (clk),
    .rst       (rst),
    .enable    (start | running),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder <= exact_power ? 34'h0_4000_0000 : 34'h0_8000_0000;
      quotient <= '0;
    end else if (!minus_three[35]) begin
      remainder <= minus_three[33:0];
      quotient <= {quotient[29:0], 2'd3};
    end else if (!minus_two[35]) begin
      remainder <= minus_two[33:0];
      quotient <= {quotient[29:0], 2'd2};
    end else if (!minus_one[35]) begin
      remainder <= minus_one[33:0];
      quotient <= {quotient[29:0], 2'd1};
    end else begin
      remainder <= shifted[33:0];
      quotient <= {quotient[29:0], 2'd0};
    end
  end

  // Digit count
  // running is high exactly while remaining is non-zero, so that the quotient's gate has a flop for its enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      running <= 1'b0;
    end else if (start) begin
      remaining <= 5'd16;
      running <= 1'b1;
    end else if (remaining != '0) begin
      remaining <= remaining - 5'd1;
      running <= remaining != 5'd1;
    end
  end

  assign result = '{sign: quotient_sign, exponent: quotient_exponent, mantissa: quotient};

endmodule

// Pipelined solver adder
//
// It computes add(a, b) in five stages, and it also converts a 64-bit sum to the float format, since both end in
// the same normalization. The issue stage orders the operands so that the first has the larger magnitude, which
// makes every difference non-negative. The second stage aligns, the third adds, and the last two normalize by
// whole bytes and then by bits. Each stage is clocked only when a valid operation enters it, so an idle adder holds
// its last values, and the result tag reads zero whenever no result is valid.
module gpe_float_adder
  import gpe_float_pkg::*;
#(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 issue,
  input  logic                 issue_convert,
  input  logic [TAG_WIDTH-1:0] issue_tag,
  input  float_t               a,
  input  float_t               b,
  input  logic [63:0]          sum,
  output logic [TAG_WIDTH-1:0] result_tag,
  output float_t               result
);

  localparam int E = EXPONENT_WIDTH;

  // Operand order
  logic                a_zero;
  logic                b_zero;
  logic signed [E:0]   a_minus_b;
  logic signed [E:0]   b_minus_a;
  logic                swap;
  float_t              greater;
  logic [E:0]          distance;
  logic                lesser_zero;

  assign a_zero = ~a.mantissa[31];
  assign b_zero = ~b.mantissa[31];
  assign a_minus_b = (E+1)'(a.exponent) - (E+1)'(b.exponent);
  assign b_minus_a = (E+1)'(b.exponent) - (E+1)'(a.exponent);
  assign swap = a_zero | (~b_zero & (a_minus_b[E] | ((a_minus_b == '0) & (b.mantissa > a.mantissa))));
  assign greater = swap ? b : a;
  assign distance = swap ? b_minus_a : a_minus_b;
  assign lesser_zero = swap ? a_zero : b_zero;

  logic [31:0]        greater_mantissa_align;
  logic [63:0]        shift_input;
  logic [5:0]         shift_distance;
  logic               shift_out;
  logic               subtract_align;
  logic               convert_align;
  logic               sign_align;
  logic signed [E-1:0] exponent_align;
  logic [TAG_WIDTH-1:0] tag_align;
  logic               valid_align;

  logic align_clk;

  gpe_clock_gate u_gate_align (
    .clk       (clk),
    .rst       (rst),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  always_ff @(posedge align_clk) begin
    if (issue_convert) begin
      greater_mantissa_align <= '0;
      shift_input <= sum;
      shift_distance <= '0;
      shift_out <= 1'b0;
      subtract_align <= sum[63];
      convert_align <= 1'b1;
      sign_align <= sum[63];
      exponent_align <= E'(33);
    end else begin
      greater_mantissa_align <= greater.mantissa;
      shift_input <= {swap ? a.mantissa : b.mantissa, 32'b0};
      shift_distance <= distance[5:0];
      shift_out <= lesser_zero | (distance[E:6] != '0);
      subtract_align <= a.sign ^ b.sign;
      convert_align <= 1'b0;
      sign_align <= greater.sign;
      exponent_align <= greater.exponent + E'(1);
    end
    tag_align <= issue_tag;
  end

  // Alignment
  logic [31:0]         greater_mantissa_add;
  logic [63:0]         aligned;
  logic                negative_input;
  logic                subtract_add;
  logic                sign_add;
  logic signed [E-1:0] exponent_add;
  logic [TAG_WIDTH-1:0] tag_add;
  logic                valid_add;

  logic add_clk;

  gpe_clock_gate u_gate_add (
    .clk       (clk),
    .rst       (rst),
    .enable    (valid_align),
    .scan_en   (scan_en),
    .gated_clk (add_clk)
  );

  always_ff @(posedge add_clk) begin
    greater_mantissa_add <= greater_mantissa_align;
    aligned <= shift_out ? '0 : shift_input >> shift_distance;
    negative_input <= convert_align & subtract_align;
    subtract_add <= subtract_align;
    sign_add <= sign_align;
    exponent_add <= exponent_align;
    tag_add <= tag_align;
  end

  // Add or subtract
  // A converted negative sum is subtracted from zero as a 65-bit signed value, which gives its magnitude.
  logic [64:0]         greater_value;
  logic [64:0]         small_value;
  logic [64:0]         total;
  logic [71:0]         total_padded;
  logic signed [E-1:0] exponent_total;
  logic                sign_total;
  logic [TAG_WIDTH-1:0] tag_total;
  logic                valid_total;

  assign greater_value = {1'b0, greater_mantissa_add, 32'b0};
  assign small_value = {negative_input, aligned};

  logic total_clk;

  gpe_clock_gate u_gate_total (
    .clk       (clk),
    .rst       (rst),
    .enable    (valid_add),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (subtract_add) begin
      total <= greater_value - small_value;
    end else begin
      total <= greater_value + small_value;
    end
    exponent_total <= exponent_add;
    sign_total <= sign_add;
    tag_total <= tag_add;
  end

  // Normalize by bytes
  logic [3:0]          zero_bytes;
  logic [71:0]         byte_shifted;
  logic [38:0]         coarse;
  logic                zero_coarse;
  logic signed [E-1:0] exponent_coarse;
  logic                sign_coarse;
  logic [TAG_WIDTH-1:0] tag_coarse;
  logic                valid_coarse;

  assign total_padded = {total, 7'b0};

  always_comb begin
    zero_bytes = 4'd9;
    for (int index = 8; index >= 0; index--) begin
      if (total_padded[8*index +: 8] != '0 && zero_bytes == 4'd9) begin
        zero_bytes = 4'(8 - index);
      end
    end
  end

  assign byte_shifted = total_padded << {zero_bytes, 3'b000};

  logic coarse_clk;

  gpe_clock_gate u_gate_coarse (
    .clk       (clk),
    .rst       (rst),
    .enable    (valid_total),
    .scan_en   (scan_en),
    .gated_clk (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse <= byte_shifted[71:33];
    zero_coarse <= zero_bytes == 4'd9;
    exponent_coarse <= exponent_total - E'({zero_bytes, 3'b000});
    sign_coarse <= sign_total;
    tag_coarse <= tag_total;
  end

  // Normalize by bits
  logic [2:0]  zero_bits;
  logic [38:0] bit_shifted;

  always_comb begin
    zero_bits = 3'd7;
    for (int index = 7; index >= 0; index--) begin
      if (coarse[31+index] && zero_bits == 3'd7) begin
        zero_bits = 3'(7 - index);
      end
    end
  end

  assign bit_shifted = coarse << zero_bits;

  logic result_clk;

  gpe_clock_gate u_gate_result (
    .clk       (clk),
    .rst       (rst),
    .enable    (valid_coarse),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (zero_coarse) begin
      result <= '0;
    end else begin
      result.sign <= sign_coarse;
      result.exponent <= exponent_coarse - E'(zero_bits);
      result.mantissa <= bit_shifted[38:7];
    end
  end

  // Valid bits and result tag
  // The tag reads zero when no result is out, because the solver takes its bits directly as write enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_align <= 1'b0;
      valid_add <= 1'b0;
      valid_total <= 1'b0;
      valid_coarse <= 1'b0;
      result_tag <= '0;
    end else begin
      valid_align <= issue;
      valid_add <= valid_align;
      valid_total <= valid_add;
      valid_coarse <= valid_total;
      result_tag <= valid_coarse ? tag_coarse : '0;
    end
  end

endmodule

// Signed 17-bit factor times the unsigned 32-bit quotient, shifted right by 23 with floor rounding, three stages.
// Each stage is clocked only when the operands entering it are valid, so an idle stage keeps its last result.
module gpe_quotient_product (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [2:0]         stage_valid,
  input  logic signed [16:0] factor,
  input  logic [31:0]        quotient,
  output logic signed [26:0] scaled
);

  // Stage clocks
  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : g_gate
    gpe_clock_gate u_gate (
      .clk       (clk),
      .rst       (rst),
      .enable    (stage_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // byte products
  logic signed [25:0] part_q [4];

  always_ff @(posedge stage_clk[0]) begin
    for (int i = 0; i < 4; i++) begin
      part_q[i] <= factor * $signed({1'b0, quotient[8*i +: 8]});
    end
  end

  // half sums
  logic signed [33:0] low_q;
  logic signed [33:0] high_q;

  always_ff @(posedge stage_clk[1]) begin
    low_q <= 34'(part_q[0]) + (34'(part_q[1]) <<< 8);
    high_q <= 34'(part_q[2]) + (34'(part_q[3]) <<< 8);
  end

  always_ff @(posedge stage_clk[2]) begin
    scaled <= 27'((50'(low_q) + (50'(high_q) <<< 16)) >>> 23);
  end

endmodule

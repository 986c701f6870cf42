// Back-projection of one sampled disparity per cycle. A radix-4 restoring divider gives the exact quotient
// q = floor((B << 16) / d) two bits a stage. Three pipelined products of q then give X, Y and Z while the column
// product runs beside them, and the last stage drops saturated points, finds the segment and checks the column.
// Every stage carries its own set tag, so two frames can share the pipeline.
module gpe_backproject
  import gpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                smp_valid,
  input  logic                smp_eof,
  input  logic                smp_set,
  input  logic [11:0]         smp_u,
  input  logic [11:0]         smp_v,
  input  logic [15:0]         smp_d,
  input  config_t [1:0]       cfg_set,

  output logic                pt_valid,
  output logic                pt_eof,
  output logic                pt_set,
  output point_t              pt,
  output logic [2:0]          pt_seg,
  output logic [5:0]          pt_col,
  output logic [11:0]         pt_v,
  output logic                bp_drop,
  output logic                bp_drop_set
);

  localparam int DIVIDE_STAGES = 16;
  localparam int PRODUCT_STAGES = 3;

  // Sample register
  logic        in_valid;
  logic        in_eof;
  logic        in_set;
  logic [11:0] in_u;
  logic [11:0] in_v;
  logic [15:0] in_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
    in_eof <= smp_eof;
    in_set <= smp_set;
    in_u <= smp_u;
    in_v <= smp_v;
    in_d <= smp_d;
  end

  // Radix-4 restoring division, two quotient bits a stage. The partial remainder x = 4r + next bits is compared
  // with d, 2d and 3d at once. Each stage also holds one word with the unused dividend bits at the top and the
  // quotient bits at the bottom.
  function automatic logic [47:0] divide_step(logic [15:0] remainder, logic [31:0] bits, logic [15:0] divisor);
    logic [17:0] x;
    logic [18:0] less_1;
    logic [18:0] less_2;
    logic [18:0] less_3;
    logic [15:0] rest;
    logic [1:0]  digit;
    x = {remainder, bits[31:30]};
    less_1 = {1'b0, x} - {3'b000, divisor};
    less_2 = {1'b0, x} - {2'b00, divisor, 1'b0};
    less_3 = {1'b0, x} - {3'b000, divisor} - {2'b00, divisor, 1'b0};
    if (!less_3[18]) begin
      rest = less_3[15:0];
      digit = 2'd3;
    end else if (!less_2[18]) begin
      rest = less_2[15:0];
      digit = 2'd2;
    end else if (!less_1[18]) begin
      rest = less_1[15:0];
      digit = 2'd1;
    end else begin
      rest = x[15:0];
      digit = 2'd0;
    end
    return {rest, bits[29:0], digit};
  endfunction

  logic               div_valid     [DIVIDE_STAGES];
  logic               div_eof       [DIVIDE_STAGES];
  logic               div_set       [DIVIDE_STAGES];
  logic [11:0]        div_u         [DIVIDE_STAGES];
  logic [11:0]        div_v         [DIVIDE_STAGES];
  logic [15:0]        div_divisor   [DIVIDE_STAGES];
  logic [15:0]        div_remainder [DIVIDE_STAGES];
  logic [31:0]        div_bits      [DIVIDE_STAGES];

  logic [47:0]        first_step;

  assign first_step = divide_step(16'd0, {cfg_set[in_set].baseline, 16'd0}, in_d);

  always_ff @(posedge clk) begin
    if (rst) begin
      div_valid[0] <= 1'b0;
    end else begin
      div_valid[0] <= in_valid;
    end
    div_eof[0] <= in_eof;
    div_set[0] <= in_set;
    div_u[0] <= in_u;
    div_v[0] <= in_v;
    div_divisor[0] <= in_d;
    div_remainder[0] <= first_step[47:32];
    div_bits[0] <= first_step[31:0];
  end

  for (genvar s = 1; s < DIVIDE_STAGES; s++) begin : g_divide
    logic [47:0] step;

    assign step = divide_step(div_remainder[s-1], div_bits[s-1], div_divisor[s-1]);

    always_ff @(posedge clk) begin
      if (rst) begin
        div_valid[s] <= 1'b0;
      end else begin
        div_valid[s] <= div_valid[s-1];
      end
      div_eof[s] <= div_eof[s-1];
      div_set[s] <= div_set[s-1];
      div_u[s] <= div_u[s-1];
      div_v[s] <= div_v[s-1];
      div_divisor[s] <= div_divisor[s-1];
      div_remainder[s] <= step[47:32];
      div_bits[s] <= step[31:0];
    end
  end

  localparam int LAST = DIVIDE_STAGES - 1;

  // Offsets from the principal point, and the column product's halves
  logic               off_valid;
  logic               off_eof;
  logic               off_set;
  logic [11:0]        off_v;
  logic [31:0]        off_quotient;
  logic signed [16:0] off_focal;
  logic signed [16:0] off_dx;
  logic signed [16:0] off_dy;
  logic [21:0]        col_low;
  logic [21:0]        col_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      off_valid <= 1'b0;
    end else begin
      off_valid <= div_valid[LAST];
    end
    off_eof <= div_eof[LAST];
    off_set <= div_set[LAST];
    off_v <= div_v[LAST];
    off_quotient <= div_bits[LAST];
    off_focal <= $signed({1'b0, cfg_set[div_set[LAST]].focal});
    off_dx <= $signed({1'b0, div_u[LAST], 4'b0000}) - $signed({1'b0, cfg_set[div_set[LAST]].cx});
    off_dy <= $signed({1'b0, cfg_set[div_set[LAST]].cy}) - $signed({1'b0, div_v[LAST], 4'b0000});
    col_low <= div_u[LAST][5:0] * cfg_set[div_set[LAST]].col_scale;
    col_high <= div_u[LAST][11:6] * cfg_set[div_set[LAST]].col_scale;
  end

  // Products of the quotient
  logic signed [26:0] scaled_z;
  logic signed [26:0] scaled_x;
  logic signed [26:0] scaled_y;

  gpe_quotient_product u_product_z (
    .clk      (clk),
    .factor   (off_focal),
    .quotient (off_quotient),
    .scaled   (scaled_z)
  );

  gpe_quotient_product u_product_x (
    .clk      (clk),
    .factor   (off_dx),
    .quotient (off_quotient),
    .scaled   (scaled_x)
  );

  gpe_quotient_product u_product_y (
    .clk      (clk),
    .factor   (off_dy),
    .quotient (off_quotient),
    .scaled   (scaled_y)
  );

  // Column, (u x m) >> 16
  logic [11:0]        col_whole;

  assign col_whole = 12'((28'(col_low) + (28'(col_high) << 6)) >> 16);

  // Tags beside the products
  logic        mul_valid    [PRODUCT_STAGES];
  logic        mul_eof      [PRODUCT_STAGES];
  logic        mul_set      [PRODUCT_STAGES];
  logic [11:0] mul_v        [PRODUCT_STAGES];
  logic [5:0]  mul_col      [PRODUCT_STAGES];
  logic        mul_col_drop [PRODUCT_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid[0] <= 1'b0;
    end else begin
      mul_valid[0] <= off_valid;
    end
    mul_eof[0] <= off_eof;
    mul_set[0] <= off_set;
    mul_v[0] <= off_v;
    mul_col[0] <= col_whole[5:0];
    mul_col_drop[0] <= |col_whole[11:6];
    for (int s = 1; s < PRODUCT_STAGES; s++) begin
      if (rst) begin
        mul_valid[s] <= 1'b0;
      end else begin
        mul_valid[s] <= mul_valid[s-1];
      end
      mul_eof[s] <= mul_eof[s-1];
      mul_set[s] <= mul_set[s-1];
      mul_v[s] <= mul_v[s-1];
      mul_col[s] <= mul_col[s-1];
      mul_col_drop[s] <= mul_col_drop[s-1];
    end
  end

  localparam int PLAST = PRODUCT_STAGES - 1;

  // Saturation
  logic               saturated;
  logic signed [15:0] z_value;
  logic signed [15:0] x_value;
  logic signed [15:0] y_value;

  assign saturated = (scaled_z[26:15] != '0)
                   || (scaled_x[26:15] != {12{scaled_x[26]}})
                   || (scaled_y[26:15] != {12{scaled_y[26]}});
  assign z_value = scaled_z[15:0];
  assign x_value = scaled_x[15:0];
  assign y_value = scaled_y[15:0];

  // Segment search over the nine bounds, which are strictly increasing
  logic [8:0] above;
  logic [2:0] segment;
  logic       in_bounds;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      above[i] = z_value >= $signed(cfg_set[mul_set[PLAST]].bounds[i]);
    end
    segment = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (above[i]) begin
        segment = 3'(i);
      end
    end
  end

  assign in_bounds = above[0] && !above[8];

  // Output register. A saturated point or a column of 64 or more is dropped and counted, whatever its segment.
  logic point_keep;
  logic point_drop;

  assign point_keep = mul_valid[PLAST] && !mul_eof[PLAST] && !saturated && in_bounds && !mul_col_drop[PLAST];
  assign point_drop = mul_valid[PLAST] && !mul_eof[PLAST] && (saturated || mul_col_drop[PLAST]);

  always_ff @(posedge clk) begin
    if (rst) begin
      pt_valid <= 1'b0;
      bp_drop <= 1'b0;
    end else begin
      pt_valid <= point_keep || (mul_valid[PLAST] && mul_eof[PLAST]);
      bp_drop <= point_drop;
    end
    pt_eof <= mul_eof[PLAST];
    pt_set <= mul_set[PLAST];
    bp_drop_set <= mul_set[PLAST];
    pt.x <= x_value;
    pt.y <= y_value;
    pt.z <= z_value;
    pt_seg <= segment;
    pt_col <= mul_col[PLAST];
    pt_v <= mul_v[PLAST];
  end

endmodule

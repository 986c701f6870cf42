// Back-projection of one sampled disparity per cycle. A radix-4 restoring divider gives the exact quotient
// q = floor((B << 16) / d) two bits a stage. Three pipelined products of q then give X, Y and Z while the column
// product runs beside them, and the last stage drops saturated points, finds the segment and checks the column.
// Every stage carries its own set tag, so two frames can share the pipeline. A stage's registers are clocked only
// when its predecessor holds a valid sample, so between bursts every stage keeps its last contents.
module gpe_backproject
  import gpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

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
  logic        in_clk;

  gpe_clock_gate u_gate_sample (
    .clk       (clk),
    .rst       (rst),
    .enable    (smp_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  always_ff @(posedge in_clk) begin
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

  // The stage registers are packed vectors, because synthesis reads an unpacked array that is written under
  // several gated clocks as a memory.
  logic [DIVIDE_STAGES-1:0]        div_valid;
  logic [DIVIDE_STAGES-1:0]        div_eof;
  logic [DIVIDE_STAGES-1:0]        div_set;
  logic [DIVIDE_STAGES-1:0][11:0]  div_u;
  logic [DIVIDE_STAGES-1:0][11:0]  div_v;
  logic [DIVIDE_STAGES-1:0][15:0]  div_divisor;
  logic [DIVIDE_STAGES-1:0][15:0]  div_remainder;
  logic [DIVIDE_STAGES-1:0][31:0]  div_bits;

  logic [47:0]        first_step;
  logic               first_clk;

  assign first_step = divide_step(16'd0, {cfg_set[in_set].baseline, 16'd0}, in_d);

  gpe_clock_gate u_gate_divide (
    .clk       (clk),
    .rst       (rst),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      div_valid[0] <= 1'b0;
    end else begin
      div_valid[0] <= in_valid;
    end
  end

  always_ff @(posedge first_clk) begin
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
    logic        stage_clk;

    assign step = divide_step(div_remainder[s-1], div_bits[s-1], div_divisor[s-1]);

    gpe_clock_gate u_gate (
      .clk       (clk),
      .rst       (rst),
      .enable    (div_valid[s-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        div_valid[s] <= 1'b0;
      end else begin
        div_valid[s] <= div_valid[s-1];
      end
    end

    always_ff @(posedge stage_clk) begin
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
  logic               off_clk;

  gpe_clock_gate u_gate_offset (
    .clk       (clk),
    .rst       (rst),
    .enable    (div_valid[LAST]),
    .scan_en   (scan_en),
    .gated_clk (off_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      off_valid <= 1'b0;
    end else begin
      off_valid <= div_valid[LAST];
    end
  end

  always_ff @(posedge off_clk) begin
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
  logic [2:0]         product_valid;
  logic signed [26:0] scaled_z;
  logic signed [26:0] scaled_x;
  logic signed [26:0] scaled_y;

  gpe_quotient_product u_product_z (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stage_valid (product_valid),
    .factor      (off_focal),
    .quotient    (off_quotient),
    .scaled      (scaled_z)
  );

  gpe_quotient_product u_product_x (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stage_valid (product_valid),
    .factor      (off_dx),
    .quotient    (off_quotient),
    .scaled      (scaled_x)
  );

  gpe_quotient_product u_product_y (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stage_valid (product_valid),
    .factor      (off_dy),
    .quotient    (off_quotient),
    .scaled      (scaled_y)
  );

  // Column, (u x m) >> 16
  logic [11:0]        col_whole;

  assign col_whole = 12'((28'(col_low) + (28'(col_high) << 6)) >> 16);

  // Tags beside the products
  logic [PRODUCT_STAGES-1:0]       mul_valid;
  logic [PRODUCT_STAGES-1:0]       mul_eof;
  logic [PRODUCT_STAGES-1:0]       mul_set;
  logic [PRODUCT_STAGES-1:0][11:0] mul_v;
  logic [PRODUCT_STAGES-1:0][5:0]  mul_col;
  logic [PRODUCT_STAGES-1:0]       mul_col_drop;

  assign product_valid = {mul_valid[1], mul_valid[0], off_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid[0] <= 1'b0;
    end else begin
      mul_valid[0] <= off_valid;
    end
    for (int s = 1; s < PRODUCT_STAGES; s++) begin
      if (rst) begin
        mul_valid[s] <= 1'b0;
      end else begin
        mul_valid[s] <= mul_valid[s-1];
      end
    end
  end

  for (genvar s = 0; s < PRODUCT_STAGES; s++) begin : g_tag
    logic stage_clk;

    gpe_clock_gate u_gate (
      .clk       (clk),
      .rst       (rst),
      .enable    (product_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        mul_eof[0] <= off_eof;
        mul_set[0] <= off_set;
        mul_v[0] <= off_v;
        mul_col[0] <= col_whole[5:0];
        mul_col_drop[0] <= |col_whole[11:6];
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        mul_eof[s] <= mul_eof[s-1];
        mul_set[s] <= mul_set[s-1];
        mul_v[s] <= mul_v[s-1];
        mul_col[s] <= mul_col[s-1];
        mul_col_drop[s] <= mul_col_drop[s-1];
      end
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
  logic out_clk;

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
  end

  gpe_clock_gate u_gate_point (
    .clk       (clk),
    .rst       (rst),
    .enable    (mul_valid[PLAST]),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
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

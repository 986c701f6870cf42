// IRLS moment lane
//
// Each point is compared with its segment's plane, given a Huber weight and added into nine weighted moments, one
// point per cycle without stalls. The weight divide runs as an 8-stage radix-4 pipeline, and every multiplier stops
// at carry-save form so that the final add falls into the next stage. The whole lane runs on one gated clock, open
// while a beat enters or any stage holds one and through the edge that clears ls_valid. The sums of a segment are
// complete in the cycle in which ls_valid is high and stay in the accumulators until the next first point.
module gpe_moment_lane
  import gpe_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               lp_valid,
  input  logic               lp_first,
  input  logic               lp_last,
  input  logic [2:0]         lp_seg,
  input  logic               lp_first_iter,
  input  logic               lp_pvalid,
  input  point_t             lp_point,
  input  plane_t [7:0]       planes,
  input  logic signed [15:0] huber_k,
  output logic               ls_valid,
  output logic [2:0]         ls_seg,
  output moments_t           ls_sums
);

  localparam int DIVIDER_STAGES = 8;
  localparam int FIRST_DIVIDER = 4;
  localparam int WEIGHT_STAGE = FIRST_DIVIDER + DIVIDER_STAGES;
  localparam int ACCUMULATE_STAGE = WEIGHT_STAGE + 3;

  typedef struct packed {
    logic       point_valid;
    logic       first;
    logic       last;
    logic [2:0] seg;
  } control_t;

  control_t control_pipe [ACCUMULATE_STAGE];
  point_t   point_pipe [ACCUMULATE_STAGE-1];

  // Pipeline gate
  // The count is loaded by every beat and by reset and keeps the gate open through the edge that clears the beat's
  // ls_valid. Idle stages then hold beats of zero weight, and holding them changes no sum.
  logic [3:0] flush_count;
  logic       pipe_busy;
  logic       pipe_clk;

  always_ff @(posedge clk) begin
    if (rst || lp_valid) begin
      flush_count <= 4'(ACCUMULATE_STAGE);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_busy <= 1'b1;
    end else begin
      pipe_busy <= lp_valid | (flush_count != '0);
    end
  end

  gpe_clock_gate u_gate_pipe (
    .clk       (clk),
    .rst       (rst),
    .enable    (lp_valid | pipe_busy),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // Capture
  logic               first_iter_captured;
  logic signed [15:0] plane_a;
  logic signed [15:0] plane_b;
  logic signed [15:0] plane_c;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      control_pipe[0] <= '0;
    end else begin
      control_pipe[0].point_valid <= lp_valid & lp_pvalid;
      control_pipe[0].first <= lp_valid & lp_first;
      control_pipe[0].last <= lp_valid & lp_last;
      control_pipe[0].seg <= lp_seg;
    end
  end

  always_ff @(posedge pipe_clk) begin
    point_pipe[0] <= (lp_valid & lp_pvalid) ? lp_point : '0;
    first_iter_captured <= lp_first_iter;
    plane_a <= planes[lp_seg].a;
    plane_b <= planes[lp_seg].b;
    plane_c <= planes[lp_seg].c;
  end

  // Control and point delay lines
  for (genvar stage = 1; stage < ACCUMULATE_STAGE; stage++) begin : control_delay
    always_ff @(posedge pipe_clk) begin
      if (rst) begin
        control_pipe[stage] <= '0;
      end else begin
        control_pipe[stage] <= control_pipe[stage-1];
      end
    end
  end

  for (genvar stage = 1; stage < ACCUMULATE_STAGE - 1; stage++) begin : point_delay
    always_ff @(posedge pipe_clk) begin
      point_pipe[stage] <= point_pipe[stage-1];
    end
  end

  // Plane prediction, a x X and b x Z in carry-save form
  logic [32:0]        ax_sum;
  logic [32:0]        ax_carry;
  logic [32:0]        bz_sum;
  logic [32:0]        bz_carry;
  logic [32:0]        ax_sum_q;
  logic [32:0]        ax_carry_q;
  logic [32:0]        bz_sum_q;
  logic [32:0]        bz_carry_q;
  logic signed [16:0] y_minus_c;
  logic               first_iter_product;

  gpe_booth_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .WIDTH(33)
  ) u_ax (
    .a(point_pipe[0].x),
    .b(plane_a),
    .sum(ax_sum),
    .carry(ax_carry)
  );

  gpe_booth_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .WIDTH(33)
  ) u_bz (
    .a(point_pipe[0].z),
    .b(plane_b),
    .sum(bz_sum),
    .carry(bz_carry)
  );

  always_ff @(posedge pipe_clk) begin
    ax_sum_q <= ax_sum;
    ax_carry_q <= ax_carry;
    bz_sum_q <= bz_sum;
    bz_carry_q <= bz_carry;
    y_minus_c <= 17'(point_pipe[0].y) - 17'(plane_c);
    first_iter_product <= first_iter_captured;
  end

  // Prediction sum, floored by 2^13
  logic [32:0]        prediction_sum;
  logic signed [19:0] scaled_prediction;
  logic signed [16:0] y_minus_c_sum;
  logic               first_iter_sum;

  assign prediction_sum = ax_sum_q + ax_carry_q + bz_sum_q + bz_carry_q;

  always_ff @(posedge pipe_clk) begin
    scaled_prediction <= prediction_sum[32:13];
    y_minus_c_sum <= y_minus_c;
    first_iter_sum <= first_iter_product;
  end

  // Residual magnitude and its triple for the divider
  logic signed [21:0] residual;
  logic signed [21:0] residual_negated;
  logic signed [21:0] residual_triple;
  logic signed [21:0] residual_triple_negated;
  logic [18:0]        magnitude;
  logic [20:0]        magnitude_triple;
  logic               first_iter_residual;

  logic signed [21:0] height;
  logic signed [21:0] prediction;

  assign height = 22'(y_minus_c_sum);
  assign prediction = 22'(scaled_prediction);
  assign residual = height - prediction;
  assign residual_negated = prediction - height;
  assign residual_triple = height + (height <<< 1) - prediction - (prediction <<< 1);
  assign residual_triple_negated = prediction + (prediction <<< 1) - height - (height <<< 1);

  always_ff @(posedge pipe_clk) begin
    if (residual[21]) begin
      magnitude <= residual_negated[18:0];
      magnitude_triple <= residual_triple_negated[20:0];
    end else begin
      magnitude <= residual[18:0];
      magnitude_triple <= residual_triple[20:0];
    end
    first_iter_residual <= first_iter_sum;
  end

  // Huber divide, floor((k << 16) / |r|), two quotient bits per stage
  // The remainder stays below |r| only when |r| > k, so the quotient is used only then.
  logic [18:0] remainder [DIVIDER_STAGES+1];
  logic [18:0] divisor [DIVIDER_STAGES+1];
  logic [20:0] divisor_triple [DIVIDER_STAGES+1];
  logic [15:0] quotient [DIVIDER_STAGES+1];
  // The flag is a packed vector: the sign-off's reading of the RTL named a one-bit unpacked array with a wire in
  // element 0 in reverse order, so its registers did not pair with the netlist's.
  logic [DIVIDER_STAGES:0] heavy;

  assign remainder[0] = {4'b0, huber_k[14:0]};
  assign divisor[0] = magnitude;
  assign divisor_triple[0] = magnitude_triple;
  assign quotient[0] = '0;
  assign heavy[0] = ~first_iter_residual & (magnitude > 19'(huber_k[14:0]));

  for (genvar stage = 0; stage < DIVIDER_STAGES; stage++) begin : divide
    logic [21:0] shifted;
    logic [21:0] minus_one;
    logic [21:0] minus_two;
    logic [21:0] minus_three;

    assign shifted = {1'b0, remainder[stage], 2'b00};
    assign minus_one = shifted - {3'b0, divisor[stage]};
    assign minus_two = shifted - {2'b0, divisor[stage], 1'b0};
    assign minus_three = shifted - {1'b0, divisor_triple[stage]};

    always_ff @(posedge pipe_clk) begin
      if (!minus_three[21]) begin
        remainder[stage+1] <= minus_three[18:0];
        quotient[stage+1] <= {quotient[stage][13:0], 2'd3};
      end else if (!minus_two[21]) begin
        remainder[stage+1] <= minus_two[18:0];
        quotient[stage+1] <= {quotient[stage][13:0], 2'd2};
      end else if (!minus_one[21]) begin
        remainder[stage+1] <= minus_one[18:0];
        quotient[stage+1] <= {quotient[stage][13:0], 2'd1};
      end else begin
        remainder[stage+1] <= shifted[18:0];
        quotient[stage+1] <= {quotient[stage][13:0], 2'd0};
      end
      divisor[stage+1] <= divisor[stage];
      divisor_triple[stage+1] <= divisor_triple[stage];
      heavy[stage+1] <= heavy[stage];
    end
  end

  // Weight times X, Z and Y
  // A point that does not count gets a weight of zero, so every term it adds is zero.
  logic [15:0] weight_low;
  logic        weight_full;
  logic [31:0] wx_sum;
  logic [31:0] wx_carry;
  logic [31:0] wz_sum;
  logic [31:0] wz_carry;
  logic [31:0] wy_sum;
  logic [31:0] wy_carry;
  logic [31:0] wx_sum_q;
  logic [31:0] wx_carry_q;
  logic [31:0] wz_sum_q;
  logic [31:0] wz_carry_q;
  logic [31:0] wy_sum_q;
  logic [31:0] wy_carry_q;
  logic [15:0] weight_low_q;
  logic        weight_full_q;
  point_t      weighted_point;

  assign weighted_point = point_pipe[WEIGHT_STAGE-1];
  assign weight_low = (control_pipe[WEIGHT_STAGE-1].point_valid & heavy[DIVIDER_STAGES])
                    ? quotient[DIVIDER_STAGES] : 16'd0;
  assign weight_full = control_pipe[WEIGHT_STAGE-1].point_valid & ~heavy[DIVIDER_STAGES];

  gpe_booth_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(16),
    .WIDTH(32)
  ) u_wx (
    .a({1'b0, weight_low}),
    .b(weighted_point.x),
    .sum(wx_sum),
    .carry(wx_carry)
  );

  gpe_booth_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(16),
    .WIDTH(32)
  ) u_wz (
    .a({1'b0, weight_low}),
    .b(weighted_point.z),
    .sum(wz_sum),
    .carry(wz_carry)
  );

  gpe_booth_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(16),
    .WIDTH(32)
  ) u_wy (
    .a({1'b0, weight_low}),
    .b(weighted_point.y),
    .sum(wy_sum),
    .carry(wy_carry)
  );

  always_ff @(posedge pipe_clk) begin
    wx_sum_q <= wx_sum;
    wx_carry_q <= wx_carry;
    wz_sum_q <= wz_sum;
    wz_carry_q <= wz_carry;
    wy_sum_q <= wy_sum;
    wy_carry_q <= wy_carry;
    weight_low_q <= weight_low;
    weight_full_q <= weight_full;
  end

  // First-order terms
  logic signed [31:0] wx;
  logic signed [31:0] wz;
  logic signed [31:0] wy;
  logic [16:0]        weight;
  point_t             term_point;

  assign term_point = point_pipe[WEIGHT_STAGE];

  always_ff @(posedge pipe_clk) begin
    if (weight_full_q) begin
      wx <= {term_point.x, 16'b0};
      wz <= {term_point.z, 16'b0};
      wy <= {term_point.y, 16'b0};
      weight <= 17'h10000;
    end else begin
      wx <= wx_sum_q + wx_carry_q;
      wz <= wz_sum_q + wz_carry_q;
      wy <= wy_sum_q + wy_carry_q;
      weight <= {1'b0, weight_low_q};
    end
  end

  // Second-order terms in carry-save form
  logic [63:0]        wxx_sum;
  logic [63:0]        wxx_carry;
  logic [63:0]        wxz_sum;
  logic [63:0]        wxz_carry;
  logic [63:0]        wzz_sum;
  logic [63:0]        wzz_carry;
  logic [63:0]        wxy_sum;
  logic [63:0]        wxy_carry;
  logic [63:0]        wzy_sum;
  logic [63:0]        wzy_carry;
  logic [63:0]        wxx_sum_q;
  logic [63:0]        wxx_carry_q;
  logic [63:0]        wxz_sum_q;
  logic [63:0]        wxz_carry_q;
  logic [63:0]        wzz_sum_q;
  logic [63:0]        wzz_carry_q;
  logic [63:0]        wxy_sum_q;
  logic [63:0]        wxy_carry_q;
  logic [63:0]        wzy_sum_q;
  logic [63:0]        wzy_carry_q;
  logic signed [31:0] wx_q;
  logic signed [31:0] wz_q;
  logic signed [31:0] wy_q;
  logic [16:0]        weight_q;
  point_t             moment_point;

  assign moment_point = point_pipe[WEIGHT_STAGE+1];

  gpe_booth_multiplier #(
    .A_WIDTH(32),
    .B_WIDTH(16),
    .WIDTH(64)
  ) u_wxx (
    .a(wx),
    .b(moment_point.x),
    .sum(wxx_sum),
    .carry(wxx_carry)
  );

  gpe_booth_multiplier #(
    .A_WIDTH(32),
    .B_WIDTH(16),
    .WIDTH(64)
  ) u_wxz (
    .a(wx),
    .b(moment_point.z),
    .sum(wxz_sum),
    .carry(wxz_carry)
  );

  gpe_booth_multiplier #(
    .A_WIDTH(32),
    .B_WIDTH(16),
    .WIDTH(64)
  ) u_wzz (
    .a(wz),
    .b(moment_point.z),
    .sum(wzz_sum),
    .carry(wzz_carry)
  );

  gpe_booth_multiplier #(
    .A_WIDTH(32),
    .B_WIDTH(16),
    .WIDTH(64)
  ) u_wxy (
    .a(wx),
    .b(moment_point.y),
    .sum(wxy_sum),
    .carry(wxy_carry)
  );

  gpe_booth_multiplier #(
    .A_WIDTH(32),
    .B_WIDTH(16),
    .WIDTH(64)
  ) u_wzy (
    .a(wz),
    .b(moment_point.y),
    .sum(wzy_sum),
    .carry(wzy_carry)
  );

  always_ff @(posedge pipe_clk) begin
    wxx_sum_q <= wxx_sum;
    wxx_carry_q <= wxx_carry;
    wxz_sum_q <= wxz_sum;
    wxz_carry_q <= wxz_carry;
    wzz_sum_q <= wzz_sum;
    wzz_carry_q <= wzz_carry;
    wxy_sum_q <= wxy_sum;
    wxy_carry_q <= wxy_carry;
    wzy_sum_q <= wzy_sum;
    wzy_carry_q <= wzy_carry;
    wx_q <= wx;
    wz_q <= wz;
    wy_q <= wy;
    weight_q <= weight;
  end

  // Accumulators
  control_t accumulate_control;
  moments_t restart;

  assign accumulate_control = control_pipe[ACCUMULATE_STAGE-1];
  assign restart = accumulate_control.first ? '0 : ls_sums;

  always_ff @(posedge pipe_clk) begin
    ls_sums.sxx <= restart.sxx + wxx_sum_q + wxx_carry_q;
    ls_sums.sxz <= restart.sxz + wxz_sum_q + wxz_carry_q;
    ls_sums.sx <= restart.sx + 64'(wx_q);
    ls_sums.szz <= restart.szz + wzz_sum_q + wzz_carry_q;
    ls_sums.sz <= restart.sz + 64'(wz_q);
    ls_sums.s1 <= restart.s1 + 64'(weight_q);
    ls_sums.sxy <= restart.sxy + wxy_sum_q + wxy_carry_q;
    ls_sums.szy <= restart.szy + wzy_sum_q + wzy_carry_q;
    ls_sums.sy <= restart.sy + 64'(wy_q);
  end

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      ls_valid <= 1'b0;
    end else begin
      ls_valid <= accumulate_control.last;
    end
  end

  always_ff @(posedge pipe_clk) begin
    ls_seg <= accumulate_control.seg;
  end

endmodule

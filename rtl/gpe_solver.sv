// LDLT plane solver
//
// The lanes' sums of a segment enter a two-entry queue. A record is solved by a fixed schedule, indexed by a step
// counter, that issues at most one operation per cycle to each of the pipelined adder, the pipelined multiplier and
// the iterative reciprocal. The adder also converts the nine sums at the start. Every operand is read either from a
// small set of working registers or straight from a unit's output in the cycle it appears, and results are written
// back by a tag that travels with the operation. A record takes 106 cycles from start to plane write. Every
// register group is clocked only in the cycles in which it loads: a queue entry when a record enters it, a working
// register when a result is written back to it, each stage of the units when it takes a valid operation, and the
// planes at a record's finish or a solve's start.
module gpe_solver
  import gpe_pkg::*;
  import gpe_float_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [LANES-1:0]     ls_valid,
  input  logic [2:0]           ls_seg,
  input  moments_t [LANES-1:0] ls_sums,
  input  logic                 solve_init,
  input  logic                 start_allowed,
  input  logic [7:0]           seg_multi_row,
  output plane_t [7:0]         planes,
  output logic                 sol_start,
  output logic                 sol_taken,
  output logic                 sol_done,
  output logic [2:0]           sol_done_seg
);

  // Working registers and result tags
  // The adder writes tags 1 to 8 and the multiplier tags 6 to 11. Each unit carries its own range as a one-hot mask,
  // so a result's mask bit can enable its register's clock gate directly.
  localparam logic [3:0] TAG_NONE = 4'd0;
  localparam logic [3:0] TAG_X0 = 4'd1;
  localparam logic [3:0] TAG_X2 = 4'd2;
  localparam logic [3:0] TAG_A0 = 4'd3;
  localparam logic [3:0] TAG_A1 = 4'd4;
  localparam logic [3:0] TAG_A4 = 4'd5;
  localparam logic [3:0] TAG_X1 = 4'd6;
  localparam logic [3:0] TAG_A2 = 4'd7;
  localparam logic [3:0] TAG_A3 = 4'd8;
  localparam logic [3:0] TAG_L21 = 4'd9;
  localparam logic [3:0] TAG_L31 = 4'd10;
  localparam logic [3:0] TAG_L32 = 4'd11;
  localparam int ADD_TAGS = TAG_A3 - TAG_X0 + 1;
  localparam int MUL_TAGS = TAG_L32 - TAG_X1 + 1;

  // Operand sources
  localparam logic [2:0] FROM_X0 = 3'd0;
  localparam logic [2:0] FROM_X1 = 3'd1;
  localparam logic [2:0] FROM_X2 = 3'd2;
  localparam logic [2:0] FROM_MUL = 3'd3;
  localparam logic [2:0] FROM_ADD = 3'd4;
  localparam logic [2:0] FROM_RECIP = 3'd5;
  localparam logic [2:0] FROM_L21 = 3'd6;
  localparam logic [2:0] FROM_L31 = 3'd7;
  localparam logic [2:0] FROM_A0 = 3'd0;
  localparam logic [2:0] FROM_A1 = 3'd1;
  localparam logic [2:0] FROM_A2 = 3'd2;
  localparam logic [2:0] FROM_A3 = 3'd3;
  localparam logic [2:0] FROM_A4 = 3'd4;
  localparam logic [2:0] FROM_SUM = 3'd5;
  localparam logic [2:0] FROM_L32 = 3'd0;

  localparam logic [6:0] LAST_STEP = 7'd103;

  typedef struct packed {
    logic       add_issue;
    logic       convert;
    logic [3:0] convert_index;
    logic [2:0] add_source;
    logic [3:0] add_tag;
    logic       mul_issue;
    logic [2:0] mul_x_source;
    logic [2:0] mul_y_source;
    logic [3:0] mul_tag;
    logic       recip_issue;
    logic [1:0] pivot_check;
    logic       hold_a33;
    logic       truncate_c;
    logic       truncate_b;
    logic       truncate_a;
    logic       pop;
    logic       finish;
  } control_t;

  // Sums of the lanes
  logic [8:0][63:0] lane_total;

  always_comb begin
    lane_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 9; index++) begin
        lane_total[index] = lane_total[index] + ls_sums[lane][64*index +: 64];
      end
    end
  end

  // Record queue
  logic [8:0][63:0] queue_sums [2];
  logic [2:0]       queue_seg [2];
  logic [1:0]       queue_count;
  logic             queue_head;
  logic             queue_tail;
  logic             push;
  logic             pop;

  assign push = ls_valid[0];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic             entry_clk;
    logic [8:0][63:0] sums;
    logic [2:0]       seg;

    gpe_clock_gate u_gate_entry (
      .clk       (clk),
      .rst       (rst),
      .enable    (push & (queue_tail == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      sums <= lane_total;
      seg <= ls_seg;
    end

    assign queue_sums[entry] = sums;
    assign queue_seg[entry] = seg;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      if (push) begin
        queue_tail <= ~queue_tail;
      end
      if (pop) begin
        queue_head <= ~queue_head;
      end
    end
  end

  // Step counter
  logic       busy;
  logic       start;
  logic [6:0] step;
  logic [2:0] record_seg;
  control_t   decoded;
  control_t   control;

  assign start = ~busy & (queue_count != '0) & start_allowed;
  assign sol_start = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
      control <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (control.finish) begin
        busy <= 1'b0;
      end
      if (busy) begin
        step <= step + 7'd1;
        control <= decoded;
      end else begin
        step <= '0;
        control <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      record_seg <= queue_seg[queue_head];
    end
  end

  assign pop = control.pop;
  assign sol_taken = control.pop;

  // Schedule
  // Each entry is issued one cycle after its step. Results appear 5 cycles after issue from the adder, 3 from the
  // multiplier and 17 from the reciprocal, and an operand taken from a unit's output must be issued in exactly that
  // cycle.
  always_comb begin
    decoded = '0;

    // Conversions A11 A12 A13 A22 A23 A33 b1 b2 b3
    if (step <= 7'd8) begin
      decoded.add_issue = 1'b1;
      decoded.convert = 1'b1;
      decoded.convert_index = step[3:0];
    end

    case (step)
      7'd1: decoded.add_tag = TAG_X0;
      7'd2: decoded.add_tag = TAG_X1;
      7'd3: decoded.add_tag = TAG_A0;
      7'd4: decoded.add_tag = TAG_A1;
      7'd5: decoded.add_tag = TAG_A2;
      7'd6: decoded.add_tag = TAG_X2;
      7'd7: decoded.add_tag = TAG_A3;
      7'd8: decoded.add_tag = TAG_A4;
      default: decoded.add_tag = TAG_NONE;
    endcase

    // Subtractions, the second operand always from the multiplier
    case (step)
      7'd28: begin
        decoded.add_issue = 1'b1;
        decoded.add_source = FROM_A0;
      end
      7'd29: begin
        decoded.add_issue = 1'b1;
        decoded.add_source = FROM_A1;
        decoded.add_tag = TAG_X0;
      end
      7'd30: begin
        decoded.add_issue = 1'b1;
        decoded.add_source = FROM_A2;
        decoded.add_tag = TAG_A0;
      end
      7'd31: begin
        decoded.add_issue = 1'b1;
        decoded.add_source = FROM_A3;
        decoded.add_tag = TAG_X1;
      end
      7'd32: begin
        decoded.add_issue = 1'b1;
        decoded.add_source = FROM_A4;
        decoded.add_tag = TAG_A1;
      end
      7'd56: begin
        decoded.add_issue = 1'b1;
        decoded.add_source = FROM_A0;
      end
      7'd57: begin
        decoded.add_issue = 1'b1;
        decoded.add_source = FROM_A1;
        decoded.add_tag = TAG_X0;
      end
      7'd84: begin
        decoded.add_issue = 1'b1;
        decoded.add_source = FROM_A2;
      end
      7'd92: begin
        decoded.add_issue = 1'b1;
        decoded.add_source = FROM_A3;
      end
      7'd97: begin
        decoded.add_issue = 1'b1;
        decoded.add_source = FROM_SUM;
      end
      default: begin
      end
    endcase

    // Multiplications
    case (step)
      7'd22: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X0;
        decoded.mul_y_source = FROM_RECIP;
        decoded.mul_tag = TAG_L21;
      end
      7'd23: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X1;
        decoded.mul_y_source = FROM_RECIP;
        decoded.mul_tag = TAG_L31;
      end
      7'd25: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X0;
        decoded.mul_y_source = FROM_MUL;
      end
      7'd26: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X0;
        decoded.mul_y_source = FROM_MUL;
      end
      7'd27: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X1;
        decoded.mul_y_source = FROM_L31;
      end
      7'd28: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X2;
        decoded.mul_y_source = FROM_L21;
      end
      7'd29: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X2;
        decoded.mul_y_source = FROM_L31;
      end
      7'd30: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X2;
        decoded.mul_y_source = FROM_RECIP;
        decoded.mul_tag = TAG_A3;
      end
      7'd50: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X0;
        decoded.mul_y_source = FROM_RECIP;
        decoded.mul_tag = TAG_L32;
      end
      7'd51: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X1;
        decoded.mul_y_source = FROM_RECIP;
        decoded.mul_tag = TAG_A2;
      end
      7'd53: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X0;
        decoded.mul_y_source = FROM_MUL;
      end
      7'd54: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X1;
        decoded.mul_y_source = FROM_L32;
      end
      7'd78: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X0;
        decoded.mul_y_source = FROM_RECIP;
        decoded.mul_tag = TAG_X1;
      end
      7'd81: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_MUL;
        decoded.mul_y_source = FROM_L32;
      end
      7'd89: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_ADD;
        decoded.mul_y_source = FROM_L21;
      end
      7'd94: begin
        decoded.mul_issue = 1'b1;
        decoded.mul_x_source = FROM_X1;
        decoded.mul_y_source = FROM_L31;
      end
      default: begin
      end
    endcase

    // Reciprocals, pivots and outputs
    case (step)
      7'd5: begin
        decoded.recip_issue = 1'b1;
        decoded.pivot_check = 2'd1;
      end
      7'd8: decoded.pop = 1'b1;
      7'd10: decoded.hold_a33 = 1'b1;
      7'd33: begin
        decoded.recip_issue = 1'b1;
        decoded.pivot_check = 2'd2;
      end
      7'd61: begin
        decoded.recip_issue = 1'b1;
        decoded.pivot_check = 2'd3;
      end
      7'd81: decoded.truncate_c = 1'b1;
      7'd89: decoded.truncate_b = 1'b1;
      7'd102: decoded.truncate_a = 1'b1;
      LAST_STEP: decoded.finish = 1'b1;
      default: begin
      end
    endcase
  end

  // Arithmetic units
  float_t              add_a;
  float_t              add_b;
  float_t              add_result;
  float_t              mul_x;
  float_t              mul_y;
  float_t              mul_result;
  float_t              recip_result;
  logic [ADD_TAGS-1:0] add_result_tag;
  logic [MUL_TAGS-1:0] mul_result_tag;
  logic [63:0]         convert_sum;

  float_t x0;
  float_t x1;
  float_t x2;
  float_t l21;
  float_t l31;
  float_t l32;
  float_t a0;
  float_t a1;
  float_t a2;
  float_t a3;
  float_t a4;

  always_comb begin
    case (control.add_source)
      FROM_A0: add_a = a0;
      FROM_A1: add_a = a1;
      FROM_A2: add_a = a2;
      FROM_A3: add_a = a3;
      FROM_A4: add_a = a4;
      default: add_a = add_result;
    endcase
  end

  assign add_b = '{sign: ~mul_result.sign, exponent: mul_result.exponent, mantissa: mul_result.mantissa};
  // Sums in conversion order, sxx first
  always_comb begin
    convert_sum = queue_sums[queue_head][8];
    for (int index = 1; index < 9; index++) begin
      if (control.convert_index == 4'(index)) begin
        convert_sum = queue_sums[queue_head][8-index];
      end
    end
  end

  always_comb begin
    case (control.mul_x_source)
      FROM_X0: mul_x = x0;
      FROM_X1: mul_x = x1;
      FROM_X2: mul_x = x2;
      FROM_MUL: mul_x = mul_result;
      default: mul_x = add_result;
    endcase
  end

  always_comb begin
    case (control.mul_y_source)
      FROM_L32: mul_y = l32;
      FROM_MUL: mul_y = mul_result;
      FROM_RECIP: mul_y = recip_result;
      FROM_L21: mul_y = l21;
      default: mul_y = l31;
    endcase
  end

  logic [15:0] add_issue_mask;
  logic [15:0] mul_issue_mask;

  assign add_issue_mask = 16'd1 << control.add_tag;
  assign mul_issue_mask = 16'd1 << control.mul_tag;

  gpe_float_adder #(
    .TAG_WIDTH(ADD_TAGS)
  ) u_adder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue(control.add_issue),
    .issue_convert(control.convert),
    .issue_tag(add_issue_mask[TAG_A3:TAG_X0]),
    .a(add_a),
    .b(add_b),
    .sum(convert_sum),
    .result_tag(add_result_tag),
    .result(add_result)
  );

  gpe_float_multiplier #(
    .TAG_WIDTH(MUL_TAGS)
  ) u_multiplier (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue(control.mul_issue),
    .issue_tag(mul_issue_mask[TAG_L32:TAG_X1]),
    .a(mul_x),
    .b(mul_y),
    .result_tag(mul_result_tag),
    .result(mul_result)
  );

  gpe_reciprocal u_reciprocal (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(control.recip_issue),
    .operand(add_result),
    .result(recip_result)
  );

  // Write-back
  logic [15:0]           add_write;
  logic [15:0]           mul_write;
  logic [TAG_L32:TAG_X0] write_clk;

  assign add_write = 16'(add_result_tag) << TAG_X0;
  assign mul_write = 16'(mul_result_tag) << TAG_X1;

  for (genvar tag = TAG_X0; tag <= TAG_L32; tag++) begin : g_write
    gpe_clock_gate u_gate_write (
      .clk       (clk),
      .rst       (rst),
      .enable    (add_write[tag] | mul_write[tag]),
      .scan_en   (scan_en),
      .gated_clk (write_clk[tag])
    );
  end

  always_ff @(posedge write_clk[TAG_X0]) begin
    x0 <= add_result;
  end

  always_ff @(posedge write_clk[TAG_X1]) begin
    x1 <= add_write[TAG_X1] ? add_result : mul_result;
  end

  always_ff @(posedge write_clk[TAG_X2]) begin
    x2 <= add_result;
  end

  always_ff @(posedge write_clk[TAG_L21]) begin
    l21 <= mul_result;
  end

  always_ff @(posedge write_clk[TAG_L31]) begin
    l31 <= mul_result;
  end

  always_ff @(posedge write_clk[TAG_L32]) begin
    l32 <= mul_result;
  end

  always_ff @(posedge write_clk[TAG_A0]) begin
    a0 <= add_result;
  end

  always_ff @(posedge write_clk[TAG_A1]) begin
    a1 <= add_result;
  end

  always_ff @(posedge write_clk[TAG_A2]) begin
    a2 <= add_write[TAG_A2] ? add_result : mul_result;
  end

  always_ff @(posedge write_clk[TAG_A3]) begin
    a3 <= add_write[TAG_A3] ? add_result : mul_result;
  end

  always_ff @(posedge write_clk[TAG_A4]) begin
    a4 <= add_result;
  end

  // Pivot threshold
  // d2 is checked while A22 still sits in register a0, and A33's exponent is kept aside for d3.
  logic signed [EXPONENT_WIDTH-1:0] a33_exponent;
  logic signed [EXPONENT_WIDTH-1:0] diagonal_exponent;
  logic signed [EXPONENT_WIDTH:0]   pivot_drop;
  logic                             pivot_below;
  logic                             rejected;

  logic a33_clk;

  gpe_clock_gate u_gate_a33 (
    .clk       (clk),
    .rst       (rst),
    .enable    (control.hold_a33),
    .scan_en   (scan_en),
    .gated_clk (a33_clk)
  );

  always_ff @(posedge a33_clk) begin
    a33_exponent <= add_result.exponent;
  end

  always_comb begin
    case (control.pivot_check)
      2'd2: diagonal_exponent = a0.exponent;
      2'd3: diagonal_exponent = a33_exponent;
      default: diagonal_exponent = add_result.exponent;
    endcase
  end

  assign pivot_drop = (EXPONENT_WIDTH+1)'(diagonal_exponent) - (EXPONENT_WIDTH+1)'(add_result.exponent);
  assign pivot_below = ~add_result.mantissa[31] | add_result.sign | (pivot_drop > (EXPONENT_WIDTH+1)'(20));

  // Truncation to Q2.13 and 1/256 m
  float_t                           truncate_input;
  logic signed [EXPONENT_WIDTH:0]   truncate_exponent;
  logic [EXPONENT_WIDTH:0]          truncate_shift;
  logic [14:0]                      truncate_magnitude;
  logic                             truncate_overflow;
  logic signed [15:0]               truncated;
  logic signed [15:0]               new_b;
  logic signed [15:0]               new_c;

  assign truncate_input = control.truncate_c ? mul_result : add_result;
  assign truncate_exponent = (EXPONENT_WIDTH+1)'(truncate_input.exponent) + (control.truncate_c ? (EXPONENT_WIDTH+1)'(0) : (EXPONENT_WIDTH+1)'(13));
  assign truncate_shift = -truncate_exponent;
  assign truncate_overflow = truncate_input.mantissa[31] & (truncate_exponent > (EXPONENT_WIDTH+1)'(-17));
  assign truncate_magnitude = (truncate_shift >= (EXPONENT_WIDTH+1)'(32)) ? '0
                            : 15'(truncate_input.mantissa >> truncate_shift[4:0]);
  assign truncated = truncate_input.sign ? -16'(truncate_magnitude) : 16'(truncate_magnitude);

  logic truncate_c_clk;
  logic truncate_b_clk;

  gpe_clock_gate u_gate_truncate_c (
    .clk       (clk),
    .rst       (rst),
    .enable    (control.truncate_c),
    .scan_en   (scan_en),
    .gated_clk (truncate_c_clk)
  );

  gpe_clock_gate u_gate_truncate_b (
    .clk       (clk),
    .rst       (rst),
    .enable    (control.truncate_b),
    .scan_en   (scan_en),
    .gated_clk (truncate_b_clk)
  );

  always_ff @(posedge truncate_c_clk) begin
    new_c <= truncated;
  end

  always_ff @(posedge truncate_b_clk) begin
    new_b <= truncated;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rejected <= 1'b0;
    end else if ((control.pivot_check != '0 && pivot_below)
              || ((control.truncate_c || control.truncate_b) && truncate_overflow)) begin
      rejected <= 1'b1;
    end
  end

  // Working planes
  logic signed [15:0] new_a;
  logic               accepted;

  logic truncate_a_clk;

  gpe_clock_gate u_gate_truncate_a (
    .clk       (clk),
    .rst       (rst),
    .enable    (control.truncate_a),
    .scan_en   (scan_en),
    .gated_clk (truncate_a_clk)
  );

  always_ff @(posedge truncate_a_clk) begin
    new_a <= truncated;
    accepted <= ~rejected & ~truncate_overflow & seg_multi_row[record_seg];
  end

  // Planes
  // Behind the gate a reset still clears only the valid bits, and a rejected record still keeps its segment's plane,
  // because the lanes read a plane's value even while it is invalid.
  logic planes_clk;

  gpe_clock_gate u_gate_planes (
    .clk       (clk),
    .rst       (rst),
    .enable    (solve_init | control.finish),
    .scan_en   (scan_en),
    .gated_clk (planes_clk)
  );

  always_ff @(posedge planes_clk) begin
    if (rst) begin
      for (int segment = 0; segment < 8; segment++) begin
        planes[segment].valid <= 1'b0;
      end
    end else if (solve_init) begin
      planes <= '0;
    end else begin
      planes[record_seg].valid <= accepted;
      if (accepted) begin
        planes[record_seg].a <= new_a;
        planes[record_seg].b <= new_b;
        planes[record_seg].c <= new_c;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sol_done <= 1'b0;
    end else begin
      sol_done <= control.finish;
    end
  end

  always_ff @(posedge clk) begin
    if (control.finish) begin
      sol_done_seg <= record_seg;
    end
  end

endmodule

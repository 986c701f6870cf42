// Free-space classifier. It reads the set's four grid banks together, one word address a cycle (segment outer,
// column group inner), and writes zeros behind the read. Each cell with points is compared with the highest value
// of its segment's plane over the box that holds the points, from the cell's X and Z ranges. Per column the first
// obstacle settles the code, and with no valid plane in the set the first cell with points makes it unknown. In
// segments 0 to 3 a cell with one point counts as empty, so that a near stray point alone in its cell never reads as
// an obstacle, while in segments 4 to 7 a single point is enough.
module gpe_freespace
  import gpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  cls_start,
  input  logic                  cls_set,
  input  plane_t [7:0]          planes_in,
  input  config_t [1:0]         cfg_set,
  input  logic                  cls_release,

  output logic                  cls_ren,
  output logic [6:0]            cls_raddr,
  output logic                  cls_wen,
  output logic [6:0]            cls_waddr,
  output logic [63:0]           cls_wdata,
  input  logic [7:0][63:0]      grid_rdata_q,

  output logic                  cls_done,
  output logic                  cls_busy,
  output logic [63:0][3:0]      cls_columns,
  output plane_t [7:0]          cls_planes
);

  // Plane copy and read sweep
  logic               sweep_set;
  logic               copy_clk;

  gpe_clock_gate u_gate_copy (
    .clk       (clk),
    .rst       (rst),
    .enable    (cls_start),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    cls_planes <= planes_in;
    sweep_set <= cls_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cls_busy <= 1'b0;
      cls_ren <= 1'b0;
    end else if (cls_start) begin
      cls_busy <= 1'b1;
      cls_ren <= 1'b1;
    end else begin
      if (cls_release) begin
        cls_busy <= 1'b0;
      end
      if (cls_ren && cls_raddr == 7'd127) begin
        cls_ren <= 1'b0;
      end
    end
  end

  // Zeros go back one cycle behind the read, so a word is never read and written at one edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      cls_wen <= 1'b0;
    end else begin
      cls_wen <= cls_ren;
    end
  end

  // The banks see the addresses only with their read or write enable.
  logic               address_clk;

  gpe_clock_gate u_gate_address (
    .clk       (clk),
    .rst       (rst),
    .enable    (cls_start | cls_ren),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst || cls_start) begin
      cls_raddr <= 7'd0;
    end else begin
      cls_raddr <= cls_raddr + 7'd1;
    end
    cls_waddr <= cls_raddr;
  end

  assign cls_wdata = 64'd0;

  // Plane constants, in step with the read data. The usable plane is the segment's own if valid, else the nearest
  // valid one in front of it, else the nearest valid one behind it.
  logic               plan_valid;
  logic [2:0]         plan_seg;
  logic [3:0]         plan_group;
  logic               plan_usable;
  logic signed [15:0] plan_a;
  logic signed [15:0] plan_b;
  logic signed [15:0] plan_c;
  logic signed [15:0] plan_k;
  logic               plan_clk;

  // Each stage below loads only behind a valid word, and only valid words are read from it.
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= cls_ren;
    end
  end

  gpe_clock_gate u_gate_plan (
    .clk       (clk),
    .rst       (rst),
    .enable    (cls_ren),
    .scan_en   (scan_en),
    .gated_clk (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    plane_t      chosen;
    logic        usable;
    logic [2:0]  seg;
    seg = cls_raddr[6:4];
    chosen = cls_planes[0];
    usable = 1'b0;
    for (int s = 7; s >= 0; s--) begin
      if (3'(s) > seg && cls_planes[s].valid) begin
        chosen = cls_planes[s];
        usable = 1'b1;
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (3'(s) <= seg && cls_planes[s].valid) begin
        chosen = cls_planes[s];
        usable = 1'b1;
      end
    end
    plan_seg <= seg;
    plan_group <= cls_raddr[3:0];
    plan_usable <= usable;
    plan_a <= chosen.a;
    plan_b <= chosen.b;
    plan_c <= chosen.c;
    plan_k <= cfg_set[sweep_set].huber_k;
  end

  // The box's upper corner adds 255 to x and z for a positive coefficient. Only that term's bits above the low
  // byte are kept, since the products are whole multiples of 256 and the low byte never carries into the bits
  // that the shift by 13 keeps.
  logic               prep_valid;
  logic [2:0]         prep_seg;
  logic [3:0]         prep_group;
  logic               prep_usable;
  logic signed [15:0] prep_a;
  logic signed [15:0] prep_b;
  logic [16:0]        prep_corner;
  logic signed [17:0] prep_ck;
  logic               prep_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
    end else begin
      prep_valid <= plan_valid;
    end
  end

  gpe_clock_gate u_gate_prep (
    .clk       (clk),
    .rst       (rst),
    .enable    (plan_valid),
    .scan_en   (scan_en),
    .gated_clk (prep_clk)
  );

  always_ff @(posedge prep_clk) begin
    logic [23:0] a_255;
    logic [23:0] b_255;
    a_255 = plan_a[15] ? 24'd0 : (24'(plan_a) << 8) - 24'(plan_a);
    b_255 = plan_b[15] ? 24'd0 : (24'(plan_b) << 8) - 24'(plan_b);
    prep_seg <= plan_seg;
    prep_group <= plan_group;
    prep_usable <= plan_usable;
    prep_a <= plan_a;
    prep_b <= plan_b;
    prep_corner <= 17'((25'(a_255) + 25'(b_255)) >> 8);
    prep_ck <= 18'(plan_c) + 18'(plan_k);
  end

  // The read data of this sweep's banks arrives together with prep_*.
  logic [3:0][63:0]   cells;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cells[b] = grid_rdata_q[{sweep_set, 2'(b)}];
    end
  end

  // a and b times the box corner in metres (x_max or x_min, z_max or z_min), and the height against c + k
  logic               prod_valid;
  logic [2:0]         prod_seg;
  logic [3:0]         prod_group;
  logic               prod_usable;
  logic [16:0]        prod_corner;
  logic [3:0]         prod_points;
  logic signed [23:0] prod_ax [4];
  logic signed [23:0] prod_bz [4];
  logic signed [17:0] prod_margin [4];
  logic               prod_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= prep_valid;
    end
  end

  gpe_clock_gate u_gate_prod (
    .clk       (clk),
    .rst       (rst),
    .enable    (prep_valid),
    .scan_en   (scan_en),
    .gated_clk (prod_clk)
  );

  always_ff @(posedge prod_clk) begin
    prod_seg <= prep_seg;
    prod_group <= prep_group;
    prod_usable <= prep_usable;
    prod_corner <= prep_corner;
    for (int b = 0; b < 4; b++) begin
      logic signed [7:0] x_corner;
      logic signed [7:0] z_corner;
      x_corner = prep_a[15] ? $signed(cells[b][55:48]) : $signed(cells[b][63:56]);
      z_corner = prep_b[15] ? $signed({1'b0, cells[b][8:2]}) : $signed({1'b0, cells[b][15:9]});
      // The count saturates at 3, so bit 1 alone flags two points or more. Far segments take one point.
      prod_points[b] <= cells[b][1] | (cells[b][0] & prep_seg[2]);
      prod_ax[b] <= prep_a * x_corner;
      prod_bz[b] <= prep_b * z_corner;
      prod_margin[b] <= 18'($signed(cells[b][47:32])) - prep_ck;
    end
  end

  // Plane top over the box, ((ax + bz) >>> 13) without c
  logic               sum_valid;
  logic [2:0]         sum_seg;
  logic [3:0]         sum_group;
  logic               sum_usable;
  logic [3:0]         sum_points;
  logic signed [20:0] sum_top [4];
  logic signed [17:0] sum_margin [4];
  logic               sum_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= prod_valid;
    end
  end

  gpe_clock_gate u_gate_sum (
    .clk       (clk),
    .rst       (rst),
    .enable    (prod_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_seg <= prod_seg;
    sum_group <= prod_group;
    sum_usable <= prod_usable;
    sum_points <= prod_points;
    for (int b = 0; b < 4; b++) begin
      sum_top[b] <= 21'((26'(prod_ax[b]) + 26'(prod_bz[b]) + 26'($signed({1'b0, prod_corner}))) >>> 5);
      sum_margin[b] <= prod_margin[b];
    end
  end

  // Obstacle test, y_max > ((ax + bz) >>> 13) + c + k, and the column codes
  logic               column_clk;

  gpe_clock_gate u_gate_column (
    .clk       (clk),
    .rst       (rst),
    .enable    (cls_start | sum_valid),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (cls_start) begin
      for (int j = 0; j < 64; j++) begin
        cls_columns[j] <= COLUMN_NONE;
      end
    end else if (sum_valid) begin
      for (int b = 0; b < 4; b++) begin
        logic signed [20:0] top;
        logic               obstacle;
        top = sum_top[b];
        obstacle = 21'(sum_margin[b]) > top;
        if (cls_columns[{sum_group, 2'(b)}] == COLUMN_NONE && sum_points[b]) begin
          if (!sum_usable) begin
            cls_columns[{sum_group, 2'(b)}] <= COLUMN_UNKNOWN;
          end else if (obstacle) begin
            cls_columns[{sum_group, 2'(b)}] <= {1'b0, sum_seg};
          end
        end
      end
    end
  end

  logic sum_last;

  assign sum_last = sum_valid && sum_seg == 3'd7 && sum_group == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      cls_done <= 1'b0;
    end else begin
      cls_done <= sum_last;
    end
  end

endmodule

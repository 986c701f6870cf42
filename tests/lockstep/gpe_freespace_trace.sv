// Classifier trace of gpe_freespace, bound into the design for the lockstep comparison
module gpe_freespace_trace (
  input logic                  clk,
  input logic                  rst,
  input logic                  cls_start,
  input logic                  cls_done,
  input logic [63:0][3:0]      cls_columns,
  input logic                  prep_valid,
  input logic [3:0][63:0]      cells,
  input logic                  prod_valid,
  input logic                  sum_valid,
  input logic [2:0]            sum_seg,
  input logic [3:0]            sum_group,
  input logic                  sum_usable,
  input logic [3:0]            sum_points,
  input logic signed [20:0]    sum_top [4],
  input logic signed [17:0]    sum_margin [4]
);

  // The trace goes to the file that +classifier_file names, beside the port trace
  int trace = 0;
  string trace_name;

  initial begin
    if ($value$plusargs("classifier_file=%s", trace_name)) trace = $fopen(trace_name, "w");
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

  // Count bits of each cell, carried along the prod and sum stages
  logic [3:0][1:0] prod_counts;
  logic [3:0][1:0] sum_counts;

  always_ff @(posedge clk) begin
    if (prep_valid) begin
      for (int b = 0; b < 4; b++) prod_counts[b] <= cells[b][1:0];
    end
    if (prod_valid) sum_counts <= prod_counts;
  end

  // Each line carries the clk_core cycle, counted as the port trace counts it. A reset shows once, in its first
  // cycle, and nothing else is written before the first reset, so that a random start state writes nothing.
  longint core_cycle = 0;
  bit     reset_seen = 1'b0;
  bit     in_reset = 1'b0;

  always @(posedge clk) begin
    if (trace != 0) begin
      if (rst && !in_reset)
        $fdisplay(trace, "reset %0d", core_cycle);

      if (!rst && reset_seen && cls_start)
        $fdisplay(trace, "start %0d", core_cycle);

      // One line per word read: segment, column group and usable plane, then for each of its four cells in column
      // order the count, the points flag and the obstacle test's outcome
      if (!rst && reset_seen && sum_valid) begin
        logic [3:0] obstacle;
        for (int b = 0; b < 4; b++) obstacle[b] = 21'(sum_margin[b]) > sum_top[b];
        $fdisplay(trace, "cells %0d seg %0d group %0d usable %b counts %0d%0d%0d%0d points %b%b%b%b obstacle %b%b%b%b",
                  core_cycle, sum_seg, sum_group, sum_usable, sum_counts[0], sum_counts[1], sum_counts[2],
                  sum_counts[3], sum_points[0], sum_points[1], sum_points[2], sum_points[3], obstacle[0],
                  obstacle[1], obstacle[2], obstacle[3]);
      end

      if (!rst && reset_seen && cls_done)
        $fdisplay(trace, "done %0d columns %h", core_cycle, cls_columns);
    end
    if (rst) reset_seen <= 1'b1;
    in_reset <= rst;
    core_cycle <= core_cycle + 1;
  end

endmodule

bind gpe_freespace gpe_freespace_trace u_classifier_trace (
  .clk         (clk),
  .rst         (rst),
  .cls_start   (cls_start),
  .cls_done    (cls_done),
  .cls_columns (cls_columns),
  .prep_valid  (prep_valid),
  .cells       (cells),
  .prod_valid  (prod_valid),
  .sum_valid   (sum_valid),
  .sum_seg     (sum_seg),
  .sum_group   (sum_group),
  .sum_usable  (sum_usable),
  .sum_points  (sum_points),
  .sum_top     (sum_top),
  .sum_margin  (sum_margin)
);

// Configuration registers. The three beats of a packet are checked field by field as they arrive and held apart
// from the current configuration, which takes them only when the whole packet is accepted. Each buffer set takes a
// copy of the current configuration when its frame starts, so frames in flight keep theirs. Every packet end
// produces one report for the result stream.
module gpe_config
  import gpe_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Packet beats from the parser
  input  logic          beat_valid,
  input  logic [1:0]    beat_index,
  input  logic [127:0]  beat_data,
  input  logic          packet_end,
  input  logic          packet_wrong_length,
  input  logic          packet_in_frame,

  // Frame start
  input  logic          frame_start,
  input  logic          frame_set,

  output logic          configured,
  output config_t       current,
  output config_t [1:0] cfg_set,

  // Report
  output logic          busy,
  output logic          report_valid,
  output logic [3:0]    report_flags,
  output logic [7:0]    report_config_id
);

  // Fields of the incoming beat
  logic [15:0] field [8];

  for (genvar n = 0; n < 8; n++) begin : g_field
    assign field[n] = beat_data[16*n +: 16];
  end

  logic load0;
  logic load1;
  logic load2;

  assign load0 = beat_valid & (beat_index == 2'd0);
  assign load1 = beat_valid & (beat_index == 2'd1);
  assign load2 = beat_valid & (beat_index == 2'd2);

  // Range checks per beat
  logic bad0_next;
  logic bad1_next;
  logic bad2_next;
  logic [6:0] order1;

  assign bad0_next = (field[0] == 16'd0)
                   | (field[3] == 16'd0) | (field[3] > 16'd512)
                   | (field[4] == 16'd0) | (field[4] > 16'd4096)
                   | (field[6] == 16'd0)
                   | (field[7][4:0] == 5'd0) | (field[7][4:0] > 5'd16)
                   | (field[7][11:8] == 4'd0) | (field[7][11:8] > 4'd8);

  for (genvar n = 1; n < 7; n++) begin : g_order1
    assign order1[n] = $signed(field[n]) >= $signed(field[n+1]);
  end
  assign order1[0] = $signed(field[1]) < 0;

  assign bad1_next = ($signed(field[0]) < 1) | (|order1);

  // Held packet
  logic [15:0]       hold_focal;
  logic [15:0]       hold_cx;
  logic [15:0]       hold_cy;
  logic [9:0]        hold_width;
  logic [12:0]       hold_height;
  logic [15:0]       hold_col_scale;
  logic [15:0]       hold_baseline;
  logic [4:0]        hold_stride;
  logic [3:0]        hold_iterations;
  logic [15:0]       hold_huber_k;
  logic [8:0][15:0]  hold_bounds;
  logic [6:0][15:0]  hold_bounds_low;
  logic [1:0][15:0]  hold_bounds_high;
  logic              bad0;
  logic              bad1;
  logic              bad2;

  assign bad2_next = ($signed(field[0]) <= $signed(hold_bounds[6])) | ($signed(field[1]) <= $signed(field[0]));

  logic hold0_clk;
  logic hold1_clk;
  logic hold2_clk;

  gpe_clock_gate u_gate_hold0 (
    .clk       (clk),
    .rst       (rst),
    .enable    (load0),
    .scan_en   (scan_en),
    .gated_clk (hold0_clk)
  );

  gpe_clock_gate u_gate_hold1 (
    .clk       (clk),
    .rst       (rst),
    .enable    (load1),
    .scan_en   (scan_en),
    .gated_clk (hold1_clk)
  );

  gpe_clock_gate u_gate_hold2 (
    .clk       (clk),
    .rst       (rst),
    .enable    (load2),
    .scan_en   (scan_en),
    .gated_clk (hold2_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold_focal <= field[0];
    hold_cx <= field[1];
    hold_cy <= field[2];
    hold_width <= field[3][9:0];
    hold_height <= field[4][12:0];
    hold_col_scale <= field[5];
    hold_baseline <= field[6];
    hold_stride <= field[7][4:0];
    hold_iterations <= field[7][11:8];
  end

  always_ff @(posedge hold1_clk) begin
    hold_huber_k <= field[0];
    for (int n = 0; n < 7; n++) begin
      hold_bounds_low[n] <= field[n+1];
    end
  end

  always_ff @(posedge hold2_clk) begin
    hold_bounds_high[0] <= field[0];
    hold_bounds_high[1] <= field[1];
  end

  assign hold_bounds = {hold_bounds_high, hold_bounds_low};

  // Checks cover the beats received, since a short packet has no later beats to judge
  always_ff @(posedge clk) begin
    if (rst) begin
      bad0 <= 1'b0;
      bad1 <= 1'b0;
      bad2 <= 1'b0;
    end else if (load0) begin
      bad0 <= bad0_next;
      bad1 <= 1'b0;
      bad2 <= 1'b0;
    end else if (load1) begin
      bad1 <= bad1_next;
    end else if (load2) begin
      bad2 <= bad2_next;
    end
  end

  // Packet end, one cycle after the last beat
  logic end_pending;
  logic end_wrong_length;
  logic end_in_frame;
  logic out_of_range;
  logic accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= packet_end;
    end
    end_wrong_length <= packet_wrong_length;
    end_in_frame <= packet_in_frame;
  end

  assign out_of_range = bad0 | bad1 | bad2;
  assign accepted = end_pending & !end_wrong_length & !out_of_range & !end_in_frame;
  assign busy = end_pending;

  // Current configuration
  logic [7:0] config_id;
  logic       current_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_id <= 8'd0;
      configured <= 1'b0;
    end else if (accepted) begin
      config_id <= config_id + 8'd1;
      configured <= 1'b1;
    end
  end

  gpe_clock_gate u_gate_current (
    .clk       (clk),
    .rst       (rst),
    .enable    (accepted),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current.focal <= hold_focal;
    current.cx <= hold_cx;
    current.cy <= hold_cy;
    current.width_beats <= hold_width;
    current.height_rows <= hold_height;
    current.col_scale <= hold_col_scale;
    current.baseline <= hold_baseline;
    current.stride <= hold_stride;
    current.iterations <= hold_iterations;
    current.huber_k <= hold_huber_k;
    current.bounds <= hold_bounds;
    current.config_id <= config_id + 8'd1;
  end

  // Copies per buffer set
  for (genvar g = 0; g < 2; g++) begin : g_set
    logic copy_clk;

    gpe_clock_gate u_gate_copy (
      .clk       (clk),
      .rst       (rst),
      .enable    (frame_start & (frame_set == 1'(g))),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    config_t copy;

    always_ff @(posedge copy_clk) begin
      copy <= current;
    end

    assign cfg_set[g] = copy;
  end

  // Report
  assign report_valid = end_pending;
  // A packet of the wrong length is not judged for range, whatever beats it carried
  assign report_flags = {end_in_frame, out_of_range & !end_wrong_length, end_wrong_length, accepted};
  assign report_config_id = accepted ? config_id + 8'd1 : config_id;

endmodule

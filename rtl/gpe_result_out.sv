// Result stream. Between packets a waiting report goes first, then a finished frame's result: its status beat, the
// eight plane beats and the sixteen column beats. Beats pass through a two-entry skid buffer whose first entry is
// the port register. A status beat takes the aborted-frame and dropped-packet counts as it enters the buffer, and
// they restart there, so events while it waits under back-pressure go to the next status beat.
// Its saturation flag is set as the beat enters the buffer, from the counts that the beat carries.
module gpe_result_out
  import gpe_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Reports
  input  logic                cfg_report_valid,
  input  logic [3:0]          cfg_report_flags,
  input  logic [7:0]          cfg_report_id,
  input  logic                unconfigured_report,
  output logic                report_free,

  // Frame status events
  input  logic                frame_start,
  input  logic                frame_set,
  input  logic                row_flag,
  input  logic                early_flag,
  input  logic                flag_set,
  input  logic [3:0]          drop_count,
  input  logic                drop_set,
  input  logic                bp_drop,
  input  logic                bp_drop_set,
  input  logic                unstored,
  input  logic                unstored_set,
  input  logic [1:0][7:0]     set_config_id,

  // Events for the sticky counts
  input  logic                aborted_frame,
  input  logic                dropped_packet,

  // Classifier results
  input  logic                cls_done,
  input  logic                cls_set,
  input  plane_t [7:0]        cls_planes,
  input  logic [63:0][3:0]    cls_columns,
  output logic                cls_release,

  // Port
  output logic [63:0]         m_axis_res_tdata,
  output logic [1:0]          m_axis_res_tuser,
  output logic                m_axis_res_tlast,
  output logic                m_axis_res_tvalid,
  input  logic                m_axis_res_tready
);

  localparam logic [1:0] KIND_FRAME = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_UNCONFIGURED = 2'd2;

  function automatic logic [15:0] add_saturate16(input logic [15:0] count, input logic [4:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {12'd0, increment};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  function automatic logic [7:0] add_saturate8(input logic [7:0] count, input logic [1:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + {7'd0, increment};
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  // Frame status per buffer set
  logic [1:0][1:0]  set_flags;
  logic [1:0][15:0] set_dropped;
  logic [1:0][15:0] set_unstored;

  // Events are registered once before they are counted. A set's events all arrive while it fills, long before its
  // frame result is taken, and its next frame start comes later still.
  for (genvar g = 0; g < 2; g++) begin : g_status
    logic [4:0]  drop_next;
    logic        unstored_next;
    logic [1:0]  flag_next;
    logic        start_next;
    logic [4:0]  drop_increment;
    logic        unstored_increment;
    logic [1:0]  flag_update;
    logic        start_q;
    logic        status_wake;
    logic        status_clk;
    logic [1:0]  flags;
    logic [15:0] dropped;
    logic [15:0] unstored_points;

    assign drop_next = ((drop_set == 1'(g)) ? {1'b0, drop_count} : 5'd0) + {4'd0, bp_drop & (bp_drop_set == 1'(g))};
    assign unstored_next = unstored & (unstored_set == 1'(g));
    assign flag_next = (flag_set == 1'(g)) ? {early_flag, row_flag} : 2'b00;
    assign start_next = frame_start & (frame_set == 1'(g));

    always_ff @(posedge clk) begin
      if (rst) begin
        drop_increment <= 5'd0;
        unstored_increment <= 1'b0;
        flag_update <= 2'b00;
        start_q <= 1'b0;
        status_wake <= 1'b0;
      end else begin
        drop_increment <= drop_next;
        unstored_increment <= unstored_next;
        flag_update <= flag_next;
        start_q <= start_next;
        status_wake <= start_next | (drop_next != 5'd0) | unstored_next | (flag_next != 2'b00);
      end
    end

    gpe_clock_gate u_gate_status (
      .clk       (clk),
      .rst       (rst),
      .enable    (status_wake),
      .scan_en   (scan_en),
      .gated_clk (status_clk)
    );

    // The frame start clears the status one cycle late, together with the events registered in its own cycle, so
    // that the clear is registered like the events. The result takes the status long after that cycle.
    always_ff @(posedge status_clk) begin
      if (rst) begin
        flags <= 2'b00;
        dropped <= 16'd0;
        unstored_points <= 16'd0;
      end else if (start_q) begin
        flags <= flag_update;
        dropped <= {11'd0, drop_increment};
        unstored_points <= {15'd0, unstored_increment};
      end else begin
        flags <= flags | flag_update;
        dropped <= add_saturate16(dropped, drop_increment);
        unstored_points <= add_saturate16(unstored_points, {4'd0, unstored_increment});
      end
    end

    assign set_flags[g] = flags;
    assign set_dropped[g] = dropped;
    assign set_unstored[g] = unstored_points;
  end

  // Finished frame, held until its packet is assembled
  logic        result_pending;
  logic [1:0]  result_flags;
  logic [15:0] result_dropped;
  logic [15:0] result_unstored;
  logic [7:0]  result_config_id;

  // Report slot
  logic        report_pending;
  logic [1:0]  report_kind;
  logic [3:0]  report_flags;
  logic [7:0]  report_config_id;

  assign report_free = !report_pending;

  // Sticky counts
  logic [7:0]  aborted_count;
  logic [7:0]  dropped_count;
  logic [7:0]  aborted_sum;
  logic [7:0]  dropped_sum;
  logic [1:0]  dropped_increment;

  assign dropped_increment = {1'b0, dropped_packet} + {1'b0, cfg_report_valid & !cfg_report_flags[0]};
  assign aborted_sum = add_saturate8(aborted_count, {1'b0, aborted_frame});
  assign dropped_sum = add_saturate8(dropped_count, dropped_increment);

  // Packet assembly
  logic        in_ready;
  logic        in_valid;
  logic [63:0] in_data;
  logic [1:0]  in_user;
  logic        in_last;
  logic        in_take;
  logic        sending;
  logic [4:0]  beat_index;
  logic [2:0]  plane_index;
  logic [3:0]  column_beat;
  logic        start_report;
  logic        start_result;
  logic        last_column;

  assign start_report = !sending & report_pending;
  assign start_result = !sending & !report_pending & result_pending;
  assign in_valid = sending | report_pending | result_pending;
  assign in_take = in_valid & in_ready;
  assign last_column = sending & (beat_index == 5'd24);
  assign plane_index = beat_index[2:0] - 3'd1;
  assign column_beat = 4'(beat_index - 5'd9);

  always_comb begin
    in_data = 64'd0;
    in_user = 2'b00;
    in_last = 1'b0;
    if (sending) begin
      if (beat_index <= 5'd8) begin
        in_data[15:0] = cls_planes[plane_index].a;
        in_data[31:16] = cls_planes[plane_index].b;
        in_data[47:32] = cls_planes[plane_index].c;
        in_data[48] = cls_planes[plane_index].valid;
        in_data[51:49] = plane_index;
      end else begin
        for (int i = 0; i < 4; i++) begin
          in_data[16*i +: 4] = cls_columns[{column_beat, 2'(i)}];
        end
      end
      in_last = last_column;
    end else if (report_pending) begin
      in_data[1:0] = report_kind;
      in_data[5:2] = report_flags;
      in_data[15:8] = report_config_id;
      in_data[23:16] = aborted_sum;
      in_data[31:24] = dropped_sum;
      in_data[6] = (&aborted_sum) | (&dropped_sum);
      in_user = 2'b11;
      in_last = 1'b1;
    end else begin
      in_data[1:0] = KIND_FRAME;
      in_data[3:2] = result_flags;
      in_data[15:8] = result_config_id;
      in_data[23:16] = aborted_sum;
      in_data[31:24] = dropped_sum;
      in_data[47:32] = result_dropped;
      in_data[63:48] = result_unstored;
      in_data[6] = (&aborted_sum) | (&dropped_sum) | (&result_dropped) | (&result_unstored);
      in_user = 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      beat_index <= 5'd0;
      result_pending <= 1'b0;
      report_pending <= 1'b0;
      cls_release <= 1'b0;
      aborted_count <= 8'd0;
      dropped_count <= 8'd0;
    end else begin
      cls_release <= in_take & last_column;

      if (in_take & !sending) begin
        aborted_count <= 8'd0;
        dropped_count <= 8'd0;
      end else begin
        aborted_count <= aborted_sum;
        dropped_count <= dropped_sum;
      end

      if (in_take & start_result) begin
        sending <= 1'b1;
        beat_index <= 5'd1;
      end else if (in_take & last_column) begin
        sending <= 1'b0;
      end else if (in_take & sending) begin
        beat_index <= beat_index + 5'd1;
      end

      if (cls_done) begin
        result_pending <= 1'b1;
      end else if (in_take & last_column) begin
        result_pending <= 1'b0;
      end

      if (cfg_report_valid | unconfigured_report) begin
        report_pending <= 1'b1;
      end else if (in_take & start_report) begin
        report_pending <= 1'b0;
      end
    end

    if (cfg_report_valid) begin
      report_kind <= KIND_CONFIG;
      report_flags <= cfg_report_flags;
      report_config_id <= cfg_report_id;
    end else if (unconfigured_report) begin
      report_kind <= KIND_UNCONFIGURED;
      report_flags <= 4'd0;
      report_config_id <= 8'd0;
    end
  end

  // Finished frame's status. The gate is also open in reset, which is harmless because result_pending guards it.
  logic        result_clk;

  gpe_clock_gate u_gate_result (
    .clk       (clk),
    .rst       (rst),
    .enable    (cls_done),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_flags <= set_flags[cls_set];
    result_dropped <= set_dropped[cls_set];
    result_unstored <= set_unstored[cls_set];
    result_config_id <= set_config_id[cls_set];
  end

  // Skid buffer: the port register and one spare entry. tready reaches only these registers.
  logic        out_valid;
  logic [63:0] out_data;
  logic [1:0]  out_user;
  logic        out_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [1:0]  skid_user;
  logic        skid_last;
  logic        out_free;

  assign out_free = !out_valid | m_axis_res_tready;
  assign in_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid & in_ready) begin
      skid_valid <= 1'b1;
    end

    if (out_free) begin
      if (skid_valid) begin
        out_user <= skid_user;
        out_last <= skid_last;
      end else begin
        out_user <= in_user;
        out_last <= in_last;
      end
    end

    if (!out_free & in_valid & in_ready) begin
      skid_user <= in_user;
      skid_last <= in_last;
    end
  end

  // Data entries are clocked only while a beat waits to enter or sits in the spare entry, so tdata holds its last
  // beat while the buffer idles.
  logic        data_clk;

  gpe_clock_gate u_gate_data (
    .clk       (clk),
    .rst       (rst),
    .enable    (in_valid | skid_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end

    if (!out_free & in_valid & in_ready) begin
      skid_data <= in_data;
    end
  end

  assign m_axis_res_tdata = out_data;
  assign m_axis_res_tuser = out_user;
  assign m_axis_res_tlast = out_last;
  assign m_axis_res_tvalid = out_valid;

endmodule

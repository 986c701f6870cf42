// Stream parser. The beat at the head of the FIFO is held in a register and judged there: configuration beats go
// to the configuration unit, image beats of a frame load the sample engine, and everything else is dropped and
// counted. The sample engine sends the sampled lanes of its beat to back-projection one per cycle and takes the
// next beat while it sends the last sample, so a frame at stride 1 leaves no gap between beats. The frame's end
// token travels as a ninth lane after the last sample.
module gpe_stream_parse (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          flush,

  // FIFO read side
  input  logic          rd_valid,
  input  logic [130:0]  rd_data,
  output logic          rd_ready,

  // Configuration
  input  logic          configured,
  input  logic [9:0]    cfg_width_beats,
  input  logic [12:0]   cfg_height_rows,
  input  logic [4:0]    cfg_stride,
  input  logic          cfg_busy,
  output logic          cfg_beat_valid,
  output logic [1:0]    cfg_beat_index,
  output logic [127:0]  cfg_beat_data,
  output logic          cfg_packet_end,
  output logic          cfg_wrong_length,
  output logic          cfg_in_frame,

  // Buffer sets
  input  logic [1:0]    set_free,
  output logic          frame_start,
  output logic          frame_set,
  output logic          frame_abort,
  output logic          abort_set,
  output logic          flushing,

  // Reports and status events
  input  logic          report_free,
  output logic          unconfigured_report,
  output logic          dropped_packet,
  output logic          aborted_frame,
  output logic          row_flag,
  output logic          early_flag,
  output logic          flag_set,
  output logic [3:0]    drop_count,
  output logic          drop_set,

  // Sample stream
  output logic          smp_valid,
  output logic          smp_eof,
  output logic          smp_set,
  output logic [11:0]   smp_u,
  output logic [11:0]   smp_v,
  output logic [15:0]   smp_d
);

  // Column phase: offset of the first sampled lane in a beat
  function automatic logic [7:0] phase_mask(input logic [3:0] phase, input logic [4:0] stride);
    logic [7:0] position;
    logic [7:0] mask;
    position = {4'd0, phase};
    mask = 8'd0;
    for (int k = 0; k < 8; k++) begin
      if (position < 8'd8) begin
        mask[position[2:0]] = 1'b1;
      end
      position = position + {3'd0, stride};
    end
    return mask;
  endfunction

  function automatic logic [3:0] phase_next(input logic [3:0] phase, input logic [4:0] stride);
    logic [5:0] position;
    position = {2'b00, phase};
    for (int k = 0; k < 8; k++) begin
      if (position < 6'd8) begin
        position = position + {1'b0, stride};
      end
    end
    return 4'(position - 6'd8);
  endfunction

  // Head register
  logic          head_valid;
  logic [130:0]  head_data;
  logic          head_last;
  logic          head_config;
  logic          head_start;
  logic          consume;
  logic          head_clk;

  assign head_last = head_data[130];
  assign head_config = head_data[129];
  assign head_start = head_data[128] & !head_data[129];
  assign rd_ready = !head_valid | consume;

  gpe_clock_gate u_gate_head (
    .clk       (clk),
    .rst       (rst),
    .enable    (rd_valid),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (rd_ready) begin
      head_valid <= rd_valid;
    end
  end

  always_ff @(posedge head_clk) begin
    if (rd_ready & rd_valid) begin
      head_data <= rd_data;
    end
  end

  // Sample engine state
  logic [8:0]        engine_mask;
  logic [7:0][15:0]  engine_d;
  logic [8:0]        engine_beat;
  logic [11:0]       engine_row;
  logic              engine_set;
  logic              engine_free;
  logic              engine_busy;

  assign engine_free = (engine_mask & (engine_mask - 9'd1)) == 9'd0;

  // Parser state
  logic              frame_active;
  logic              frame_set_q;
  logic              unconfigured_active;
  logic              outside_run;
  logic              cfg_active;
  logic              cfg_drain;
  logic [1:0]        cfg_count;
  logic              draining;
  logic [9:0]        beat;
  logic [11:0]       row;
  logic [3:0]        column_phase;
  logic [4:0]        row_phase;

  // Row beat of a frame
  logic [7:0]        sampled;
  logic [7:0]        nonzero;
  logic              in_image;
  logic              last_row;
  logic              frame_end;
  logic [3:0]        outside_count;

  assign sampled = (row_phase == 5'd0) ? phase_mask(column_phase, cfg_stride) : 8'd0;
  assign in_image = beat < cfg_width_beats;
  assign last_row = {1'b0, row} == cfg_height_rows - 13'd1;
  assign frame_end = head_last & last_row;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    assign nonzero[i] = head_data[16*i +: 16] != 16'd0;
  end

  always_comb begin
    outside_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      outside_count = outside_count + {3'd0, sampled[i] & nonzero[i]};
    end
  end

  // Decision on the head beat
  logic              row_beat;
  logic              load_eof_only;
  logic              start_take;
  logic              first_free_set;
  logic              abort_now;
  logic              drain_start;
  logic              drop_outside;
  logic              config_take;
  logic              config_end;
  logic              config_end_wrong;
  logic              config_forward;
  logic              unconfigured_take;

  assign first_free_set = !set_free[0];
  assign flushing = flush | draining;

  always_comb begin
    consume = 1'b0;
    row_beat = 1'b0;
    load_eof_only = 1'b0;
    start_take = 1'b0;
    abort_now = 1'b0;
    drain_start = 1'b0;
    drop_outside = 1'b0;
    config_take = 1'b0;
    config_end = 1'b0;
    config_end_wrong = 1'b0;
    config_forward = 1'b0;
    unconfigured_take = 1'b0;

    if (flushing) begin
      // The frame being received is aborted first, then the FIFO is emptied, and every frame start that is
      // emptied with it counts as one more aborted frame.
      if (frame_active) begin
        abort_now = 1'b1;
      end else if (head_valid) begin
        consume = 1'b1;
        drain_start = head_start;
      end
    end else if (head_valid && !cfg_busy) begin
      if (cfg_active) begin
        if (!head_config) begin
          // An image beat cuts the packet short and is then judged on its own
          if (report_free) begin
            config_end = 1'b1;
            config_end_wrong = 1'b1;
          end
        end else if (!head_last) begin
          consume = 1'b1;
          config_take = 1'b1;
          config_forward = !cfg_drain;
        end else if (report_free) begin
          consume = 1'b1;
          config_take = 1'b1;
          config_forward = !cfg_drain;
          config_end = 1'b1;
          config_end_wrong = cfg_drain | (cfg_count != 2'd2);
        end
      end else if (head_config) begin
        if (!head_last) begin
          consume = 1'b1;
          config_take = 1'b1;
          config_forward = 1'b1;
        end else if (report_free) begin
          consume = 1'b1;
          config_take = 1'b1;
          config_forward = 1'b1;
          config_end = 1'b1;
          config_end_wrong = 1'b1;
        end
      end else if (frame_active) begin
        if (engine_free) begin
          if (head_start) begin
            load_eof_only = 1'b1;
          end else begin
            consume = 1'b1;
            row_beat = 1'b1;
          end
        end
      end else if (head_start) begin
        if (!configured) begin
          if (report_free) begin
            consume = 1'b1;
            unconfigured_take = 1'b1;
          end
        end else if ((set_free != 2'b00) && engine_free) begin
          consume = 1'b1;
          row_beat = 1'b1;
          start_take = 1'b1;
        end
      end else begin
        consume = 1'b1;
        drop_outside = !unconfigured_active & !outside_run;
      end
    end
  end

  // Parser state update
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      unconfigured_active <= 1'b0;
      outside_run <= 1'b0;
      cfg_active <= 1'b0;
      cfg_drain <= 1'b0;
      cfg_count <= 2'd0;
      draining <= 1'b0;
    end else begin
      draining <= flush | (draining & (head_valid | rd_valid));

      if (flushing) begin
        unconfigured_active <= 1'b0;
        outside_run <= 1'b0;
        cfg_active <= 1'b0;
      end else begin
        if (config_take | start_take | unconfigured_take) begin
          unconfigured_active <= unconfigured_take;
          outside_run <= 1'b0;
        end else if (drop_outside | (outside_run & consume)) begin
          outside_run <= !head_last;
        end

        if (config_end) begin
          cfg_active <= 1'b0;
        end else if (config_take & !cfg_active) begin
          cfg_active <= 1'b1;
          cfg_drain <= 1'b0;
          cfg_count <= 2'd1;
        end else if (config_take) begin
          if (cfg_count == 2'd2) begin
            cfg_drain <= 1'b1;
          end else begin
            cfg_count <= cfg_count + 2'd1;
          end
        end
      end

      if (abort_now | load_eof_only) begin
        frame_active <= 1'b0;
      end else if (start_take) begin
        frame_active <= !frame_end;
      end else if (row_beat & frame_end) begin
        frame_active <= 1'b0;
      end
    end

    if (start_take) begin
      frame_set_q <= first_free_set;
    end
  end

  // Row and beat counters, which change only on a head beat or an abort
  logic              count_enable;
  logic              count_clk;

  assign count_enable = head_valid | frame_active;

  gpe_clock_gate u_gate_count (
    .clk       (clk),
    .rst       (rst),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      beat <= 10'd0;
      row <= 12'd0;
      column_phase <= 4'd0;
      row_phase <= 5'd0;
    end else begin
      if (abort_now | load_eof_only | (row_beat & frame_end)) begin
        beat <= 10'd0;
        row <= 12'd0;
        column_phase <= 4'd0;
        row_phase <= 5'd0;
      end else if (row_beat & head_last) begin
        beat <= 10'd0;
        row <= row + 12'd1;
        column_phase <= 4'd0;
        row_phase <= (row_phase + 5'd1 == cfg_stride) ? 5'd0 : row_phase + 5'd1;
      end else if (row_beat) begin
        beat <= (beat == 10'h3ff) ? beat : beat + 10'd1;
        column_phase <= phase_next(column_phase, cfg_stride);
      end
    end
  end

  // Sample engine
  logic [3:0]  engine_select;
  logic [8:0]  engine_new_mask;
  logic        engine_load;
  logic        engine_clk;
  logic        sample_clk;

  always_comb begin
    engine_select = 4'd8;
    for (int i = 7; i >= 0; i--) begin
      if (engine_mask[i]) begin
        engine_select = 4'(i);
      end
    end
  end

  assign engine_load = row_beat | load_eof_only;
  assign engine_new_mask = load_eof_only ? 9'h100 : {frame_end, in_image ? (sampled & nonzero) : 8'd0};

  // engine_busy is a copy of engine_mask != 0 taken from the mask's next state, so the sample register's gate gets
  // its enable straight from a flop. An engine that is not reloaded keeps lanes only when it held two or more.
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_mask <= 9'd0;
      engine_busy <= 1'b0;
    end else if (engine_load) begin
      engine_mask <= engine_new_mask;
      engine_busy <= engine_new_mask != 9'd0;
    end else begin
      engine_mask <= engine_mask & ~(9'd1 << engine_select);
      engine_busy <= !engine_free;
    end
    if (engine_load) begin
      engine_set <= start_take ? first_free_set : frame_set_q;
    end
  end

  gpe_clock_gate u_gate_engine (
    .clk       (clk),
    .rst       (rst),
    .enable    (head_valid),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    // A free engine sends at most its last lane this cycle, so its data can be reloaded whether or not a beat is taken
    if (engine_free) begin
      engine_d <= head_data[127:0];
      engine_beat <= beat[8:0];
      engine_row <= row;
    end
  end

  gpe_clock_gate u_gate_sample (
    .clk       (clk),
    .rst       (rst),
    .enable    (engine_busy),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= engine_busy;
    end
  end

  always_ff @(posedge sample_clk) begin
    smp_eof <= engine_select == 4'd8;
    smp_set <= engine_set;
    smp_u <= {engine_beat, engine_select[2:0]};
    smp_v <= engine_row;
    smp_d <= engine_d[engine_select[2:0]];
  end

  // Configuration beats
  assign cfg_beat_valid = config_forward;
  assign cfg_beat_index = cfg_active ? cfg_count : 2'd0;
  assign cfg_beat_data = head_data[127:0];
  assign cfg_packet_end = config_end;
  assign cfg_wrong_length = config_end_wrong;
  assign cfg_in_frame = frame_active;

  // Frame start takes the lower free set
  assign frame_start = start_take;
  assign frame_set = first_free_set;
  assign unconfigured_report = unconfigured_take;

  // Status events
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_abort <= 1'b0;
      aborted_frame <= 1'b0;
      dropped_packet <= 1'b0;
      row_flag <= 1'b0;
      early_flag <= 1'b0;
      drop_count <= 4'd0;
    end else begin
      frame_abort <= abort_now;
      aborted_frame <= abort_now | drain_start;
      dropped_packet <= drop_outside | unconfigured_take;
      row_flag <= row_beat & ((beat >= cfg_width_beats) | (head_last & (beat + 10'd1 != cfg_width_beats)));
      early_flag <= load_eof_only;
      drop_count <= (row_beat & !in_image) ? outside_count : 4'd0;
    end
    abort_set <= frame_set_q;
    flag_set <= start_take ? first_free_set : frame_set_q;
    drop_set <= start_take ? first_free_set : frame_set_q;
  end

endmodule

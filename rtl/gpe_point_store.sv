// Point store. On the write side every segment keeps one point out of each group of 2^e of its points, at a
// position drawn from a frame-wide LFSR, and packs two points a word into its 64-word slice. A full slice doubles
// the group size and starts a round that overwrites every second word. Each stored point is written at once, the
// first of a word with the upper half invalid, so the frame's end needs no flush. On the read side a streamer
// sends a solving set's segments to the lanes, one record per segment and iteration, held back by the solver's
// credits.
module gpe_point_store
  import gpe_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  pt_valid,
  input  logic                  pt_eof,
  input  logic                  pt_set,
  input  point_t                pt,
  input  logic [2:0]            pt_seg,
  input  logic [11:0]           pt_v,
  input  config_t [1:0]         cfg_set,
  input  logic                  config_accepted,
  input  logic [7:0]            config_accepted_id,

  output logic                  fill_done,
  output logic                  fill_done_set,
  output logic                  unstored,
  output logic                  unstored_set,
  input  logic                  abort,
  input  logic                  abort_set,

  input  logic                  stream_start,
  input  logic                  stream_set,
  input  logic [3:0]            stream_iterations,
  output logic                  lp_valid,
  output logic                  lp_first,
  output logic                  lp_last,
  output logic [2:0]            lp_seg,
  output logic                  lp_first_iter,
  output logic [LANES-1:0]      lp_pvalid,
  output point_t [LANES-1:0]    lp_point,
  input  logic                  sol_taken,
  input  logic                  sol_done,
  output logic                  stream_busy,
  output logic [7:0]            seg_multi_row,

  output logic [3:0]            pr_ce,
  output logic [3:0]            pr_we,
  output logic [3:0][7:0]       pr_addr,
  output logic [3:0][127:0]     pr_wdata,
  input  logic [3:0][127:0]     pr_rdata_q
);

  localparam logic [15:0] LFSR_SEED = 16'hace1;
  localparam int DRAIN_CYCLES = 63;

  // ---------------------------------------------------------------------------------------------------------
  // Fill side

  // Input register
  logic               in_valid;
  logic               in_eof;
  logic               in_set;
  point_t             in_point;
  logic [2:0]         in_seg;
  logic [11:0]        in_v;
  logic               in_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pt_valid;
    end
    in_eof <= pt_eof;
    in_set <= pt_set;
  end

  gpe_clock_gate u_gate_in (
    .clk       (clk),
    .rst       (rst),
    .enable    (pt_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_point <= pt;
    in_seg <= pt_seg;
    in_v <= pt_v;
  end

  // Tokens of an aborted set that are still in the back-projection pipeline are dropped for 63 cycles after the
  // abort, which covers that pipeline with margin. An end token of that set closes the window early. A new frame
  // cannot reach the set within the window because the set's grid clear alone takes 128 cycles.
  logic [5:0]         drain_count;
  logic               drain_set;
  logic               abort_q;
  logic               abort_set_q;
  logic               in_drained;
  logic               in_aborted;
  logic               in_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_q <= 1'b0;
    end else begin
      abort_q <= abort;
    end
    abort_set_q <= abort_set;
  end

  assign in_drained = in_valid && drain_count != 6'd0 && in_set == drain_set;
  assign in_aborted = abort_q && abort_set_q == in_set;
  assign in_live = in_valid && !in_drained && !in_aborted;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 6'd0;
    end else if (abort_q) begin
      drain_count <= 6'(DRAIN_CYCLES);
    end else if (in_drained && in_eof) begin
      drain_count <= 6'd0;
    end else if (drain_count != 6'd0) begin
      drain_count <= drain_count - 6'd1;
    end
    if (abort_q) begin
      drain_set <= abort_set_q;
    end
  end

  // Frame state
  logic               frame_open;
  logic               frame_open_next;
  logic               frame_set;
  logic               frame_start;

  assign frame_start = in_live && !frame_open;

  always_comb begin
    if (abort_q && frame_open && abort_set_q == frame_set) begin
      frame_open_next = 1'b0;
    end else if (in_live) begin
      frame_open_next = !in_eof;
    end else begin
      frame_open_next = frame_open;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
    end
  end

  // Clock enables for the next cycle. frame_wake covers a frame start and a frame end, seg_wake a frame start
  // and a point of segment s in the decision stage.
  logic               wake_start;
  logic               frame_wake;
  logic [7:0]         seg_wake;

  assign wake_start = pt_valid && !frame_open_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_wake <= 1'b0;
      seg_wake <= 8'd0;
    end else begin
      frame_wake <= wake_start || (in_live && in_eof);
      for (int s = 0; s < 8; s++) begin
        seg_wake[s] <= wake_start || (in_live && !in_eof && in_seg == 3'(s));
      end
    end
  end

  // Decision stage register
  logic               dec_valid;
  logic               dec_eof;
  logic               dec_set;
  point_t             dec_point;
  logic [2:0]         dec_seg;
  logic [7:0]         dec_one;
  logic [11:0]        dec_v;
  logic               dec_live;
  logic               dec_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= in_live;
    end
    dec_eof <= in_eof;
    dec_set <= in_set;
  end

  gpe_clock_gate u_gate_dec (
    .clk       (clk),
    .rst       (rst),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_point <= in_point;
    dec_seg <= in_seg;
    dec_one <= 8'(1 << in_seg);
    dec_v <= in_v;
  end

  assign dec_live = dec_valid && !(abort_q && abort_set_q == dec_set);

  // Segment state
  logic [3:0]         seg_exponent [8];
  logic [14:0]        seg_position [8];
  logic [14:0]        seg_pick     [8];
  logic [2:0]         seg_round    [8];
  logic [5:0]         seg_index    [8];
  logic               seg_closed   [8];
  logic               seg_half     [8];
  point_t             seg_pack     [8];
  logic [21:0]        seg_count    [8];
  logic [3:0]         seg_fit      [8];
  logic               seg_seen     [8];
  logic [11:0]        seg_row      [8];
  logic               seg_rows     [8];

  // Counts of the last completed frame, kept as the exponent they give
  logic               prev_known;
  logic [7:0]         prev_config;
  logic [3:0]         prev_exponent [8];
  logic [7:0]         frame_config;
  logic [15:0]        lfsr;

  // Frame end and the next frame's start can meet at one edge, so the start sees the counts being committed.
  // Configuration numbers come round after 256 accepted packets, so a packet that takes the counts' number forgets
  // them. A frame's last point reaches the store well within the 768 beats that 256 packets take, so a number cannot
  // come round between a frame's start and its commit. The frame registers' gate opens on every accepted packet,
  // which keeps the number compare off the gate's enable.
  logic               commit;
  logic               counts_renamed;
  logic               start_known;
  logic [7:0]         start_prev_config;
  logic               start_fresh;
  logic [3:0]         start_exponent  [8];

  assign commit = dec_live && dec_eof;
  assign counts_renamed = config_accepted && config_accepted_id == prev_config;
  assign start_known = prev_known || commit;
  assign start_prev_config = commit ? frame_config : prev_config;
  assign start_fresh = !start_known || cfg_set[in_set].config_id != start_prev_config;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (start_fresh) begin
        start_exponent[s] = 4'd0;
      end else if (commit) begin
        start_exponent[s] = seg_fit[s];
      end else begin
        start_exponent[s] = prev_exponent[s];
      end
    end
  end

  // Frame start and end registers
  logic               frame_clk;

  gpe_clock_gate u_gate_frame (
    .clk       (clk),
    .rst       (rst),
    .enable    (frame_wake | config_accepted),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      prev_known <= 1'b0;
    end else if (commit) begin
      prev_known <= 1'b1;
    end else if (counts_renamed) begin
      prev_known <= 1'b0;
    end
    if (commit) begin
      prev_config <= frame_config;
      for (int s = 0; s < 8; s++) begin
        prev_exponent[s] <= seg_fit[s];
      end
    end
    if (frame_start) begin
      frame_config <= cfg_set[in_set].config_id;
      frame_set <= in_set;
    end
  end

  // Decision for the point's segment. Every segment evaluates its own pick against the LFSR in parallel, so only
  // one-bit results pass the segment select.
  logic               point_in;
  logic [7:0]         seg_take;
  logic [7:0]         seg_first;
  logic [7:0]         seg_last_word;
  logic [14:0]        seg_mask [8];
  logic [14:0]        seg_draw [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      seg_mask[s] = 15'((16'd1 << seg_exponent[s]) - 16'd1);
      seg_draw[s] = lfsr[14:0] & seg_mask[s];
      seg_first[s] = seg_position[s] == 15'd0;
      seg_take[s] = !seg_closed[s] && (seg_first[s] ? seg_draw[s] == 15'd0 : seg_position[s] == seg_pick[s]);
      seg_last_word[s] = seg_half[s] && (seg_round[s] == 3'd0 ? seg_index[s] == 6'd63 : seg_index[s][4:0] == 5'd31);
    end
  end

  logic [3:0]         cur_exponent;
  logic [14:0]        cur_position;
  logic [14:0]        cur_mask;
  logic [2:0]         cur_round;
  logic [5:0]         cur_index;
  logic               cur_closed;
  logic               cur_half;
  point_t             cur_pack;
  logic               take;
  logic               slice_full;
  logic [5:0]         word_address;

  assign point_in = dec_live && !dec_eof;
  assign cur_exponent = seg_exponent[dec_seg];
  assign cur_position = seg_position[dec_seg];
  assign cur_mask = seg_mask[dec_seg];
  assign cur_round = seg_round[dec_seg];
  assign cur_index = seg_index[dec_seg];
  assign cur_closed = seg_closed[dec_seg];
  assign cur_half = seg_half[dec_seg];
  assign cur_pack = seg_pack[dec_seg];

  assign take = |(seg_take & dec_one);
  assign slice_full = take && |(seg_last_word & dec_one);

  // Round k writes word (j << k) | (1 << (k-1)) | l for index {l, j}. After round 6 the rounds repeat from 1.
  always_comb begin
    case (cur_round)
      3'd0:    word_address = cur_index;
      3'd1:    word_address = {cur_index[4:0], 1'b1};
      3'd2:    word_address = {cur_index[3:0], 1'b1, cur_index[4]};
      3'd3:    word_address = {cur_index[2:0], 1'b1, cur_index[4:3]};
      3'd4:    word_address = {cur_index[1:0], 1'b1, cur_index[4:2]};
      3'd5:    word_address = {cur_index[0], 1'b1, cur_index[4:1]};
      default: word_address = {1'b1, cur_index[4:0]};
    endcase
  end

  // Segment state update, one gate per segment
  for (genvar s = 0; s < 8; s++) begin : g_seg
    logic        seg_clk;
    logic [3:0]  exponent;
    logic [14:0] position;
    logic [14:0] pick;
    logic [2:0]  round;
    logic [5:0]  index;
    logic        closed;
    logic        half;
    point_t      pack;
    logic [21:0] count;
    logic [3:0]  fit;
    logic        seen;
    logic [11:0] row;
    logic        rows;

    gpe_clock_gate u_gate_seg (
      .clk       (clk),
      .rst       (rst),
      .enable    (seg_wake[s]),
      .scan_en   (scan_en),
      .gated_clk (seg_clk)
    );

    assign seg_exponent[s] = exponent;
    assign seg_position[s] = position;
    assign seg_pick[s] = pick;
    assign seg_round[s] = round;
    assign seg_index[s] = index;
    assign seg_closed[s] = closed;
    assign seg_half[s] = half;
    assign seg_pack[s] = pack;
    assign seg_count[s] = count;
    assign seg_fit[s] = fit;
    assign seg_seen[s] = seen;
    assign seg_row[s] = row;
    assign seg_rows[s] = rows;

    always_ff @(posedge seg_clk) begin
      if (frame_start) begin
        exponent <= start_exponent[s];
        position <= 15'd0;
        round <= 3'd0;
        index <= 6'd0;
        closed <= 1'b0;
        half <= 1'b0;
        count <= 22'd0;
        fit <= 4'd0;
        seen <= 1'b0;
        rows <= 1'b0;
      end else if (point_in && dec_one[s]) begin
        // seg_fit is the least e with count <= 128 x 2^e, and the count stops once e reaches 15.
        if (seg_fit[s] != 4'd15) begin
          count <= seg_count[s] + 22'd1;
          if (seg_count[s] == 22'd128 << seg_fit[s]) begin
            fit <= seg_fit[s] + 4'd1;
          end
        end
        seen <= 1'b1;
        if (!seg_seen[s]) begin
          row <= dec_v;
        end else if (dec_v != seg_row[s]) begin
          rows <= 1'b1;
        end
        if (seg_first[s]) begin
          pick <= seg_draw[s];
        end
        if (slice_full) begin
          position <= 15'd0;
          if (cur_exponent != 4'd15) begin
            exponent <= cur_exponent + 4'd1;
          end else begin
            closed <= 1'b1;
          end
          round <= (cur_round == 3'd6) ? 3'd1 : cur_round + 3'd1;
          index <= 6'd0;
        end else begin
          position <= (cur_position == cur_mask) ? 15'd0 : cur_position + 15'd1;
          if (take && cur_half) begin
            index <= cur_index + 6'd1;
          end
        end
        if (take) begin
          half <= !cur_half;
        end
        if (take && !cur_half) begin
          pack <= dec_point;
        end
      end
    end
  end

  // LFSR x^16 + x^14 + x^13 + x^11 + 1, one step per point after its decision
  logic               lfsr_clk;

  gpe_clock_gate u_gate_lfsr (
    .clk       (clk),
    .rst       (rst),
    .enable    (in_valid | dec_valid),
    .scan_en   (scan_en),
    .gated_clk (lfsr_clk)
  );

  always_ff @(posedge lfsr_clk) begin
    if (frame_start) begin
      lfsr <= LFSR_SEED;
    end else if (point_in) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // Words per segment and set for the streamer, and whether the segment's points span more than one row
  logic [6:0]         set_words [2][8];
  logic [7:0]         set_rows  [2];

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      for (int p = 0; p < 2; p++) begin
        set_rows[p] <= 8'd0;
        for (int s = 0; s < 8; s++) begin
          set_words[p][s] <= 7'd0;
        end
      end
    end else if (commit) begin
      for (int s = 0; s < 8; s++) begin
        set_words[dec_set][s] <= (seg_round[s] != 3'd0) ? 7'd64 : 7'(seg_index[s]) + 7'(seg_half[s]);
        set_rows[dec_set][s] <= seg_rows[s];
      end
    end
  end

  // Status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done <= 1'b0;
      unstored <= 1'b0;
    end else begin
      fill_done <= commit;
      unstored <= point_in && cur_closed;
    end
    fill_done_set <= dec_set;
    unstored_set <= dec_set;
  end

  // Write of the stored point
  logic               fill_write;
  logic [1:0]         fill_macro;
  logic [7:0]         fill_address;
  logic [63:0]        new_half;
  logic [63:0]        old_half;

  assign fill_write = point_in && take;
  assign fill_macro = {dec_set, dec_seg[2]};
  assign fill_address = {dec_seg[1:0], word_address};
  assign new_half = {1'b1, 15'd0, dec_point.z, dec_point.y, dec_point.x};
  assign old_half = {1'b1, 15'd0, cur_pack.z, cur_pack.y, cur_pack.x};

  logic [127:0]       write_data;
  logic               write_clk;

  gpe_clock_gate u_gate_write (
    .clk       (clk),
    .rst       (rst),
    .enable    (dec_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (fill_write) begin
      write_data <= cur_half ? {new_half, old_half} : {64'd0, new_half};
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      pr_wdata[m] = write_data;
    end
  end

  // ---------------------------------------------------------------------------------------------------------
  // Read side

  logic               run_active;
  logic               run_set;
  logic [3:0]         run_iterations;
  logic [2:0]         run_iter;
  logic [2:0]         run_seg;
  logic               run_busy;
  logic [6:0]         run_beat;
  logic [6:0]         run_beats;
  logic [6:0]         records_started;
  logic [6:0]         records_taken;
  logic [6:0]         records_solved;

  // Record start rule: at most two records ahead of the solver's queue, and a segment's earlier pass solved
  logic [6:0]         record_number;
  logic [6:0]         record_outstanding;
  logic               record_ready;
  logic [6:0]         start_words;
  logic [6:0]         start_beats;
  logic               record_start;

  assign record_number = {1'b0, run_iter, run_seg};
  assign record_outstanding = records_started - records_taken;
  assign record_ready = record_outstanding < 7'd2 && (run_iter == 3'd0 || records_solved + 7'd7 >= record_number);
  assign start_words = set_words[run_set][run_seg];
  assign start_beats = (LANES == 1) ? 7'(start_words << 1) : start_words;
  assign record_start = run_active && !run_busy && record_ready;

  // Beat of this cycle
  logic               beat_valid;
  logic               beat_first;
  logic               beat_last;
  logic               beat_empty;
  logic [6:0]         beat_index;
  logic               beat_read;
  logic [5:0]         beat_word;
  logic               beat_half;

  assign beat_valid = record_start || run_busy;
  assign beat_index = run_busy ? run_beat : 7'd0;
  assign beat_first = !run_busy;
  assign beat_empty = record_start && start_words == 7'd0;
  assign beat_last = beat_empty || (beat_index == (run_busy ? run_beats : start_beats) - 7'd1);
  assign beat_word = (LANES == 1) ? beat_index[6:1] : beat_index[5:0];
  assign beat_half = (LANES == 1) ? beat_index[0] : 1'b0;
  assign beat_read = beat_valid && !beat_empty && !beat_half;

  logic               record_end;
  logic               stream_end;

  assign record_end = beat_valid && beat_last;
  assign stream_end = record_end && run_seg == 3'd7 && 4'(run_iter) + 4'd1 == run_iterations;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active <= 1'b0;
      run_busy <= 1'b0;
    end else if (stream_start) begin
      run_active <= 1'b1;
      run_busy <= 1'b0;
    end else begin
      if (stream_end) begin
        run_active <= 1'b0;
      end
      if (record_end) begin
        run_busy <= 1'b0;
      end else if (record_start) begin
        run_busy <= 1'b1;
      end
    end
  end

  // Streamer registers. The record counts skip the solver's last events after the stream ends, which is harmless
  // because only a running stream reads them and every stream start clears them.
  logic               run_clk;

  gpe_clock_gate u_gate_run (
    .clk       (clk),
    .rst       (rst),
    .enable    (run_active | stream_start),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (stream_start) begin
      run_set <= stream_set;
      run_iterations <= stream_iterations;
      run_iter <= 3'd0;
      run_seg <= 3'd0;
    end else if (record_end) begin
      run_seg <= run_seg + 3'd1;
      if (run_seg == 3'd7) begin
        run_iter <= run_iter + 3'd1;
      end
    end
    if (record_start) begin
      run_beats <= start_beats;
      run_beat <= 7'd1;
    end else if (run_busy) begin
      run_beat <= run_beat + 7'd1;
    end
  end

  always_ff @(posedge run_clk) begin
    if (rst || stream_start) begin
      records_started <= 7'd0;
      records_taken <= 7'd0;
      records_solved <= 7'd0;
    end else begin
      if (record_start) begin
        records_started <= records_started + 7'd1;
      end
      if (sol_taken) begin
        records_taken <= records_taken + 7'd1;
      end
      if (sol_done) begin
        records_solved <= records_solved + 7'd1;
      end
    end
  end

  // RAM ports: the streamer and the fill side never use the same macro.
  logic [1:0]         read_macro;

  assign read_macro = {run_set, run_seg[2]};

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (rst) begin
        pr_ce[m] <= 1'b0;
        pr_we[m] <= 1'b0;
      end else begin
        pr_ce[m] <= (beat_read && read_macro == 2'(m)) || (fill_write && fill_macro == 2'(m));
        pr_we[m] <= fill_write && fill_macro == 2'(m);
      end
    end
  end

  // The macros look at the address only with ce, which a stream or a point in the decision stage sets.
  logic               address_clk;

  gpe_clock_gate u_gate_address (
    .clk       (clk),
    .rst       (rst),
    .enable    (run_active | dec_valid),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int m = 0; m < 4; m++) begin
      pr_addr[m] <= (beat_read && read_macro == 2'(m)) ? {run_seg[1:0], beat_word} : fill_address;
    end
  end

  // Beat tags while the read is under way
  localparam int READ_STAGES = 3;

  logic               tag_valid      [READ_STAGES];
  logic               tag_first      [READ_STAGES];
  logic               tag_last       [READ_STAGES];
  logic               tag_empty      [READ_STAGES];
  logic               tag_half       [READ_STAGES];
  logic [2:0]         tag_seg        [READ_STAGES];
  logic               tag_first_iter [READ_STAGES];
  logic [1:0]         tag_macro      [READ_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < READ_STAGES; t++) begin
        tag_valid[t] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= beat_valid;
      for (int t = 1; t < READ_STAGES; t++) begin
        tag_valid[t] <= tag_valid[t-1];
      end
    end
    tag_first[0] <= beat_first;
    tag_last[0] <= beat_last;
    tag_empty[0] <= beat_empty;
    tag_half[0] <= beat_half;
    tag_seg[0] <= run_seg;
    tag_first_iter[0] <= run_iter == 3'd0;
    tag_macro[0] <= read_macro;
    for (int t = 1; t < READ_STAGES; t++) begin
      tag_first[t] <= tag_first[t-1];
      tag_last[t] <= tag_last[t-1];
      tag_empty[t] <= tag_empty[t-1];
      tag_half[t] <= tag_half[t-1];
      tag_seg[t] <= tag_seg[t-1];
      tag_first_iter[t] <= tag_first_iter[t-1];
      tag_macro[t] <= tag_macro[t-1];
    end
  end

  localparam int TLAST = READ_STAGES - 1;

  // Point beats to the lanes
  logic [127:0]       read_word;

  assign read_word = pr_rdata_q[tag_macro[TLAST]];

  logic [63:0]        half_word [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      half_word[l] = (LANES == 1) ? read_word[64*tag_half[TLAST] +: 64] : read_word[64*l +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lp_valid <= 1'b0;
    end else begin
      lp_valid <= tag_valid[TLAST];
    end
    lp_first <= tag_first[TLAST];
    lp_last <= tag_last[TLAST];
    lp_seg <= tag_seg[TLAST];
    lp_first_iter <= tag_first_iter[TLAST];
    for (int l = 0; l < LANES; l++) begin
      lp_pvalid[l] <= !tag_empty[TLAST] && half_word[l][63];
    end
  end

  // The lanes take a point only with lp_valid and lp_pvalid.
  logic               point_clk;

  gpe_clock_gate u_gate_point (
    .clk       (clk),
    .rst       (rst),
    .enable    (tag_valid[TLAST]),
    .scan_en   (scan_en),
    .gated_clk (point_clk)
  );

  always_ff @(posedge point_clk) begin
    for (int l = 0; l < LANES; l++) begin
      lp_point[l].x <= half_word[l][15:0];
      lp_point[l].y <= half_word[l][31:16];
      lp_point[l].z <= half_word[l][47:32];
    end
  end

  assign seg_multi_row = set_rows[run_set];

  assign stream_busy = run_active || tag_valid[0] || tag_valid[1] || tag_valid[2] || lp_valid;

endmodule

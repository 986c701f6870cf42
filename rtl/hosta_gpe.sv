// Hosta-GPE stereo ground-plane estimator, top level
module hosta_gpe
  import gpe_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic          clk_core,
  input  logic          clk_disp,
  input  logic          rst_core_n,
  input  logic          rst_disp_n,

  input  logic [127:0]  s_axis_disp_tdata,
  input  logic [1:0]    s_axis_disp_tuser,
  input  logic          s_axis_disp_tlast,
  input  logic          s_axis_disp_tvalid,
  output logic          s_axis_disp_tready,

  output logic [63:0]   m_axis_res_tdata,
  output logic [1:0]    m_axis_res_tuser,
  output logic          m_axis_res_tlast,
  output logic          m_axis_res_tvalid,
  input  logic          m_axis_res_tready,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Resets
  logic core_ready;
  logic core_ready_disp;
  logic core_reset_request;
  logic core_rst;
  logic disp_flush;
  logic disp_rst;
  logic core_rst_disp;

  gpe_reset_ctrl u_reset (
    .clk_core           (clk_core),
    .clk_disp           (clk_disp),
    .rst_core_n         (rst_core_n),
    .rst_disp_n         (rst_disp_n),
    .core_ready         (core_ready),
    .core_reset_request (core_reset_request),
    .core_rst           (core_rst),
    .disp_flush         (disp_flush),
    .disp_rst           (disp_rst),
    .core_rst_disp      (core_rst_disp),
    .core_ready_disp    (core_ready_disp)
  );

  // Disparity FIFO
  logic          fifo_valid;
  logic [130:0]  fifo_data;
  logic          fifo_ready;

  gpe_stream_fifo u_fifo (
    .scan_en         (scan_en),
    .clk_disp        (clk_disp),
    .disp_rst        (disp_rst),
    .pointer_rst     (core_rst_disp),
    .core_ready_disp (core_ready_disp),
    .wr_data         ({s_axis_disp_tlast, s_axis_disp_tuser, s_axis_disp_tdata}),
    .wr_valid        (s_axis_disp_tvalid),
    .wr_ready        (s_axis_disp_tready),
    .clk_core        (clk_core),
    .core_rst        (core_rst),
    .rd_valid        (fifo_valid),
    .rd_data         (fifo_data),
    .rd_ready        (fifo_ready)
  );

  // Sequencer states seen by the grid bank owners
  logic [1:0]    set_filling;
  logic [1:0]    set_classifying;
  logic [1:0]    clear_active;
  logic [6:0]    clear_address;

  // Parser and configuration
  logic          configured;
  config_t       current;
  config_t [1:0] cfg_set;
  logic          cfg_busy;
  logic          cfg_beat_valid;
  logic [1:0]    cfg_beat_index;
  logic [127:0]  cfg_beat_data;
  logic          cfg_packet_end;
  logic          cfg_wrong_length;
  logic          cfg_in_frame;
  logic          cfg_report_valid;
  logic [3:0]    cfg_report_flags;
  logic [7:0]    cfg_report_id;
  logic [1:0]    set_free;
  logic          frame_start;
  logic          frame_set;
  logic          frame_abort;
  logic          abort_set;
  logic          flushing;
  logic          report_free;
  logic          unconfigured_report;
  logic          dropped_packet;
  logic          aborted_frame;
  logic          row_flag;
  logic          early_flag;
  logic          flag_set;
  logic [3:0]    drop_count;
  logic          drop_set;
  logic          smp_valid;
  logic          smp_eof;
  logic          smp_set;
  logic [11:0]   smp_u;
  logic [11:0]   smp_v;
  logic [15:0]   smp_d;

  gpe_stream_parse u_parse (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .flush               (disp_flush),
    .rd_valid            (fifo_valid),
    .rd_data             (fifo_data),
    .rd_ready            (fifo_ready),
    .configured          (configured),
    .cfg_width_beats     (current.width_beats),
    .cfg_height_rows     (current.height_rows),
    .cfg_stride          (current.stride),
    .cfg_busy            (cfg_busy),
    .cfg_beat_valid      (cfg_beat_valid),
    .cfg_beat_index      (cfg_beat_index),
    .cfg_beat_data       (cfg_beat_data),
    .cfg_packet_end      (cfg_packet_end),
    .cfg_wrong_length    (cfg_wrong_length),
    .cfg_in_frame        (cfg_in_frame),
    .set_free            (set_free),
    .frame_start         (frame_start),
    .frame_set           (frame_set),
    .frame_abort         (frame_abort),
    .abort_set           (abort_set),
    .flushing            (flushing),
    .report_free         (report_free),
    .unconfigured_report (unconfigured_report),
    .dropped_packet      (dropped_packet),
    .aborted_frame       (aborted_frame),
    .row_flag            (row_flag),
    .early_flag          (early_flag),
    .flag_set            (flag_set),
    .drop_count          (drop_count),
    .drop_set            (drop_set),
    .smp_valid           (smp_valid),
    .smp_eof             (smp_eof),
    .smp_set             (smp_set),
    .smp_u               (smp_u),
    .smp_v               (smp_v),
    .smp_d               (smp_d)
  );

  gpe_config u_config (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .beat_valid          (cfg_beat_valid),
    .beat_index          (cfg_beat_index),
    .beat_data           (cfg_beat_data),
    .packet_end          (cfg_packet_end),
    .packet_wrong_length (cfg_wrong_length),
    .packet_in_frame     (cfg_in_frame),
    .frame_start         (frame_start),
    .frame_set           (frame_set),
    .configured          (configured),
    .current             (current),
    .cfg_set             (cfg_set),
    .busy                (cfg_busy),
    .report_valid        (cfg_report_valid),
    .report_flags        (cfg_report_flags),
    .report_config_id    (cfg_report_id)
  );

  // Back-projection
  logic          pt_valid;
  logic          pt_eof;
  logic          pt_set;
  point_t        pt;
  logic [11:0]   pt_v;
  logic [2:0]    pt_seg;
  logic [5:0]    pt_col;
  logic          bp_drop;
  logic          bp_drop_set;

  gpe_backproject u_backproj (
    .clk         (clk_core),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_eof     (smp_eof),
    .smp_set     (smp_set),
    .smp_u       (smp_u),
    .smp_v       (smp_v),
    .smp_d       (smp_d),
    .cfg_set     (cfg_set),
    .pt_valid    (pt_valid),
    .pt_eof      (pt_eof),
    .pt_set      (pt_set),
    .pt          (pt),
    .pt_v        (pt_v),
    .pt_seg      (pt_seg),
    .pt_col      (pt_col),
    .bp_drop     (bp_drop),
    .bp_drop_set (bp_drop_set)
  );

  // Grid binning
  logic [7:0]        bin_ren;
  logic [7:0][6:0]   bin_raddr;
  logic [7:0]        bin_wen;
  logic [7:0][6:0]   bin_waddr;
  logic [7:0][63:0]  bin_wdata;
  logic [7:0][63:0]  grid_rdata_q;
  logic              bin_done;
  logic              bin_done_set;

  gpe_grid_bin u_bin (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .pt_valid     (pt_valid),
    .pt_eof       (pt_eof),
    .pt_set       (pt_set),
    .pt           (pt),
    .pt_seg       (pt_seg),
    .pt_col       (pt_col),
    .bin_ren      (bin_ren),
    .bin_raddr    (bin_raddr),
    .bin_wen      (bin_wen),
    .bin_waddr    (bin_waddr),
    .bin_wdata    (bin_wdata),
    .grid_rdata_q (grid_rdata_q),
    .bin_done     (bin_done),
    .bin_done_set (bin_done_set)
  );

  // Point store
  logic                fill_done;
  logic                fill_done_set;
  logic                unstored;
  logic                unstored_set;
  logic                pstore_abort;
  logic                pstore_abort_set;
  logic                stream_start;
  logic                stream_set;
  logic [3:0]          stream_iterations;
  logic                lp_valid;
  logic                lp_first;
  logic                lp_last;
  logic [2:0]          lp_seg;
  logic                lp_first_iter;
  logic [LANES-1:0]    lp_pvalid;
  point_t [LANES-1:0]  lp_point;
  logic                sol_taken;
  logic                sol_done;
  logic                stream_busy;
  logic [7:0]          seg_multi_row;
  logic [3:0]          pr_ce;
  logic [3:0]          pr_we;
  logic [3:0][7:0]     pr_addr;
  logic [3:0][127:0]   pr_wdata;
  logic [3:0][127:0]   pr_rdata_q;

  gpe_point_store #(
    .LANES (LANES)
  ) u_pstore (
    .clk               (clk_core),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .pt_valid          (pt_valid),
    .pt_eof            (pt_eof),
    .pt_set            (pt_set),
    .pt                (pt),
    .pt_v              (pt_v),
    .pt_seg            (pt_seg),
    .cfg_set           (cfg_set),
    .config_accepted   (cfg_report_valid & cfg_report_flags[0]),
    .config_accepted_id (cfg_report_id),
    .fill_done         (fill_done),
    .fill_done_set     (fill_done_set),
    .unstored          (unstored),
    .unstored_set      (unstored_set),
    .abort             (pstore_abort),
    .abort_set         (pstore_abort_set),
    .stream_start      (stream_start),
    .stream_set        (stream_set),
    .stream_iterations (stream_iterations),
    .lp_valid          (lp_valid),
    .lp_first          (lp_first),
    .lp_last           (lp_last),
    .lp_seg            (lp_seg),
    .lp_first_iter     (lp_first_iter),
    .lp_pvalid         (lp_pvalid),
    .lp_point          (lp_point),
    .sol_taken         (sol_taken),
    .sol_done          (sol_done),
    .stream_busy       (stream_busy),
    .seg_multi_row     (seg_multi_row),
    .pr_ce             (pr_ce),
    .pr_we             (pr_we),
    .pr_addr           (pr_addr),
    .pr_wdata          (pr_wdata),
    .pr_rdata_q        (pr_rdata_q)
  );

  // Moment lanes and solver
  logic                  solve_init;
  plane_t [7:0]          planes;
  logic [LANES-1:0]      ls_valid;
  logic [LANES-1:0][2:0] ls_seg;
  moments_t [LANES-1:0]  ls_sums;

  gpe_moment_lane u_lane [LANES-1:0] (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .lp_valid      (lp_valid),
    .lp_first      (lp_first),
    .lp_last       (lp_last),
    .lp_seg        (lp_seg),
    .lp_first_iter (lp_first_iter),
    .lp_pvalid     (lp_pvalid),
    .lp_point      (lp_point),
    .planes        (planes),
    .huber_k       (cfg_set[stream_set].huber_k),
    .ls_valid      (ls_valid),
    .ls_seg        (ls_seg),
    .ls_sums       (ls_sums)
  );

  // With two lanes a full segment streams in 64 cycles, less than a solve's 106, so a second solver takes the odd
  // segments. The two start their records in stream order, one at a time, so that pops and solves stay in that order
  // and never meet in one cycle, which the point store's record counts and the sequencer rely on.
  localparam int SOLVERS = (LANES == 2) ? 2 : 1;

  logic [SOLVERS-1:0]    solver_push;
  logic [SOLVERS-1:0]    solver_allowed;
  logic [SOLVERS-1:0]    solver_start;
  logic [SOLVERS-1:0]    solver_taken;
  logic [SOLVERS-1:0]    solver_done;
  plane_t [SOLVERS-1:0][7:0] solver_planes;

  for (genvar n = 0; n < SOLVERS; n++) begin : g_push
    assign solver_push[n] = ls_valid[0] && (SOLVERS == 1 || ls_seg[0][0] == 1'(n));
  end

  gpe_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ls_valid      ({LANES{solver_push[0]}} & ls_valid),
    .ls_seg        (ls_seg[0]),
    .ls_sums       (ls_sums),
    .solve_init    (solve_init),
    .start_allowed (solver_allowed[0]),
    .seg_multi_row (seg_multi_row),
    .planes        (solver_planes[0]),
    .sol_start     (solver_start[0]),
    .sol_taken     (solver_taken[0]),
    .sol_done      (solver_done[0]),
    .sol_done_seg  ()
  );

  if (SOLVERS == 2) begin : g_solver_odd
    // Next record to start is odd
    logic odd_turn;

    always_ff @(posedge clk_core) begin
      if (core_rst || solve_init) begin
        odd_turn <= 1'b0;
      end else if (|solver_start) begin
        odd_turn <= !odd_turn;
      end
    end

    assign solver_allowed = {odd_turn, !odd_turn};

    gpe_solver #(
      .LANES (LANES)
    ) u_solver_odd (
      .clk           (clk_core),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .ls_valid      ({LANES{solver_push[1]}} & ls_valid),
      .ls_seg        (ls_seg[0]),
      .ls_sums       (ls_sums),
      .solve_init    (solve_init),
      .start_allowed (solver_allowed[1]),
      .seg_multi_row (seg_multi_row),
      .planes        (solver_planes[1]),
      .sol_start     (solver_start[1]),
      .sol_taken     (solver_taken[1]),
      .sol_done      (solver_done[1]),
      .sol_done_seg  ()
    );

    for (genvar s = 0; s < 8; s++) begin : g_plane
      assign planes[s] = solver_planes[s % 2][s];
    end
  end else begin : g_solver_one
    assign solver_allowed = 1'b1;
    assign planes = solver_planes[0];
  end

  assign sol_taken = |solver_taken;
  assign sol_done = |solver_done;

  // Free-space classifier
  logic              cls_start;
  logic              cls_set;
  logic              cls_release;
  logic              cls_ren;
  logic [6:0]        cls_raddr;
  logic              cls_wen;
  logic [6:0]        cls_waddr;
  logic [63:0]       cls_wdata;
  logic              cls_done;
  logic              cls_busy;
  logic [63:0][3:0]  cls_columns;
  plane_t [7:0]      cls_planes;

  gpe_freespace u_classify (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .cls_start    (cls_start),
    .cls_set      (cls_set),
    .planes_in    (planes),
    .cfg_set      (cfg_set),
    .cls_release  (cls_release),
    .cls_ren      (cls_ren),
    .cls_raddr    (cls_raddr),
    .cls_wen      (cls_wen),
    .cls_waddr    (cls_waddr),
    .cls_wdata    (cls_wdata),
    .grid_rdata_q (grid_rdata_q),
    .cls_done     (cls_done),
    .cls_busy     (cls_busy),
    .cls_columns  (cls_columns),
    .cls_planes   (cls_planes)
  );

  // Sequencer
  gpe_sequencer u_seq (
    .clk               (clk_core),
    .rst               (core_rst),
    .reset_request     (core_reset_request),
    .flushing          (flushing),
    .cfg_set           (cfg_set),
    .frame_start       (frame_start),
    .frame_set         (frame_set),
    .frame_abort       (frame_abort),
    .abort_set         (abort_set),
    .set_free          (set_free),
    .bin_done          (bin_done),
    .bin_done_set      (bin_done_set),
    .fill_done         (fill_done),
    .fill_done_set     (fill_done_set),
    .pstore_abort      (pstore_abort),
    .pstore_abort_set  (pstore_abort_set),
    .solve_init        (solve_init),
    .stream_start      (stream_start),
    .stream_set        (stream_set),
    .stream_iterations (stream_iterations),
    .sol_done          (sol_done),
    .stream_busy       (stream_busy),
    .cls_start         (cls_start),
    .cls_set           (cls_set),
    .cls_done          (cls_done),
    .cls_busy          (cls_busy),
    .set_filling       (set_filling),
    .set_classifying   (set_classifying),
    .clear_active      (clear_active),
    .clear_address     (clear_address),
    .core_ready        (core_ready)
  );

  // Result stream
  gpe_result_out u_egress (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .cfg_report_valid    (cfg_report_valid),
    .cfg_report_flags    (cfg_report_flags),
    .cfg_report_id       (cfg_report_id),
    .unconfigured_report (unconfigured_report),
    .report_free         (report_free),
    .frame_start         (frame_start),
    .frame_set           (frame_set),
    .row_flag            (row_flag),
    .early_flag          (early_flag),
    .flag_set            (flag_set),
    .drop_count          (drop_count),
    .drop_set            (drop_set),
    .bp_drop             (bp_drop),
    .bp_drop_set         (bp_drop_set),
    .unstored            (unstored),
    .unstored_set        (unstored_set),
    .set_config_id       ({cfg_set[1].config_id, cfg_set[0].config_id}),
    .aborted_frame       (aborted_frame),
    .dropped_packet      (dropped_packet),
    .cls_done            (cls_done),
    .cls_set             (cls_set),
    .cls_planes          (cls_planes),
    .cls_columns         (cls_columns),
    .cls_release         (cls_release),
    .m_axis_res_tdata    (m_axis_res_tdata),
    .m_axis_res_tuser    (m_axis_res_tuser),
    .m_axis_res_tlast    (m_axis_res_tlast),
    .m_axis_res_tvalid   (m_axis_res_tvalid),
    .m_axis_res_tready   (m_axis_res_tready)
  );

  // Grid bank owners: binning while the set fills, the classifier while it is classified, else the clear engine
  logic [7:0]        grid_ren;
  logic [7:0][6:0]   grid_raddr;
  logic [7:0]        grid_wen;
  logic [7:0][6:0]   grid_waddr;
  logic [7:0][63:0]  grid_wdata;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (set_filling[k/4]) begin
        grid_ren[k] = bin_ren[k];
        grid_raddr[k] = bin_raddr[k];
        grid_wen[k] = bin_wen[k];
        grid_waddr[k] = bin_waddr[k];
        grid_wdata[k] = bin_wdata[k];
      end else if (set_classifying[k/4]) begin
        grid_ren[k] = cls_ren;
        grid_raddr[k] = cls_raddr;
        grid_wen[k] = cls_wen;
        grid_waddr[k] = cls_waddr;
        grid_wdata[k] = cls_wdata;
      end else begin
        grid_ren[k] = 1'b0;
        grid_raddr[k] = bin_raddr[k];
        grid_wen[k] = clear_active[k/4];
        grid_waddr[k] = clear_address;
        grid_wdata[k] = 64'd0;
      end
    end
  end

  // Grid banks, bank 4g+b for set g
  gpe_grid_ram u_grid_ram_g0_b0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (grid_ren[0]),
    .raddr   (grid_raddr[0]),
    .wen     (grid_wen[0]),
    .waddr   (grid_waddr[0]),
    .wdata   (grid_wdata[0]),
    .rdata_q (grid_rdata_q[0])
  );

  gpe_grid_ram u_grid_ram_g0_b1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (grid_ren[1]),
    .raddr   (grid_raddr[1]),
    .wen     (grid_wen[1]),
    .waddr   (grid_waddr[1]),
    .wdata   (grid_wdata[1]),
    .rdata_q (grid_rdata_q[1])
  );

  gpe_grid_ram u_grid_ram_g0_b2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (grid_ren[2]),
    .raddr   (grid_raddr[2]),
    .wen     (grid_wen[2]),
    .waddr   (grid_waddr[2]),
    .wdata   (grid_wdata[2]),
    .rdata_q (grid_rdata_q[2])
  );

  gpe_grid_ram u_grid_ram_g0_b3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (grid_ren[3]),
    .raddr   (grid_raddr[3]),
    .wen     (grid_wen[3]),
    .waddr   (grid_waddr[3]),
    .wdata   (grid_wdata[3]),
    .rdata_q (grid_rdata_q[3])
  );

  gpe_grid_ram u_grid_ram_g1_b0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (grid_ren[4]),
    .raddr   (grid_raddr[4]),
    .wen     (grid_wen[4]),
    .waddr   (grid_waddr[4]),
    .wdata   (grid_wdata[4]),
    .rdata_q (grid_rdata_q[4])
  );

  gpe_grid_ram u_grid_ram_g1_b1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (grid_ren[5]),
    .raddr   (grid_raddr[5]),
    .wen     (grid_wen[5]),
    .waddr   (grid_waddr[5]),
    .wdata   (grid_wdata[5]),
    .rdata_q (grid_rdata_q[5])
  );

  gpe_grid_ram u_grid_ram_g1_b2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (grid_ren[6]),
    .raddr   (grid_raddr[6]),
    .wen     (grid_wen[6]),
    .waddr   (grid_waddr[6]),
    .wdata   (grid_wdata[6]),
    .rdata_q (grid_rdata_q[6])
  );

  gpe_grid_ram u_grid_ram_g1_b3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (grid_ren[7]),
    .raddr   (grid_raddr[7]),
    .wen     (grid_wen[7]),
    .waddr   (grid_waddr[7]),
    .wdata   (grid_wdata[7]),
    .rdata_q (grid_rdata_q[7])
  );

  // Point store macros: 2p holds set p segments 0 to 3, 2p+1 segments 4 to 7
  gpe_point_ram u_point_ram_0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (pr_ce[0]),
    .we      (pr_we[0]),
    .addr    (pr_addr[0]),
    .wdata   (pr_wdata[0]),
    .rdata_q (pr_rdata_q[0])
  );

  gpe_point_ram u_point_ram_1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (pr_ce[1]),
    .we      (pr_we[1]),
    .addr    (pr_addr[1]),
    .wdata   (pr_wdata[1]),
    .rdata_q (pr_rdata_q[1])
  );

  gpe_point_ram u_point_ram_2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (pr_ce[2]),
    .we      (pr_we[2]),
    .addr    (pr_addr[2]),
    .wdata   (pr_wdata[2]),
    .rdata_q (pr_rdata_q[2])
  );

  gpe_point_ram u_point_ram_3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ce      (pr_ce[3]),
    .we      (pr_we[3]),
    .addr    (pr_addr[3]),
    .wdata   (pr_wdata[3]),
    .rdata_q (pr_rdata_q[3])
  );

endmodule

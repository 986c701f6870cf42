// Busy stimulus of hosta_gpe for power: frames back to back at full input rate, eight iterations over full buffers
`timescale 1ns/1ps

module hosta_gpe_busy_tb;

  // The design's default LANES, which this bench leaves unchanged
  localparam int LANES = 1;

  localparam int MAX_FRAMES = 12;
  localparam int ERROR_LIMIT = 20;

  // Camera and configuration
  // The frame is a window of the image that starts just above the horizon (cy = 4 rows), so that most samples fall
  // into the segments. It holds about 8,000 samples, which the block back-projects while it solves the frame before
  // (8,323 cycles). With one row more the lanes begin to wait for the fill.
  localparam int WIDTH = 128;
  localparam int HEIGHT = 72;
  localparam int BEATS_PER_ROW = WIDTH / 8;
  localparam int HORIZON_ROW = 4;
  localparam real FOCAL = 100.0;
  localparam real CENTRE_U = 64.0;
  localparam int BASELINE_RAW = 9830;
  localparam real CAMERA_HEIGHT = 1.2;
  localparam real BACKDROP = 80.0;
  localparam int FOCAL_RAW = 1600;
  localparam int CX_RAW = 1024;
  localparam int CY_RAW = 16 * HORIZON_ROW;
  localparam int COL_SCALE = (64 << 16) / WIDTH;
  localparam int STRIDE = 1;
  localparam int ITERATIONS = 8;
  localparam int HUBER_K = 26;

  // The six near segments get nine ground rows and the two far ones five, a row more than they need, and every
  // frame is trimmed to exactly 1,024 or 512 points a segment. The store then starts every frame after the first
  // with e = 3 or 2 and fills the 128-point slice with the frame's last point, so that every iteration runs over a
  // full buffer.
  localparam int SEGMENTS = 8;
  localparam int COLUMNS = 64;
  localparam int SEGMENT_ROWS [SEGMENTS] = '{9, 9, 9, 9, 9, 9, 5, 5};
  localparam int SEGMENT_POINTS [SEGMENTS] = '{1024, 1024, 1024, 1024, 1024, 1024, 512, 512};
  localparam int ITERATION_CYCLES = 1024 / LANES;

  // A solve takes 106 cycles from its start to the plane write, by the solver's fixed schedule
  localparam int SOLVE_CYCLES = 106;

  // A frame result may follow the one before by the iterations and at most this many cycles more: the lanes'
  // drain, the last solve and the hand-over to the next set, 131 cycles on the RTL. A frame that is not filled when
  // the set before it has solved makes the lanes wait and the interval longer.
  localparam int TAIL_LIMIT = 160;

  // The measured window runs from this frame result to the last but one, so that the block has filled the next
  // frame while it solves every frame of the window
  localparam int WINDOW_FIRST = 2;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_disp = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_disp_n = 1'b0;
  logic [127:0] s_axis_disp_tdata = '0;
  logic [1:0]   s_axis_disp_tuser = '0;
  logic         s_axis_disp_tlast = 1'b0;
  logic         s_axis_disp_tvalid = 1'b0;
  wire          s_axis_disp_tready;
  wire  [63:0]  m_axis_res_tdata;
  wire  [1:0]   m_axis_res_tuser;
  wire          m_axis_res_tlast;
  wire          m_axis_res_tvalid;
  logic         m_axis_res_tready = 1'b1;
  wire  [7:0]   scan_out;

  hosta_gpe dut (
    .clk_core           (clk_core),
    .clk_disp           (clk_disp),
    .rst_core_n         (rst_core_n),
    .rst_disp_n         (rst_disp_n),
    .s_axis_disp_tdata  (s_axis_disp_tdata),
    .s_axis_disp_tuser  (s_axis_disp_tuser),
    .s_axis_disp_tlast  (s_axis_disp_tlast),
    .s_axis_disp_tvalid (s_axis_disp_tvalid),
    .s_axis_disp_tready (s_axis_disp_tready),
    .m_axis_res_tdata   (m_axis_res_tdata),
    .m_axis_res_tuser   (m_axis_res_tuser),
    .m_axis_res_tlast   (m_axis_res_tlast),
    .m_axis_res_tvalid  (m_axis_res_tvalid),
    .m_axis_res_tready  (m_axis_res_tready),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // Run settings
  int frames = 12;
  real core_period = 0.8;
  real disp_period = 1.25;
  int core_high_ps;
  int core_low_ps;
  int disp_high_ps;
  int disp_low_ps;

  // Verdict
  int error_count = 0;
  longint core_cycles = 0;
  bit finished = 1'b0;

  function automatic void stop();
    if (finished) return;
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH error limit reached");
      stop();
    end
  endfunction

  function automatic void fatal(string message);
    fail(message);
    stop();
  endfunction

  // Scene
  // Flat road 1.2 m below the camera, a backdrop at 80 m beyond the last bound, a car approaching in the lane, a
  // pedestrian crossing in front of it and a kerb stone on the right. Boxes are x left, x right, z near, z far,
  // top and bottom in metres, with y up.
  typedef struct {
    real x_left;
    real x_right;
    real z_near;
    real z_far;
    real top;
    real bottom;
  } box_t;

  box_t boxes [3];
  int box_count = 0;

  function automatic void place_boxes(int frame);
    real car_z;
    real walker_x;
    car_z = 15.0 - 0.4 * frame;
    walker_x = -3.0 + 0.35 * frame;
    boxes[0] = '{-1.0, 0.8, car_z, car_z + 4.0, 0.3, -1.2};
    boxes[1] = '{walker_x, walker_x + 0.5, 7.0, 7.4, 0.5, -1.2};
    boxes[2] = '{2.2, 3.4, 5.0, 5.6, -1.0, -1.2};
    box_count = 3;
  endfunction

  // Slab test of one axis: the ray's entry and exit along direction, for a slab from low to high
  function automatic void slab(real direction, real low, real high, inout real near, inout real far);
    real t1;
    real t2;
    real lower;
    real upper;
    if (direction != 0.0) begin
      t1 = low / direction;
      t2 = high / direction;
      lower = t1 < t2 ? t1 : t2;
      upper = t1 < t2 ? t2 : t1;
    end else begin
      lower = low <= 0.0 ? -1.0e30 : 1.0e30;
      upper = high >= 0.0 ? 1.0e30 : -1.0e30;
    end
    if (lower > near) near = lower;
    if (upper < far) far = upper;
  endfunction

  // Disparity (12.4) of pixel (u, v) by ray casting; box_hit tells whether a box is the nearest surface
  function automatic int render(int u, int v, bit with_boxes, output bit box_hit);
    real dx;
    real dy;
    real depth;
    real disparity;
    dx = (u - CENTRE_U) / FOCAL;
    dy = (HORIZON_ROW - v) / FOCAL;
    depth = 1.0e30;
    box_hit = 1'b0;
    if (dy < 0.0) depth = -CAMERA_HEIGHT / dy;
    if (with_boxes) begin
      for (int b = 0; b < box_count; b++) begin
        real near;
        real far;
        near = -1.0e30;
        far = 1.0e30;
        slab(dx, boxes[b].x_left, boxes[b].x_right, near, far);
        slab(dy, boxes[b].bottom, boxes[b].top, near, far);
        if (boxes[b].z_near > near) near = boxes[b].z_near;
        if (boxes[b].z_far < far) far = boxes[b].z_far;
        if (near <= far && near > 0.0 && near < depth) begin
          depth = near;
          box_hit = 1'b1;
        end
      end
    end
    if (depth > BACKDROP) begin
      depth = BACKDROP;
      box_hit = 1'b0;
    end
    disparity = FOCAL * (BASELINE_RAW / 32768.0) / depth * 16.0;
    if (disparity > 65535.0) return 65535;
    return int'($floor(disparity + 0.5));
  endfunction

  // Back-projection as the block specification defines it: the segment of a sample, -1 beyond the bounds, or
  // dropped (counted in dropped_samples)
  logic signed [15:0] bounds [9];

  function automatic int segment_of(int u, int v, int d, output bit dropped);
    longint q;
    longint x;
    longint y;
    longint z;
    dropped = 1'b0;
    q = (longint'(BASELINE_RAW) << 16) / d;
    z = (longint'(FOCAL_RAW) * q) >>> 23;
    x = (longint'(16 * u - CX_RAW) * q) >>> 23;
    y = (longint'(CY_RAW - 16 * v) * q) >>> 23;
    if (x < -32768 || x > 32767 || y < -32768 || y > 32767 || z < -32768 || z > 32767 ||
        ((longint'(u) * COL_SCALE) >>> 16) >= COLUMNS) begin
      dropped = 1'b1;
      return -1;
    end
    for (int s = 0; s < SEGMENTS; s++)
      if (z >= longint'(bounds[s]) && z < longint'(bounds[s + 1])) return s;
    return -1;
  endfunction

  function automatic int ground_depth(int v);
    bit box_hit;
    longint q;
    q = (longint'(BASELINE_RAW) << 16) / render(0, v, 1'b0, box_hit);
    return int'((longint'(FOCAL_RAW) * q) >>> 23);
  endfunction

  // The segments take their rows in turn from the bottom of the image up. The ground rows above them, up to the
  // horizon, and the backdrop lie beyond bound[8].
  function automatic void set_bounds();
    int row;
    row = HEIGHT - 1;
    for (int s = 0; s < SEGMENTS; s++) begin
      bounds[s] = 16'(ground_depth(row));
      row -= SEGMENT_ROWS[s];
    end
    bounds[8] = 16'(ground_depth(row + 1) + 1);
    for (int s = 0; s < SEGMENTS; s++)
      if (bounds[s] >= bounds[s + 1] || bounds[s] < 0)
        fatal($sformatf("bounds %0d and %0d are not increasing", s, s + 1));
    if (bounds[8] > 256 * BACKDROP) fatal("the backdrop lies inside the last segment");
  endfunction

  // Stream and what each frame must give
  logic [130:0] stream [$];
  logic [15:0]  image [HEIGHT][WIDTH];
  bit           image_box [HEIGHT][WIDTH];
  logic [7:0]   column_boxes [MAX_FRAMES][COLUMNS];
  logic [7:0]   ground_only [MAX_FRAMES];
  int           frame_dropped [MAX_FRAMES];
  int           frame_samples [MAX_FRAMES];
  int           frame_points [MAX_FRAMES];
  int           trimmed_total = 0;

  function automatic logic [127:0] config_beat(int beat);
    logic [15:0] field [8];
    logic [127:0] word;
    case (beat)
      0: field = '{16'(FOCAL_RAW), 16'(CX_RAW), 16'(CY_RAW), 16'(BEATS_PER_ROW), 16'(HEIGHT), 16'(COL_SCALE),
                   16'(BASELINE_RAW), 16'(STRIDE | (ITERATIONS << 8))};
      1: field = '{16'(HUBER_K), bounds[0], bounds[1], bounds[2], bounds[3], bounds[4], bounds[5], bounds[6]};
      default: field = '{bounds[7], bounds[8], 16'd0, 16'd0, 16'd0, 16'd0, 16'd0, 16'd0};
    endcase
    for (int n = 0; n < 8; n++) word[16 * n +: 16] = field[n];
    return word;
  endfunction

  // Renders frame f, trims every segment to SEGMENT_POINTS by clearing evenly spread pixels of it (zero
  // disparities, as the matcher gives where it finds no match), and appends the frame's beats
  task automatic build_frame(int f);
    int segment [HEIGHT][WIDTH];
    int count [SEGMENTS];
    int seen [SEGMENTS];
    int cleared [SEGMENTS];
    bit dropped;
    place_boxes(f);
    foreach (count[s]) begin
      count[s] = 0;
      seen[s] = 0;
      cleared[s] = 0;
    end
    for (int v = 0; v < HEIGHT; v++)
      for (int u = 0; u < WIDTH; u++) begin
        bit box_hit;
        image[v][u] = 16'(render(u, v, 1'b1, box_hit));
        image_box[v][u] = box_hit;
        segment[v][u] = image[v][u] == 0 ? -1 : segment_of(u, v, image[v][u], dropped);
        if (segment[v][u] >= 0) count[segment[v][u]]++;
      end
    for (int s = 0; s < SEGMENTS; s++)
      if (count[s] < SEGMENT_POINTS[s])
        fatal($sformatf("frame %0d: segment %0d has only %0d points, %0d needed", f, s, count[s], SEGMENT_POINTS[s]));

    for (int v = 0; v < HEIGHT; v++)
      for (int u = 0; u < WIDTH; u++) begin
        int s;
        int surplus;
        s = segment[v][u];
        if (s < 0) continue;
        surplus = count[s] - SEGMENT_POINTS[s];
        if (cleared[s] < surplus && seen[s] == (cleared[s] * count[s]) / surplus) begin
          image[v][u] = 16'd0;
          cleared[s]++;
          trimmed_total++;
        end
        seen[s]++;
      end

    // What the frame must give, from the trimmed image
    foreach (count[s]) count[s] = 0;
    for (int j = 0; j < COLUMNS; j++) column_boxes[f][j] = 8'd0;
    ground_only[f] = 8'hff;
    frame_dropped[f] = 0;
    frame_samples[f] = 0;
    frame_points[f] = 0;
    for (int v = 0; v < HEIGHT; v++)
      for (int u = 0; u < WIDTH; u++) begin
        int s;
        if (image[v][u] == 0) continue;
        frame_samples[f]++;
        s = segment_of(u, v, image[v][u], dropped);
        if (dropped) frame_dropped[f]++;
        if (s < 0) continue;
        count[s]++;
        frame_points[f]++;
        if (image_box[v][u]) begin
          column_boxes[f][(u * COL_SCALE) >> 16][s] = 1'b1;
          ground_only[f][s] = 1'b0;
        end
      end
    foreach (count[s])
      if (count[s] != SEGMENT_POINTS[s])
        fatal($sformatf("frame %0d: segment %0d trimmed to %0d points", f, s, count[s]));

    for (int v = 0; v < HEIGHT; v++)
      for (int b = 0; b < BEATS_PER_ROW; b++) begin
        logic [127:0] word;
        for (int i = 0; i < 8; i++) word[16 * i +: 16] = image[v][8 * b + i];
        stream.push_back({b == BEATS_PER_ROW - 1, 1'b0, v == 0 && b == 0, word});
      end
  endtask

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_low_ps * 1ps) clk_core = 1'b1;
      #(core_high_ps * 1ps) clk_core = 1'b0;
    end
  endtask

  task automatic run_disp_clock();
    forever begin
      #(disp_low_ps * 1ps) clk_disp = 1'b1;
      #(disp_high_ps * 1ps) clk_disp = 1'b0;
    end
  endtask

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  // Disparity stream: every beat is offered in the clk_disp cycle after the one before has moved, so tvalid stays
  // high from the configuration's first beat to the last frame's last beat
  bit   streaming = 1'b0;
  int   next_beat = 0;
  int   beats_moved = 0;
  real  last_beat_time = 0.0;
  longint disp_cycles_offered = 0;
  longint disp_cycles_waited = 0;

  always @(posedge clk_disp) begin
    if (s_axis_disp_tvalid) begin
      disp_cycles_offered++;
      if (s_axis_disp_tready === 1'b1) begin
        beats_moved++;
        last_beat_time = $realtime;
      end else begin
        disp_cycles_waited++;
      end
    end
    if (streaming && (!s_axis_disp_tvalid || s_axis_disp_tready === 1'b1)) begin
      if (next_beat < stream.size()) begin
        {s_axis_disp_tlast, s_axis_disp_tuser, s_axis_disp_tdata} <= stream[next_beat];
        s_axis_disp_tvalid <= 1'b1;
        next_beat++;
      end else begin
        s_axis_disp_tvalid <= 1'b0;
        streaming = 1'b0;
      end
    end
  end

  // Result stream, with tready held high
  bit   checking = 1'b0;
  bit   in_packet = 1'b0;
  int   packet_kind = 0;
  int   packet_beat = 0;
  int   reports_got = 0;
  int   results_got = 0;
  real  result_time [MAX_FRAMES];
  real  last_result_time = 0.0;

  function automatic void check_status(logic [63:0] data);
    int f;
    f = results_got;
    if (f >= frames) begin
      fail($sformatf("frame result %0d, but only %0d frames were sent", f, frames));
      return;
    end
    if (data[7:0] !== 8'h00 || data[15:8] !== 8'd1 || data[31:16] !== 16'd0 || data[47:32] !== 16'(frame_dropped[f]) ||
        data[63:48] !== 16'd0)
      fail($sformatf("frame %0d: status beat %h, expected kind 0, no flag, config_id 1, %0d dropped samples and no count",
                     f, data, frame_dropped[f]));
  endfunction

  function automatic void check_plane(logic [63:0] data, int s);
    int f;
    int a;
    int b;
    int c;
    f = results_got - 1;
    a = int'($signed(data[15:0]));
    b = int'($signed(data[31:16]));
    c = int'($signed(data[47:32]));
    if (data[63:52] !== 12'd0 || data[51:49] !== 3'(s) || data[48] !== 1'b1)
      fail($sformatf("frame %0d: plane beat %h of segment %0d is not a valid plane of that segment", f, data, s));
    // A segment that holds only road must fit the road: a = b = 0, c = -1.2 m, within a few LSB
    else if (ground_only[f][s] && (a < -80 || a > 80 || b < -80 || b > 80 || c < -313 || c > -301))
      fail($sformatf("frame %0d: segment %0d holds only road, but its plane is a %0d b %0d c %0d", f, s, a, b, c));
  endfunction

  // A column without a box must report none, and one with a box must report a segment in which it holds box points
  function automatic void check_columns(logic [63:0] data, int j);
    int f;
    f = results_got - 1;
    for (int i = 0; i < 4; i++) begin
      logic [3:0] code;
      logic [7:0] expected;
      code = data[16 * i +: 4];
      expected = column_boxes[f][4 * j + i];
      if (data[16 * i + 4 +: 12] !== 12'd0 || $isunknown(code) ||
          (expected == 8'd0 && code != 4'd8) || (expected != 8'd0 && (code > 4'd7 || !expected[code[2:0]])))
        fail($sformatf("frame %0d: column %0d reads %h, box segments %b", f, 4 * j + i, data[16 * i +: 16], expected));
    end
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      if ($isunknown(m_axis_res_tvalid)) fail("m_axis_res_tvalid is unknown");
      if (m_axis_res_tvalid === 1'b1 && $isunknown({m_axis_res_tuser, m_axis_res_tlast, m_axis_res_tdata}))
        fail("unknown value on the result stream while tvalid is high");
    end
    if (checking && m_axis_res_tvalid === 1'b1 && m_axis_res_tready) begin
      last_result_time = $realtime;
      if (m_axis_res_tuser[0]) begin
        if (in_packet) fail($sformatf("a packet starts at beat %0d of the one before", packet_beat));
        if (m_axis_res_tuser !== 2'b11) fail($sformatf("status beat with tuser %b", m_axis_res_tuser));
        in_packet = 1'b1;
        packet_beat = 0;
        packet_kind = int'(m_axis_res_tdata[1:0]);
        if (packet_kind == 1) begin
          reports_got++;
          if (reports_got > 1 || results_got > 0 || m_axis_res_tdata !== 64'h0105 || !m_axis_res_tlast)
            fail($sformatf("configuration report %h, expected one accepted report with config_id 1 before any result",
                           m_axis_res_tdata));
        end else if (packet_kind == 0) begin
          check_status(m_axis_res_tdata);
          if (results_got < MAX_FRAMES) result_time[results_got] = $realtime;
          results_got++;
        end else begin
          fail($sformatf("status beat of kind %0d: %h", packet_kind, m_axis_res_tdata));
        end
      end else if (!in_packet) begin
        fail($sformatf("beat outside a packet: tuser %b tdata %h", m_axis_res_tuser, m_axis_res_tdata));
      end else if (packet_kind == 0) begin
        if (m_axis_res_tuser !== 2'b00) fail($sformatf("beat %0d of a frame result has tuser %b", packet_beat,
                                                         m_axis_res_tuser));
        if (packet_beat <= SEGMENTS) check_plane(m_axis_res_tdata, packet_beat - 1);
        else if (packet_beat <= SEGMENTS + 16) check_columns(m_axis_res_tdata, packet_beat - SEGMENTS - 1);
      end
      if (packet_kind == 0 && in_packet && (m_axis_res_tlast === 1'b1) != (packet_beat == SEGMENTS + 16))
        fail($sformatf("frame result: tlast %b at beat %0d", m_axis_res_tlast, packet_beat));
      packet_beat++;
      if (m_axis_res_tlast === 1'b1) in_packet = 1'b0;
    end
  end

  // Watchdogs
  real timeout_us;

  initial begin
    forever begin
      #(1us);
      if (checking && $realtime - last_result_time > 40000.0 && $realtime - last_beat_time > 40000.0)
        fatal($sformatf("watchdog: nothing moved for 40 us (%0d of %0d beats sent, %0d of %0d frame results)",
                        beats_moved, stream.size(), results_got, frames));
    end
  end

  // Activity from the port timing and the configuration
  task automatic report_activity();
    int last;
    int window_frames;
    real start_ns;
    real end_ns;
    real window_cycles;
    real interval;
    real tail;
    real samples;
    longint lane_cycles;
    longint solves;
    longint solver_cycles;
    last = frames - 2;
    window_frames = last - WINDOW_FIRST;
    start_ns = result_time[WINDOW_FIRST];
    end_ns = result_time[last];
    window_cycles = (end_ns - start_ns) / core_period;

    // Every result in the window follows the one before by the iterations over full buffers and the tail alone
    for (int f = WINDOW_FIRST + 1; f <= last; f++) begin
      interval = (result_time[f] - result_time[f - 1]) / core_period;
      if (interval < ITERATIONS * ITERATION_CYCLES - 2 || interval > ITERATIONS * ITERATION_CYCLES + TAIL_LIMIT)
        fail($sformatf("frame %0d: result %0.1f cycles after the one before, expected %0d to %0d", f, interval,
                       ITERATIONS * ITERATION_CYCLES - 2, ITERATIONS * ITERATION_CYCLES + TAIL_LIMIT));
    end

    interval = window_cycles / window_frames;
    tail = interval - ITERATIONS * ITERATION_CYCLES;
    lane_cycles = longint'(window_frames) * ITERATIONS * ITERATION_CYCLES;
    solves = longint'(window_frames) * ITERATIONS * SEGMENTS;
    solver_cycles = solves * SOLVE_CYCLES;
    samples = 0.0;
    for (int f = WINDOW_FIRST + 2; f <= last + 1; f++) samples += frame_samples[f];
    $display("BENCH window: frame results %0d to %0d, %0.3f to %0.3f ns, %0.1f clk_core cycles a frame, %0.1f of them beyond the iterations",
             WINDOW_FIRST, last, start_ns, end_ns, interval, tail);
    $display("BENCH input: %0d beats, %0d clk_disp cycles with tvalid high, tready low in %0d of them; %0d pixels cleared",
             beats_moved, disp_cycles_offered, disp_cycles_waited, trimmed_total);
    $display("FIGURE frames %0d", frames);
    $display("FIGURE result_packets %0d", results_got);
    $display("FIGURE window_start_ns %0d", longint'($ceil(start_ns)));
    $display("FIGURE window_end_ns %0d", longint'($floor(end_ns)));
    $display("FIGURE window_frames %0d", window_frames);
    $display("FIGURE window_cycles %0d", longint'(window_cycles));
    $display("FIGURE frame_interval_cycles %0d", longint'(interval));
    $display("FIGURE lane_busy_cycles %0d", lane_cycles);
    $display("FIGURE lane_busy_pct %0.1f", 100.0 * lane_cycles / window_cycles);
    $display("FIGURE solves %0d", solves);
    $display("FIGURE solver_busy_cycles %0d", solver_cycles);
    $display("FIGURE solver_busy_pct %0.1f", 100.0 * solver_cycles / window_cycles);
    $display("FIGURE samples_per_frame %0d", frame_samples[last]);
    $display("FIGURE points_per_frame %0d", frame_points[last]);
    $display("FIGURE backproject_busy_pct %0.1f", 100.0 * samples / window_cycles);
    $display("FIGURE disp_wait_pct %0.1f", 100.0 * disp_cycles_waited / disp_cycles_offered);
  endtask

  initial begin
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("period_ns=%f", core_period));
    if (frames < WINDOW_FIRST + 3 || frames > MAX_FRAMES)
      fatal($sformatf("frames must be %0d to %0d", WINDOW_FIRST + 3, MAX_FRAMES));
    core_high_ps = int'(core_period * 1000.0) / 2;
    core_low_ps = int'(core_period * 1000.0) - core_high_ps;
    disp_high_ps = int'(disp_period * 1000.0) / 2;
    disp_low_ps = int'(disp_period * 1000.0) - disp_high_ps;
    core_period = (core_high_ps + core_low_ps) / 1000.0;
    $display("BENCH busy: %0d frames of %0d x %0d px, stride %0d, %0d iterations, clk_core %0d ps clk_disp %0d ps",
             frames, WIDTH, HEIGHT, STRIDE, ITERATIONS, core_high_ps + core_low_ps, disp_high_ps + disp_low_ps);

    // The configuration, then every frame
    set_bounds();
    for (int beat = 0; beat < 3; beat++) stream.push_back({beat == 2, 2'b10, config_beat(beat)});
    for (int f = 0; f < frames; f++) build_frame(f);
    $display("BENCH bounds %0d %0d %0d %0d %0d %0d %0d %0d %0d (1/256 m), %0d beats", bounds[0], bounds[1], bounds[2],
             bounds[3], bounds[4], bounds[5], bounds[6], bounds[7], bounds[8], stream.size());

    timeout_us = 20.0 + frames * 12.0;
    fork
      run_core_clock();
      run_disp_clock();
      begin
        #(timeout_us * 1us);
        fatal($sformatf("watchdog: the run did not end within %0.0f us", timeout_us));
      end
    join_none

    // Both resets for 20 clk_disp cycles from time 0; the stream starts in the first cycle after release
    #(20 * disp_period * 1ns + 0.3ns);
    rst_core_n = 1'b1;
    rst_disp_n = 1'b1;
    checking = 1'b1;
    streaming = 1'b1;
    last_result_time = $realtime;

    while (results_got < frames || in_packet) @(posedge clk_core);
    repeat (50) @(posedge clk_core);
    if (next_beat != stream.size() || s_axis_disp_tvalid) fail("the stream was not sent whole");
    if (reports_got != 1) fail($sformatf("%0d configuration reports", reports_got));
    if (m_axis_res_tvalid === 1'b1) fail("an output beat is left after the last frame result");
    report_activity();
    stop();
  end

endmodule

// Self-checking top-level testbench of hosta_gpe
`timescale 1ns/1ps

// LANES is the design's lane count, which the throughput check needs. The bench sets no parameter of the design,
// so a build with two lanes sets both through a configuration.
module hosta_gpe_tb #(
  parameter int LANES = 1
);

  localparam int IN_POOL = 1 << 18;
  localparam int EXPECT_POOL = 1 << 16;
  localparam int MAX_CASES = 16;
  localparam int MAX_PACKETS = 8192;
  localparam int MAX_INPUTS = 4096;
  localparam int ERROR_LIMIT = 20;
  localparam int FIFO_DEPTH = 8;
  localparam int GRID_CLEAR_CYCLES = 128;
  localparam int MIN_RESET_CYCLES = 16;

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
  logic         m_axis_res_tready = 1'b0;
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
  string test_name = "workload";
  string case_override = "";
  int unsigned seed = 1;
  real core_period = 0.909;
  real disp_period = 1.25;
  real disp_phase = 0.0;
  real timeout_us = 0.0;
  real progress_limit_ns = 60000.0;
  bit verbose = 1'b0;

  // Errors
  int error_count = 0;
  longint core_cycles = 0;

  // Every line goes through say(), so that nothing follows the verdict
  bit finished = 1'b0;

  function automatic void say(string line);
    if (!finished) $display("%s", line);
  endfunction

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

  // Random numbers, one generator per process so that runs repeat exactly
  function automatic int unsigned random_step(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_range(ref int unsigned state, input int unsigned low,
                                               input int unsigned high);
    return low + random_step(state) % (high - low + 1);
  endfunction

  int unsigned driver_random = 32'h1234_5678;
  int unsigned output_random = 32'h8765_4321;
  int unsigned sequence_random = 32'h0bad_cafe;

  // Case data
  logic [131:0] in_pool [IN_POOL];
  logic [67:0]  expect_pool [EXPECT_POOL];
  logic [31:0]  meta [16];
  int in_used = 0;
  int expect_used = 0;
  int case_count = 0;
  int packet_used = 0;

  string case_name [MAX_CASES];
  int case_in_first [MAX_CASES];
  int case_in_count [MAX_CASES];
  int case_packet_first [MAX_CASES];
  int case_packet_count [MAX_CASES];
  int case_frames [MAX_CASES];
  int case_accepted_configs [MAX_CASES];
  bit case_has_unconfigured [MAX_CASES];
  logic [31:0] case_meta [MAX_CASES][16];

  int packet_start [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  int packet_kind [MAX_PACKETS];
  int packet_case [MAX_PACKETS];
  int packet_number [MAX_PACKETS];
  int packet_dropped [MAX_PACKETS];
  int packet_aborted [MAX_PACKETS];
  bit packet_accepts_config [MAX_PACKETS];

  // Reads a case folder into the pools and splits exp.hex into packets
  task automatic load_case(input string name, output int c);
    string folder;
    int in_count;
    int expect_count;
    int beat;
    folder = {"tests/cases/", name};
    if (case_count == MAX_CASES) fatal("too many cases loaded");

    // All ones stay where a file is missing or short
    foreach (meta[i]) meta[i] = 32'hffff_ffff;
    $readmemh({folder, "/meta.hex"}, meta);
    in_count = int'(meta[0]);
    expect_count = int'(meta[1]);
    if (meta[3] === 32'hffff_ffff || in_count <= 0 || expect_count <= 0 || in_used + in_count > IN_POOL ||
        expect_used + expect_count > EXPECT_POOL) begin
      fatal($sformatf("case %s: %s/meta.hex is missing, or its counts do not fit the bench", name, folder));
      c = 0;
      return;
    end

    for (int i = 0; i < in_count; i++) in_pool[in_used + i] = {1'b1, 131'd0};
    for (int i = 0; i < expect_count; i++) expect_pool[expect_used + i] = {1'b1, 67'd0};
    $readmemh({folder, "/in.hex"}, in_pool, in_used, in_used + in_count - 1);
    $readmemh({folder, "/exp.hex"}, expect_pool, expect_used, expect_used + expect_count - 1);
    for (int i = 0; i < in_count; i++)
      if (in_pool[in_used + i][131] !== 1'b0)
        fatal($sformatf("case %s: in.hex line %0d is missing or malformed", name, i));
    for (int i = 0; i < expect_count; i++)
      if (expect_pool[expect_used + i][67] !== 1'b0)
        fatal($sformatf("case %s: exp.hex line %0d is missing or malformed", name, i));

    c = case_count++;
    case_name[c] = name;
    case_in_first[c] = in_used;
    case_in_count[c] = in_count;
    case_packet_first[c] = packet_used;
    case_frames[c] = 0;
    case_accepted_configs[c] = 0;
    case_has_unconfigured[c] = 0;
    foreach (meta[i]) case_meta[c][i] = meta[i];

    // Expected packets
    beat = 0;
    while (beat < expect_count) begin
      int p;
      int length;
      logic [67:0] first;
      first = expect_pool[expect_used + beat];
      if (first[65] !== 1'b1)
        fatal($sformatf("case %s: exp.hex beat %0d should start a packet", name, beat));
      if (packet_used == MAX_PACKETS) fatal("too many expected packets");
      p = packet_used++;
      length = 1;
      while (expect_pool[expect_used + beat + length - 1][64] !== 1'b1) begin
        length++;
        if (beat + length > expect_count)
          fatal($sformatf("case %s: exp.hex ends inside a packet", name));
      end
      packet_start[p] = expect_used + beat;
      packet_length[p] = length;
      packet_kind[p] = int'(first[1:0]);
      packet_case[p] = c;
      packet_number[p] = p - case_packet_first[c];
      packet_dropped[p] = int'(first[31:24]);
      packet_aborted[p] = int'(first[23:16]);
      packet_accepts_config[p] = first[1:0] == 2'd1 && first[2];
      if (packet_kind[p] == 0) case_frames[c]++;
      if (packet_accepts_config[p]) case_accepted_configs[c]++;
      if (packet_kind[p] == 2) case_has_unconfigured[c] = 1;
      if (length != (packet_kind[p] == 0 ? 25 : 1) || packet_kind[p] == 3)
        fatal($sformatf("case %s: exp.hex packet %0d has kind %0d and %0d beats", name,
                        packet_number[p], packet_kind[p], length));
      beat += length;
    end
    case_packet_count[c] = packet_used - case_packet_first[c];
    if (case_packet_count[c] != int'(meta[3]) || case_frames[c] != int'(meta[2]))
      fatal($sformatf("case %s: exp.hex holds %0d packets and %0d frames, meta.hex says %0d and %0d",
                      name, case_packet_count[c], case_frames[c], meta[3], meta[2]));
    in_used += in_count;
    expect_used += expect_count;
    say($sformatf("BENCH case %s: %0d input beats, %0d packets, %0d frame results", name, in_count,
             case_packet_count[c], case_frames[c]));
  endtask

  // Beats and reports that the bench makes itself, under a case of its own
  function automatic int bench_case(string name);
    int c;
    if (case_count == MAX_CASES) fatal("too many cases loaded");
    c = case_count++;
    case_name[c] = name;
    case_in_first[c] = in_used;
    case_in_count[c] = 0;
    case_packet_first[c] = packet_used;
    case_packet_count[c] = 0;
    case_frames[c] = 0;
    case_accepted_configs[c] = 0;
    case_has_unconfigured[c] = 0;
    return c;
  endfunction

  function automatic int bench_beat(int c, logic [1:0] tuser, logic last, logic [127:0] data);
    if (in_used == IN_POOL) fatal("no room for the bench's own beats");
    in_pool[in_used] = {1'b0, tuser, last, data};
    case_in_count[c]++;
    return in_used++;
  endfunction

  function automatic int bench_report(int c, int kind, logic [3:0] flags);
    int p;
    if (expect_used == EXPECT_POOL || packet_used == MAX_PACKETS) fatal("no room for the bench's own reports");
    p = packet_used++;
    expect_pool[expect_used] = {1'b0, 2'b11, 1'b1, 58'd0, flags, 2'(kind)};
    packet_start[p] = expect_used++;
    packet_length[p] = 1;
    packet_kind[p] = kind;
    packet_case[p] = c;
    packet_number[p] = p - case_packet_first[c];
    packet_dropped[p] = 0;
    packet_aborted[p] = 0;
    packet_accepts_config[p] = kind == 1 && flags[0];
    case_packet_count[c]++;
    return p;
  endfunction

  // Input packets of a case as the bench sees them: configuration packets, frames and other beats
  int input_first [MAX_INPUTS];
  int input_beats [MAX_INPUTS];
  int input_kind [MAX_INPUTS];  // 0 frame, 1 configuration, 2 beats outside a frame
  int input_count = 0;

  function automatic void split_inputs(int c);
    int index;
    int last;
    index = case_in_first[c];
    last = case_in_first[c] + case_in_count[c];
    input_count = 0;
    while (index < last) begin
      int first;
      first = index;
      if (input_count == MAX_INPUTS) fatal("too many input packets in one case");
      if (in_pool[index][130]) begin
        index++;
        while (index < last && !in_pool[index - 1][128] && in_pool[index][130]) index++;
        input_kind[input_count] = 1;
      end else if (in_pool[index][129]) begin
        index++;
        while (index < last && !in_pool[index][129] && !in_pool[index][130]) index++;
        input_kind[input_count] = 0;
      end else begin
        index++;
        while (index < last && !in_pool[index - 1][128] && !in_pool[index][129] && !in_pool[index][130])
          index++;
        input_kind[input_count] = 2;
      end
      input_first[input_count] = first;
      input_beats[input_count] = index - first;
      input_count++;
    end
  endfunction

  function automatic logic [15:0] config_field(int index, int beat, int field);
    return in_pool[index + beat][16 * field +: 16];
  endfunction

  // Expected packets in flight
  typedef struct packed {
    logic [15:0] packet;
    logic        id_forced;
    logic [7:0]  id_value;
    logic        bounded;
    logic [31:0] dropped_low;
    logic        given;
    logic [15:0] given_counts;
    logic        given_saturated;
  } expectation_t;

  expectation_t frame_expect [$];
  expectation_t report_expect [$];

  // Sticky counts since the last core reset, as expected and as carried by status beats
  int expected_dropped = 0;
  int expected_aborted = 0;
  int got_dropped = 0;
  int got_aborted = 0;
  int frame_results_got = 0;
  int reports_got = 0;
  int accepted_configs = 0;

  // Queues packets first to first + count - 1 of case c. The configuration number is either
  // offset by id_value or, with id_forced, replaced by it. With own_counts_only the first
  // packet's sticky counts, which belong to events before it in the case, are left out.
  function automatic void expect_packets(int c, int first, int count, bit id_forced, logic [7:0] id_value,
                                         bit bounded, bit own_counts_only = 1'b0);
    for (int n = 0; n < count; n++) begin
      expectation_t entry;
      int p;
      entry = '0;
      p = case_packet_first[c] + first + n;
      if (n > 0 || !own_counts_only) begin
        expected_dropped += packet_dropped[p];
        expected_aborted += packet_aborted[p];
      end
      entry.packet = 16'(p);
      entry.id_forced = id_forced;
      entry.id_value = id_value;
      entry.bounded = bounded;
      entry.dropped_low = 32'(expected_dropped);
      if (packet_kind[p] == 0) frame_expect.push_back(entry);
      else report_expect.push_back(entry);
    end
  endfunction

  // Queues packet p with the sticky counts and saturated flag that the test sets up
  function automatic void expect_given(int p, logic [7:0] id_value, int aborted, int dropped, bit saturated);
    expectation_t entry;
    entry = '0;
    expected_dropped += dropped;
    expected_aborted += aborted;
    entry.packet = 16'(p);
    entry.id_forced = 1'b1;
    entry.id_value = id_value;
    entry.dropped_low = 32'(expected_dropped);
    entry.given = 1'b1;
    entry.given_counts = {8'(dropped), 8'(aborted)};
    entry.given_saturated = saturated;
    if (packet_kind[p] == 0) frame_expect.push_back(entry);
    else report_expect.push_back(entry);
  endfunction

  function automatic void expect_case(int c, bit bounded);
    expect_packets(c, 0, case_packet_count[c], 1'b0, 8'(accepted_configs), bounded);
    accepted_configs += case_accepted_configs[c];
  endfunction

  // Clocks
  int core_high_ps;
  int core_low_ps;
  int disp_high_ps;
  int disp_low_ps;

  task automatic run_core_clock();
    forever begin
      #(core_low_ps * 1ps) clk_core = 1'b1;
      #(core_high_ps * 1ps) clk_core = 1'b0;
    end
  endtask

  task automatic run_disp_clock();
    #(disp_phase * 1ns);
    forever begin
      #(disp_low_ps * 1ps) clk_disp = 1'b1;
      #(disp_high_ps * 1ps) clk_disp = 1'b0;
    end
  endtask

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  // Disparity stream driver
  int send_queue [$];
  bit offering = 1'b0;
  int offered_index = -1;
  int unsigned gap_percent = 0;
  int unsigned long_gap_permille = 0;
  int gap_left = 0;
  bit stall_seen = 1'b0;
  int accepted_beats = 0;
  real accept_time [IN_POOL];
  bit stalled_before [IN_POOL];
  int trigger_index = -1;
  event trigger_hit;
  real last_progress = 0.0;

  // Reset windows for the port checks
  bit core_reset_active = 1'b0;
  bit disp_reset_active = 1'b0;
  real core_fall_time = 0.0;
  real core_accept_start = 1.0e18;
  real core_accept_end = -1.0;
  int disp_edges_after_fall = 0;
  bit disp_release_pending = 1'b0;
  bit outputs_checked = 1'b0;

  function automatic int draw_gap();
    if (long_gap_permille != 0 && random_range(driver_random, 1, 1000) <= long_gap_permille)
      return int'(random_range(driver_random, 16, 160));
    if (gap_percent != 0 && random_range(driver_random, 1, 100) <= gap_percent)
      return int'(random_range(driver_random, 1, 4));
    return 0;
  endfunction

  always @(posedge clk_disp) begin
    if (disp_reset_active) disp_edges_after_fall++;
    if (outputs_checked && $isunknown(s_axis_disp_tready))
      fail("s_axis_disp_tready is unknown");
    if (offering && s_axis_disp_tready === 1'b1) begin
      if (disp_reset_active && disp_edges_after_fall > 3)
        fail($sformatf("beat accepted at the %0d-th clk_disp edge after rst_disp_n fell",
                       disp_edges_after_fall));
      if (disp_release_pending)
        fail("beat accepted in the first clk_disp cycle after rst_disp_n was released");
      if ($realtime > core_accept_start && $realtime < core_accept_end)
        fail($sformatf("beat accepted %0.3f ns after rst_core_n fell, while the core is in reset or clearing",
                       $realtime - core_fall_time));
      accept_time[offered_index] = $realtime;
      stalled_before[offered_index] = stall_seen;
      stall_seen = 1'b0;
      accepted_beats++;
      last_progress = $realtime;
      if (offered_index == trigger_index) ->trigger_hit;
      offering = 1'b0;
    end else if (offering) begin
      stall_seen = 1'b1;
    end
    disp_release_pending = 1'b0;
    if (!offering && send_queue.size() > 0) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        offered_index = send_queue.pop_front();
        offering = 1'b1;
        {s_axis_disp_tuser, s_axis_disp_tlast, s_axis_disp_tdata} <= in_pool[offered_index][130:0];
        gap_left = draw_gap();
      end
    end
    s_axis_disp_tvalid <= offering;
  end

  task automatic send_beats(int first, int count);
    for (int i = 0; i < count; i++) send_queue.push_back(first + i);
  endtask

  // Replaces whatever the driver holds and offers the first beat at once. Called at a reset's
  // release, so that the beat is offered in the first clk_disp cycle after it, as the
  // matcher would restart its stream.
  task automatic restart_stream(int first, int count);
    send_queue.delete();
    send_beats(first + 1, count - 1);
    offered_index = first;
    offering = 1'b1;
    stall_seen = 1'b0;
    gap_left = 0;
    {s_axis_disp_tuser, s_axis_disp_tlast, s_axis_disp_tdata} <= in_pool[first][130:0];
    s_axis_disp_tvalid <= 1'b1;
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || offering) @(posedge clk_disp);
  endtask

  task automatic wait_accepted(int index);
    trigger_index = index;
    @(trigger_hit);
    trigger_index = -1;
  endtask

  // Result stream monitor
  int unsigned stall_percent = 0;
  int unsigned long_stall_permille = 0;
  int long_stall_min = 0;
  int long_stall_max = 0;
  int stall_left = 0;
  bit output_hold = 1'b0;
  real status_stall_ns = 0.0;
  real stall_until = 0.0;
  bit status_stalled = 1'b0;

  bit in_packet = 1'b0;
  bit current_valid = 1'b0;
  expectation_t current;
  int current_beat = 0;
  int cut_packets = 0;
  real frame_result_time [MAX_PACKETS];
  int frame_results_seen = 0;
  event packet_beat_taken;

  bit previous_pending = 1'b0;
  logic [66:0] previous_beat = '0;

  function automatic string packet_name(expectation_t entry);
    int p;
    string kind;
    p = int'(entry.packet);
    kind = "report";
    if (packet_kind[p] == 0) kind = "frame result";
    return $sformatf("case %s packet %0d (%s)", case_name[packet_case[p]], packet_number[p], kind);
  endfunction

  int saturated_results = 0;
  int flagged_results = 0;

  function automatic logic saturated_flag(logic [63:0] status);
    return (&status[23:16]) | (&status[31:24]) | (&status[47:32]) | (&status[63:48]);
  endfunction

  function automatic void take_beat(logic [66:0] got);
    logic [66:0] want;
    if (got[65]) begin
      if (in_packet)
        fail($sformatf("a packet starts before the previous one ended with tlast (%s beat %0d)",
                       packet_name(current), current_beat));
      in_packet = 1'b1;
      current_beat = 0;
      current_valid = 1'b0;
      if (got[66:65] !== 2'b11)
        fail($sformatf("first beat of a packet has tuser %b", got[66:65]));
      if (got[1:0] == 2'd0) begin
        frame_results_got++;
        if (got[63:48] === 16'hffff) saturated_results++;
        if (got[6] === 1'b1) flagged_results++;
        if (frame_results_seen < MAX_PACKETS) frame_result_time[frame_results_seen] = $realtime;
        frame_results_seen++;
        if (frame_expect.size() == 0) fail($sformatf("unexpected frame result %h", got[63:0]));
        else begin
          current = frame_expect.pop_front();
          current_valid = 1'b1;
        end
      end else if (got[1:0] == 2'd1 || got[1:0] == 2'd2) begin
        reports_got++;
        if (report_expect.size() == 0) fail($sformatf("unexpected report %h", got[63:0]));
        else begin
          current = report_expect.pop_front();
          current_valid = 1'b1;
        end
      end else begin
        fail($sformatf("status beat of unknown kind %h", got[63:0]));
      end
      if (verbose)
        say($sformatf("BENCH status beat at %0.3f ns: kind %0d flags %b saturated %b config_id %0d aborted %0d dropped %0d samples %0d unstored %0d",
                 $realtime, got[1:0], got[5:2], got[6], got[15:8], got[23:16], got[31:24], got[47:32], got[63:48]));
      if (got[6] !== saturated_flag(got[63:0]) || got[7] !== 1'b0)
        fail($sformatf("status beat %h: saturated %b and reserved bit %b with aborted %0d dropped %0d samples %0d unstored %0d",
                       got[63:0], got[6], got[7], got[23:16], got[31:24], got[47:32], got[63:48]));
      got_aborted += int'(got[23:16]);
      got_dropped += int'(got[31:24]);
      // A report carries at least the events up to its cause, and at most those up to the
      // next report's cause, because the stream waits while a second report cannot be queued.
      if (current_valid && current.bounded && packet_kind[current.packet] != 0) begin
        int high;
        high = report_expect.size() > 0 ? int'(report_expect[0].dropped_low) : expected_dropped;
        if (got_dropped < int'(current.dropped_low) || got_dropped > high)
          fail($sformatf("%s: dropped_packets carried so far %0d, events before it moved %0d to %0d",
                         packet_name(current), got_dropped, current.dropped_low, high));
      end
    end else if (!in_packet) begin
      fail($sformatf("beat outside a packet: tuser %b tlast %b tdata %h", got[66:65], got[64], got[63:0]));
      return;
    end

    if (current_valid) begin
      if (current_beat >= packet_length[current.packet]) begin
        fail($sformatf("%s is longer than %0d beats", packet_name(current), packet_length[current.packet]));
        current_valid = 1'b0;
      end else begin
        want = expect_pool[packet_start[current.packet] + current_beat][66:0];
        if (current_beat == 0) begin
          want[15:8] = current.id_forced ? current.id_value : want[15:8] + current.id_value;
          if (current.given) begin
            want[31:16] = current.given_counts;
            want[6] = current.given_saturated;
          end else if (want[31:16] !== got[31:16]) begin
            // The model gives the sticky counts as if each status beat left at once. Where this beat
            // carries others, its flag is formed from the counts that it carries.
            want[31:16] = got[31:16];
            want[6] = saturated_flag(want[63:0]);
          end
        end
        if (got !== want)
          fail($sformatf("%s beat %0d: expected tuser %b tlast %b tdata %h, got tuser %b tlast %b tdata %h",
                         packet_name(current), current_beat, want[66:65], want[64], want[63:0],
                         got[66:65], got[64], got[63:0]));
      end
    end
    current_beat++;
    if (got[64]) begin
      in_packet = 1'b0;
      current_valid = 1'b0;
    end
  endfunction

  always @(posedge clk_core) begin
    logic [66:0] beat;
    bit ready;
    bit moved;
    beat = {m_axis_res_tuser, m_axis_res_tlast, m_axis_res_tdata};
    ready = m_axis_res_tready;

    if (outputs_checked) begin
      if ($isunknown({m_axis_res_tvalid, scan_out}))
        fail("unknown value on m_axis_res_tvalid or scan_out");
      if (m_axis_res_tvalid === 1'b1 && $isunknown(beat))
        fail("unknown value on m_axis_res_tdata, tuser or tlast while tvalid is high");
      if (previous_pending && !core_reset_active) begin
        if (m_axis_res_tvalid !== 1'b1)
          fail("m_axis_res_tvalid fell before the beat moved");
        else if (beat !== previous_beat)
          fail($sformatf("unaccepted output beat changed from %h to %h", previous_beat, beat));
      end
      if (core_reset_active && m_axis_res_tvalid === 1'b1 && $realtime > core_fall_time + 12 * core_period)
        fail("m_axis_res_tvalid high while the core is in reset");
    end

    // Nothing is judged or taken before the power-up reset has acted
    moved = outputs_checked && m_axis_res_tvalid === 1'b1 && ready;
    if (moved) begin
      if (beat[65]) status_stalled = 1'b0;
      take_beat(beat);
      last_progress = $realtime;
      ->packet_beat_taken;
    end
    previous_pending = outputs_checked && m_axis_res_tvalid === 1'b1 && !ready;
    previous_beat = beat;

    // Back-pressure for the next cycle
    if (stall_left > 0) begin
      stall_left--;
      ready = 1'b0;
    end else begin
      ready = 1'b1;
      if (long_stall_permille != 0 && random_range(output_random, 1, 1000) <= long_stall_permille)
        stall_left = int'(random_range(output_random, long_stall_min, long_stall_max));
      else if (stall_percent != 0 && random_range(output_random, 1, 100) <= stall_percent)
        ready = 1'b0;
    end

    // Between packets tready waits for the status beat, and holds a frame result's for a while
    if (status_stall_ns > 0.0 && !in_packet) begin
      if (m_axis_res_tvalid !== 1'b1 || !beat[65] || moved) begin
        ready = 1'b0;
      end else begin
        if (!status_stalled) begin
          status_stalled = 1'b1;
          stall_until = $realtime + (beat[1:0] == 2'd0 ? status_stall_ns : 0.0);
          if (verbose && beat[1:0] == 2'd0)
            say($sformatf("BENCH frame result held from %0.3f to %0.3f ns", $realtime, stall_until));
        end
        if ($realtime < stall_until) ready = 1'b0;
      end
    end
    if (output_hold || !outputs_checked) ready = 1'b0;
    m_axis_res_tready <= ready;
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_results();
    while (frame_expect.size() > 0 || report_expect.size() > 0 || in_packet) @(posedge clk_core);
  endtask

  // Resets
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_reset_active = 1'b1;
    core_fall_time = $realtime;
    core_accept_start = $realtime + 4 * core_period + 3 * disp_period;
    core_accept_end = 1.0e18;
  endtask

  // Everything the core held is gone at the release: packets not yet seen will never come,
  // a packet in progress stays cut, and the sticky counts and configuration number restart.
  task automatic release_core_reset();
    rst_core_n = 1'b1;
    core_reset_active = 1'b0;
    core_accept_end = $realtime + GRID_CLEAR_CYCLES * core_period;
    if (in_packet) cut_packets++;
    in_packet = 1'b0;
    current_valid = 1'b0;
    previous_pending = 1'b0;
    frame_expect.delete();
    report_expect.delete();
    expected_dropped = 0;
    expected_aborted = 0;
    got_dropped = 0;
    got_aborted = 0;
    accepted_configs = 0;
  endtask

  task automatic assert_disp_reset();
    rst_disp_n = 1'b0;
    disp_reset_active = 1'b1;
    disp_edges_after_fall = 0;
  endtask

  task automatic release_disp_reset();
    rst_disp_n = 1'b1;
    disp_reset_active = 1'b0;
    disp_release_pending = 1'b1;
  endtask

  // Moves a time off the clk_disp edges, so that the bench's own processes never race
  function automatic real off_disp_edge(real when);
    real phase;
    phase = when - disp_phase - disp_low_ps / 1000.0;
    phase = phase - disp_period * $floor(phase / disp_period);
    if (phase < 0.004 || phase > disp_period - 0.004) return when + 0.011;
    return when;
  endfunction

  task automatic wait_until(real when);
    if (when > $realtime) #((when - $realtime) * 1ns);
  endtask

  // Power-up: both resets from time 0, then the first beat in the first cycle after release.
  // Expected packets are queued by the caller after this.
  task automatic power_up(int hold_cycles, int first, int count);
    rst_core_n = 1'b0;
    rst_disp_n = 1'b0;
    core_reset_active = 1'b1;
    core_fall_time = 0.0;
    core_accept_start = 0.0;
    core_accept_end = 1.0e18;
    wait_until(off_disp_edge(disp_phase + hold_cycles * disp_period + 0.3));
    rst_disp_n = 1'b1;
    rst_core_n = 1'b1;
    core_reset_active = 1'b0;
    core_accept_end = $realtime + GRID_CLEAR_CYCLES * core_period;
    disp_release_pending = 1'b1;
    outputs_checked = 1'b1;
    last_progress = $realtime;
    if (count > 0) restart_stream(first, count);
  endtask

  // Final checks common to every run
  task automatic check_totals(string where);
    if (got_dropped != expected_dropped)
      fail($sformatf("%s: dropped_packets total %0d, expected %0d", where, got_dropped, expected_dropped));
    if (got_aborted != expected_aborted)
      fail($sformatf("%s: aborted_frames total %0d, expected %0d", where, got_aborted, expected_aborted));
  endtask

  task automatic finish_run();
    wait_core(50);
    if (frame_expect.size() != 0 || report_expect.size() != 0)
      fail($sformatf("%0d frame results and %0d reports never came", frame_expect.size(), report_expect.size()));
    if (in_packet) fail("the last packet has no tlast");
    if (m_axis_res_tvalid === 1'b1) fail("an output beat is left after the last expected packet");
    check_totals("end of run");
    stop();
  endtask

  // Watchdogs
  initial begin
    forever begin
      #(1us);
      if ((send_queue.size() > 0 || offering || frame_expect.size() > 0 || report_expect.size() > 0) &&
          $realtime - last_progress > progress_limit_ns)
        fatal($sformatf("watchdog: no beat moved on either stream for %0.0f ns (%0d frame results and %0d reports awaited, %0d beats to send)",
                        $realtime - last_progress, frame_expect.size(), report_expect.size(),
                        send_queue.size() + int'(offering)));
    end
  end

  // Workload: the throughput figures
  int burst_first = -1;
  int burst_beats = 0;

  // The back-projection burst is paced by the core. With the FIFO full, the beat FIFO_DEPTH
  // places behind the one that the core reads takes its slot, so the acceptance of beat
  // k + FIFO_DEPTH marks the core's read of beat k, one synchronizer delay later. A line
  // fitted to the reads of beats 1 to burst_beats gives the cycles per beat without the
  // clk_disp quantization of single edges. Beat 0 is left out, because the cycles between
  // reading a frame's first beat and back-projecting its first sample are not in the figure.
  task automatic report_backproject();
    real sum_k;
    real sum_t;
    real sum_kk;
    real sum_kt;
    real slope;
    real span;
    int points;
    if (burst_first < 0) begin
      fail("workload: no back-projection burst found in the case");
      return;
    end
    for (int k = FIFO_DEPTH; k <= burst_beats + FIFO_DEPTH; k++)
      if (!stalled_before[burst_first + k]) begin
        fail($sformatf("workload: beat %0d of the burst was accepted without waiting, so the input limited it", k));
        return;
      end
    sum_k = 0.0;
    sum_t = 0.0;
    sum_kk = 0.0;
    sum_kt = 0.0;
    points = 0;
    for (int k = 1; k <= burst_beats; k++) begin
      real t;
      t = accept_time[burst_first + k + FIFO_DEPTH] - accept_time[burst_first + FIFO_DEPTH];
      sum_k += k;
      sum_t += t;
      sum_kk += k * k;
      sum_kt += k * t;
      points++;
    end
    slope = (points * sum_kt - sum_k * sum_t) / (points * sum_kk - sum_k * sum_k);
    span = accept_time[burst_first + burst_beats + FIFO_DEPTH] - accept_time[burst_first + FIFO_DEPTH];
    say($sformatf("BENCH burst: %0.2f clk_core cycles per beat fitted, %0.1f cycles from the read of beat 0 to that of beat %0d",
             slope / core_period, span / core_period, burst_beats));
    say($sformatf("FIGURE backproject_cycles %0d", int'(slope * burst_beats / core_period)));
  endtask

  // The core's read of beat 0 of a frame at stride 1, from a line fitted to the acceptances
  // of beats FIFO_DEPTH + 8 to FIFO_DEPTH + 135, which the core paces. A single acceptance
  // is off by up to one clk_disp period; the fit is not.
  function automatic real fitted_start(int first);
    real sum_k;
    real sum_t;
    real sum_kk;
    real sum_kt;
    real slope;
    int points;
    sum_k = 0.0;
    sum_t = 0.0;
    sum_kk = 0.0;
    sum_kt = 0.0;
    points = 0;
    for (int k = 8; k < 136; k++) begin
      if (!stalled_before[first + k + FIFO_DEPTH]) return -1.0;
      sum_k += k;
      sum_t += accept_time[first + k + FIFO_DEPTH];
      sum_kk += k * k;
      sum_kt += k * accept_time[first + k + FIFO_DEPTH];
      points++;
    end
    slope = (points * sum_kt - sum_k * sum_t) / (points * sum_kk - sum_k * sum_k);
    return (sum_t - slope * sum_k) / points;
  endfunction

  // Configuration beats equal but for the iteration count (field 7, bits 11:8)
  function automatic bit same_but_iterations(int first, int second);
    logic [131:0] difference;
    for (int b = 0; b < 3; b++) begin
      difference = in_pool[first + b] ^ in_pool[second + b];
      if (b == 0) difference[16 * 7 + 8 +: 4] = 4'd0;
      if (difference !== 132'd0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit same_frame(int first, int second, int beats);
    for (int b = 0; b < beats; b++)
      if (in_pool[first + b] !== in_pool[second + b]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_workload();
    int c;
    int frame_number;
    int config_at;
    int frames;
    int configs;
    int best;
    bit idle_before;
    int frame_input [MAX_INPUTS];
    int frame_beats [MAX_INPUTS];
    int frame_config [MAX_INPUTS];
    bit frame_after_idle [MAX_INPUTS];
    load_case(case_override != "" ? case_override : "workload", c);
    split_inputs(c);

    // The burst: the first meta[6] samples of frame meta[5], at stride 1
    frame_number = 0;
    config_at = -1;
    for (int i = 0; i < input_count; i++) begin
      if (input_kind[i] == 1) config_at = input_first[i];
      if (input_kind[i] == 0) begin
        if (frame_number == int'(case_meta[c][5]) && config_at >= 0) begin
          if (config_field(config_at, 0, 7)[4:0] != 5'd1 || case_meta[c][6] % 8 != 0 ||
              int'(case_meta[c][6]) / 8 > input_beats[i])
            fail("workload: the burst frame is not at stride 1 or is shorter than the burst");
          else begin
            burst_first = input_first[i];
            burst_beats = int'(case_meta[c][6]) / 8;
          end
        end
        frame_number++;
      end
    end
    if (burst_first >= 0 && burst_first + burst_beats + FIFO_DEPTH >= case_in_first[c] + case_in_count[c])
      fail("workload: fewer than FIFO_DEPTH beats follow the burst");

    // Every configuration after the first waits until the block is idle, unless it would
    // interrupt the burst's measurement
    power_up(20, input_first[0], input_beats[0]);
    expect_case(c, 1'b1);
    config_at = -1;
    idle_before = 1'b1;
    frames = 0;
    configs = 0;
    for (int i = 0; i < input_count; i++) begin
      if (input_kind[i] == 1) begin
        if (i > 0) begin
          if (burst_first >= 0 && input_first[i] > burst_first &&
              input_first[i] <= burst_first + burst_beats + FIFO_DEPTH) begin
            idle_before = 1'b0;
          end else begin
            wait_sent();
            while (frame_results_got < frames || reports_got < configs || in_packet) @(posedge clk_core);
            wait_core(20);
            idle_before = 1'b1;
          end
        end
        config_at = input_first[i];
        configs++;
      end
      if (input_kind[i] == 0) begin
        frame_input[frames] = input_first[i];
        frame_beats[frames] = input_beats[i];
        frame_config[frames] = config_at;
        frame_after_idle[frames] = idle_before && i > 0 && input_kind[i - 1] == 1;
        frames++;
        idle_before = 1'b0;
      end
      if (i > 0) send_beats(input_first[i], input_beats[i]);
    end
    wait_sent();
    wait_results();

    report_backproject();

    // Iterations: equal frames, each the first after a configuration that differs only in its
    // iteration count and sent to an idle block. Their latencies differ by whole iterations.
    best = -1;
    for (int p = 0; p < frames; p++)
      for (int q = 0; q < frames; q++) begin
        int iterations_p;
        int iterations_q;
        real latency_p;
        real latency_q;
        int cycles;
        if (!frame_after_idle[p] || !frame_after_idle[q] || frame_beats[p] != frame_beats[q]) continue;
        iterations_p = int'(config_field(frame_config[p], 0, 7)[11:8]);
        iterations_q = int'(config_field(frame_config[q], 0, 7)[11:8]);
        if (iterations_q <= iterations_p || !same_but_iterations(frame_config[p], frame_config[q]) ||
            !same_frame(frame_input[p], frame_input[q], frame_beats[p]))
          continue;
        if (frame_beats[p] < 136 + FIFO_DEPTH || fitted_start(frame_input[p]) < 0.0 ||
            fitted_start(frame_input[q]) < 0.0) begin
          fail($sformatf("workload: frames %0d and %0d are too short or not paced by the core", p, q));
          continue;
        end
        latency_p = frame_result_time[p] - fitted_start(frame_input[p]);
        latency_q = frame_result_time[q] - fitted_start(frame_input[q]);
        cycles = int'((latency_q - latency_p) / core_period / (iterations_q - iterations_p));
        say($sformatf("BENCH frames %0d and %0d: %0d and %0d iterations, latencies %0.3f and %0.3f ns, %0.2f cycles each",
                 p, q, iterations_p, iterations_q, latency_p, latency_q,
                 (latency_q - latency_p) / core_period / (iterations_q - iterations_p)));
        if (cycles > best) best = cycles;
      end
    if (best < 0) begin
      fail("workload: no pair of equal frames after configurations that differ only in the iteration count");
    end else begin
      say($sformatf("FIGURE iteration_cycles %0d", best));
      if (best * LANES < 1020)
        fail($sformatf("workload: %0d cycles per iteration is faster than %0d lanes can be", best, LANES));
      if (best > 1024 / LANES)
        fail($sformatf("workload: %0d cycles per iteration over a full buffer, slower than 1,024 / %0d = %0d",
                       best, LANES, 1024 / LANES));
    end
    say($sformatf("FIGURE lanes %0d", LANES));
  endtask

  // Cases back to back, with the back-pressure set by the caller
  task automatic run_cases(string names [$]);
    int c;
    int loaded [$];
    bit first_offered;
    foreach (names[i]) begin
      load_case(names[i], c);
      loaded.push_back(c);
    end
    power_up(20, case_in_first[loaded[0]], 1);
    first_offered = 1'b1;
    foreach (loaded[i]) begin
      c = loaded[i];
      if (case_has_unconfigured[c] && accepted_configs != 0) begin
        // unconfigured reports need a block without a configuration
        wait_sent();
        wait_results();
        check_totals($sformatf("before case %s", case_name[c]));
        assert_core_reset();
        wait_until(off_disp_edge($realtime + 20 * disp_period));
        release_core_reset();
        restart_stream(case_in_first[c], 1);
        first_offered = 1'b1;
      end
      expect_case(c, 1'b1);
      send_beats(case_in_first[c] + int'(first_offered), case_in_count[c] - int'(first_offered));
      first_offered = 1'b0;
    end
    wait_sent();
    wait_results();
  endtask

  initial begin
    string list [$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("disp_phase_ns=%f", disp_phase));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    verbose = $test$plusargs("verbose");
    driver_random ^= seed * 32'h9e37_79b9;
    output_random ^= seed * 32'h85eb_ca6b;
    sequence_random ^= seed * 32'hc2b2_ae35;
    void'(random_step(driver_random));
    void'(random_step(output_random));
    void'(random_step(sequence_random));
    core_high_ps = int'(core_period * 1000.0) / 2;
    core_low_ps = int'(core_period * 1000.0) - core_high_ps;
    disp_high_ps = int'(disp_period * 1000.0) / 2;
    disp_low_ps = int'(disp_period * 1000.0) - disp_high_ps;
    core_period = (core_high_ps + core_low_ps) / 1000.0;
    foreach (stalled_before[i]) stalled_before[i] = 1'b0;
    say($sformatf("BENCH test %s seed %0d clk_core %0d ps clk_disp %0d ps phase %0.3f ns", test_name, seed,
             core_high_ps + core_low_ps, disp_high_ps + disp_low_ps, disp_phase));
    // The saturation run ends with a frame of 4.2 million samples (3.3 ms of clk_core), so its watchdog is longer.
    if (timeout_us == 0.0 && test_name == "saturation") timeout_us = 5000.0;
    if (timeout_us == 0.0) timeout_us = test_name == "unstored" ? 12000.0 : 1000.0;
    fork
      run_core_clock();
      run_disp_clock();
      begin
        #(timeout_us * 1us);
        fatal($sformatf("watchdog: the run did not end within %0.0f us", timeout_us));
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "config_errors": begin
        stall_percent = 20;
        list.push_back(case_override != "" ? case_override : "config_errors");
        run_cases(list);
      end
      "scenes": begin
        stall_percent = 10;
        // config_wrap comes first, so that its configuration numbers run from 1 after the power-up reset.
        // second_set begins with a core reset for its unconfigured frame and must stay last, so that
        // nothing fills while its second frame solves in set 1
        list = '{"config_wrap", "dr1_near_segments", "dr2_grade", "dr5_far_and_edge", "dr6_width", "dr16_dr17",
                 "review2", "strides", "one_point", "one_point_halves", "threshold", "near_wall", "second_set"};
        run_cases(list);
      end
      "inflight": begin
        // long enough for the next frame to finish solving behind the held result
        status_stall_ns = 9000.0;
        void'($value$plusargs("hold_ns=%f", status_stall_ns));
        stall_percent = 10;
        list.push_back(case_override != "" ? case_override : "dr3_inflight");
        run_cases(list);
      end
      "backpressure": begin
        gap_percent = 30;
        long_gap_permille = 5;
        stall_percent = 40;
        long_stall_permille = 1;
        long_stall_min = 100;
        long_stall_max = 1500;
        if (case_override != "") list.push_back(case_override);
        else list = '{"config_errors", "workload", "dr6_width"};
        run_cases(list);
      end
      "reset_core": run_reset_core();
      "reset_disp": run_reset_disp();
      "reset_min": run_reset_min();
      "unstored": run_unstored();
      "saturation": run_saturation();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Core reset alone: in mid-traffic, then during a result packet
  task automatic run_reset_core();
    int c;
    int trigger;
    int cut;
    load_case(case_override != "" ? case_override : "dr2_grade", c);
    split_inputs(c);
    power_up(20, case_in_first[c], case_in_count[c]);
    expect_case(c, 1'b0);

    // mid-traffic, inside a frame
    trigger = -1;
    for (int i = 0; i < input_count && trigger < 0; i++)
      if (input_kind[i] == 0 && input_beats[i] >= 24) trigger = input_first[i] + input_beats[i] / 2;
    if (trigger < 0) fatal("reset_core: the case has no frame of 24 beats or more");
    wait_accepted(trigger);
    wait_until(off_disp_edge($realtime + random_range(sequence_random, 0, 4000) / 1000.0));
    say($sformatf("BENCH rst_core_n in mid-traffic at %0.3f ns", $realtime));
    assert_core_reset();
    wait_until(off_disp_edge($realtime + (MIN_RESET_CYCLES + random_range(sequence_random, 0, 8)) * disp_period));
    release_core_reset();
    expect_case(c, 1'b0);
    restart_stream(case_in_first[c], case_in_count[c]);

    // during a result packet, with the packet held by back-pressure
    cut = cut_packets;
    while (!(in_packet && current_valid && packet_kind[current.packet] == 0 && current_beat >= 3))
      @(packet_beat_taken);
    output_hold = 1'b1;
    wait_core(int'(random_range(sequence_random, 2, 6)));
    wait_until(off_disp_edge($realtime + random_range(sequence_random, 0, 900) / 1000.0));
    say($sformatf("BENCH rst_core_n during a result packet at %0.3f ns", $realtime));
    assert_core_reset();
    wait_until(off_disp_edge($realtime + (MIN_RESET_CYCLES + random_range(sequence_random, 0, 8)) * disp_period));
    release_core_reset();
    output_hold = 1'b0;
    if (cut_packets != cut + 1) fail("the result packet was not cut by rst_core_n");
    expect_case(c, 1'b0);
    restart_stream(case_in_first[c], case_in_count[c]);
    wait_sent();
    wait_results();
  endtask

  // Disparity reset alone: in mid-traffic, then repeated pulses with the result stream held
  task automatic run_reset_disp();
    int c;
    int last_frame;
    int frame_first;
    int frame_beats;
    load_case(case_override != "" ? case_override : "dr3_inflight", c);
    split_inputs(c);
    last_frame = -1;
    for (int i = 0; i < input_count; i++)
      if (input_kind[i] == 0) last_frame = i;
    if (last_frame < 0 || case_frames[c] < 2)
      fatal("reset_disp: the case needs two frames or more");
    frame_first = input_first[last_frame];
    frame_beats = input_beats[last_frame];
    if (frame_beats < 24) fatal("reset_disp: the last frame is shorter than 24 beats");
    power_up(20, case_in_first[c], frame_first + frame_beats - case_in_first[c]);
    expect_case(c, 1'b0);

    // The frames before the last one are finished when the reset comes. Each pulse ends the
    // last frame while it is received, and the frame is then sent again from its start. The
    // result stream is held from the last frame's start, so the previous frame's status beat
    // waits through the later pulses, and the aborts that come meanwhile must reach a later
    // status beat.
    wait_accepted(frame_first);
    output_hold = 1'b1;
    for (int pulse = 0; pulse < 4; pulse++) begin
      wait_accepted(frame_first + int'(random_range(sequence_random, 10, frame_beats - 14)));
      if (pulse > 0 && !(m_axis_res_tvalid === 1'b1 && m_axis_res_tuser[0] === 1'b1))
        fail($sformatf("reset_disp: no status beat waits on the held result stream at pulse %0d", pulse));
      wait_until(off_disp_edge($realtime + random_range(sequence_random, 0, 4000) / 1000.0));
      say($sformatf("BENCH rst_disp_n pulse %0d at %0.3f ns", pulse, $realtime));
      assert_disp_reset();
      expected_aborted++;
      wait_until(off_disp_edge($realtime + (MIN_RESET_CYCLES + random_range(sequence_random, 0, 6)) * disp_period));
      release_disp_reset();
      restart_stream(frame_first, (pulse == 3 ? case_in_first[c] + case_in_count[c] : frame_first + frame_beats) -
                                  frame_first);
    end
    wait_core(2000);
    output_hold = 1'b0;
    wait_sent();
    wait_results();
  endtask

  // Sends case c from its beat skip on. The case holds each run of equal beats once, and meta
  // lines 4 on give each run's first line in in.hex, its length in beats and how often it is sent.
  task automatic send_repeated_case(int c, int skip);
    int index;
    int last;
    int repeats;
    index = case_in_first[c] + skip;
    last = case_in_first[c] + case_in_count[c];
    repeats = 0;
    for (int line = 4; line + 2 < 16 && case_meta[c][line] !== 32'hffff_ffff; line += 3) begin
      int first;
      int beats;
      int count;
      first = case_in_first[c] + int'(case_meta[c][line]);
      beats = int'(case_meta[c][line + 1]);
      count = int'(case_meta[c][line + 2]);
      if (first < index || beats <= 0 || count <= 0 || first + beats > last)
        fatal($sformatf("case %s: meta.hex line %0d gives no repeated block inside the case", case_name[c], line));
      send_beats(index, first - index);
      repeat (count) send_beats(first, beats);
      index = first + beats;
      repeats++;
    end
    if (repeats == 0) fatal($sformatf("case %s: meta.hex gives no repeated block", case_name[c]));
    send_beats(index, last - index);
  endtask

  // Frames of over four million samples, enough to close a segment's slice and saturate
  // unstored_points in each buffer set
  task automatic run_unstored();
    int c;
    load_case(case_override != "" ? case_override : "unstored", c);
    power_up(20, case_in_first[c], 1);
    expect_case(c, 1'b1);
    send_repeated_case(c, 1);
    wait_sent();
    wait_results();

    say($sformatf("BENCH unstored: %0d beats sent, %0d of %0d frame results carry unstored_points 65535, %0d the saturated flag",
                  accepted_beats, saturated_results, frame_results_got, flagged_results));
    if (frame_results_got != case_frames[c] || saturated_results != frame_results_got ||
        flagged_results != frame_results_got)
      fail($sformatf("unstored: %0d frame results, %0d of them with unstored_points at 65535 and %0d flagged saturated, expected %0d",
                     frame_results_got, saturated_results, flagged_results, case_frames[c]));
  endtask

  // Saturated flag of each count at its largest value and one below
  int saturation_case;
  int outside_beat;
  int short_packet_beat;
  int unconfigured_start_beat;
  int accepted_report;
  int rejected_report;
  int unconfigured_report;
  int config_first;
  int frame_first;
  int frame_beat_count;
  int frame_packet;

  task automatic send_repeated(int index, int count);
    repeat (count) send_queue.push_back(index);
  endtask

  task automatic settle();
    wait_sent();
    wait_results();
  endtask

  task automatic configure(int aborted, int dropped, bit saturated);
    accepted_configs++;
    send_beats(config_first, 3);
    expect_given(accepted_report, 8'(accepted_configs), aborted, dropped, saturated);
  endtask

  task automatic send_frame(int aborted, int dropped, bit saturated);
    send_beats(frame_first, frame_beat_count);
    expect_given(frame_packet, 8'(accepted_configs), aborted, dropped, saturated);
  endtask

  task automatic reject(int outside_runs, int dropped, bit saturated);
    send_repeated(outside_beat, outside_runs);
    send_beats(short_packet_beat, 1);
    expect_given(rejected_report, 8'(accepted_configs), 0, dropped, saturated);
  endtask

  // Each frame is aborted by a minimum-length rst_disp_n pulse once its first two beats are in
  task automatic abort_frames(int count);
    repeat (count) begin
      send_beats(frame_first, 2);
      wait_accepted(frame_first + 1);
      wait_until(off_disp_edge($realtime + 0.3));
      assert_disp_reset();
      wait_until(off_disp_edge($realtime + MIN_RESET_CYCLES * disp_period));
      release_disp_reset();
    end
  endtask

  task automatic wait_held_status();
    while (!(m_axis_res_tvalid === 1'b1 && m_axis_res_tuser === 2'b11)) @(posedge clk_core);
  endtask

  // The held status beat keeps its own counts and flag after the events that came while it waited
  task automatic check_held(int aborted, int dropped, bit saturated);
    wait_sent();
    wait_core(300);
    if (!(m_axis_res_tvalid === 1'b1 && m_axis_res_tuser === 2'b11) || m_axis_res_tdata[23:16] !== 8'(aborted) ||
        m_axis_res_tdata[31:24] !== 8'(dropped) || m_axis_res_tdata[6] !== saturated)
      fail($sformatf("saturation: the held status beat reads %h, expected aborted %0d dropped %0d saturated %b",
                     m_axis_res_tdata, aborted, dropped, saturated));
    output_hold = 1'b0;
    settle();
  endtask

  task automatic run_saturation();
    int c;
    int samples;
    int unstored_case;
    load_case("config_errors", c);
    load_case("saturated_samples", samples);
    load_case("unstored_set1", unstored_case);
    split_inputs(c);

    // The case's last configuration packet and the frame after it
    config_first = -1;
    for (int i = 0; i < input_count; i++)
      if (input_kind[i] == 1 && input_beats[i] == 3) config_first = input_first[i];
    frame_first = input_first[input_count - 1];
    frame_beat_count = input_beats[input_count - 1];
    frame_packet = -1;
    for (int p = 0; p < case_packet_count[c]; p++)
      if (packet_kind[case_packet_first[c] + p] == 0) frame_packet = case_packet_first[c] + p;
    if (config_first < 0 || frame_packet < 0 || input_kind[input_count - 1] != 0 || !in_pool[config_first + 2][128])
      fatal("saturation: the case must end in a configuration packet and a frame");

    saturation_case = bench_case("saturation");
    outside_beat = bench_beat(saturation_case, 2'b00, 1'b1, '0);
    short_packet_beat = bench_beat(saturation_case, 2'b10, 1'b1, in_pool[config_first][127:0]);
    unconfigured_start_beat = bench_beat(saturation_case, 2'b01, 1'b1, '0);
    accepted_report = bench_report(saturation_case, 1, 4'b0001);
    rejected_report = bench_report(saturation_case, 1, 4'b0010);
    unconfigured_report = bench_report(saturation_case, 2, 4'b0000);
    power_up(20, 0, 0);

    // dropped_packets on unconfigured reports, which count their own frame. A configuration
    // beat ends that frame, so that the runs after it count.
    send_repeated(outside_beat, 253);
    send_beats(unconfigured_start_beat, 1);
    expect_given(unconfigured_report, 8'd0, 0, 254, 1'b0);
    settle();
    reject(0, 1, 1'b0);
    settle();
    send_repeated(outside_beat, 254);
    send_beats(unconfigured_start_beat, 1);
    expect_given(unconfigured_report, 8'd0, 0, 255, 1'b1);
    settle();
    reject(0, 1, 1'b0);
    settle();
    send_repeated(outside_beat, 300);
    send_beats(unconfigured_start_beat, 1);
    expect_given(unconfigured_report, 8'd0, 0, 255, 1'b1);
    settle();
    configure(0, 0, 1'b0);
    settle();
    say($sformatf("BENCH saturation: unconfigured reports done at %0.3f ns", $realtime));

    // dropped_packets on configuration reports and frame results, with the report held while
    // the runs for the next status beat arrive
    output_hold = 1'b1;
    send_repeated(outside_beat, 254);
    configure(0, 254, 1'b0);
    wait_held_status();
    send_repeated(outside_beat, 255);
    check_held(0, 254, 1'b0);
    send_frame(0, 255, 1'b1);
    settle();

    output_hold = 1'b1;
    send_repeated(outside_beat, 255);
    configure(0, 255, 1'b1);
    wait_held_status();
    send_repeated(outside_beat, 254);
    check_held(0, 255, 1'b1);
    send_frame(0, 254, 1'b0);
    settle();

    // rejected packets count themselves
    reject(253, 254, 1'b0);
    settle();
    reject(254, 255, 1'b1);
    settle();
    send_repeated(outside_beat, 400);
    configure(0, 255, 1'b1);
    settle();
    say($sformatf("BENCH saturation: dropped_packets done at %0.3f ns", $realtime));

    // aborted_frames the same way, by disparity resets inside frames
    output_hold = 1'b1;
    abort_frames(254);
    configure(254, 0, 1'b0);
    wait_held_status();
    abort_frames(255);
    check_held(254, 0, 1'b0);
    send_frame(255, 0, 1'b1);
    settle();

    output_hold = 1'b1;
    abort_frames(255);
    configure(255, 0, 1'b1);
    wait_held_status();
    abort_frames(254);
    check_held(255, 0, 1'b1);
    send_frame(254, 0, 1'b0);
    settle();
    say($sformatf("BENCH saturation: aborted_frames done at %0.3f ns", $realtime));

    // dropped_samples at 65,534 and 65,535
    expect_case(samples, 1'b0);
    send_repeated_case(samples, 0);
    settle();
    say($sformatf("BENCH saturation: dropped_samples done at %0.3f ns", $realtime));

    // unstored_points of a frame in buffer set 1, while set 0 holds a one-beat frame
    expect_case(unstored_case, 1'b0);
    send_repeated_case(unstored_case, 0);
    settle();
    say($sformatf("BENCH saturation: unstored_points in set 1 done at %0.3f ns", $realtime));
  endtask

  // Minimum-length resets swept over a beat's crossing between the clocks
  task automatic run_reset_min();
    int c;
    int unit_config;
    int unit_frame;
    int unit_beats;
    int unit_report;
    int unit_packets;
    int unit_dropped;
    int offsets;
    real step;
    real fraction;
    load_case(case_override != "" ? case_override : "config_errors", c);
    split_inputs(c);

    // The unit is the case's last configuration packet and what follows it, ending in a frame
    unit_config = -1;
    for (int i = 0; i < input_count; i++)
      if (input_kind[i] == 1) unit_config = i;
    unit_frame = input_count - 1;
    unit_report = -1;
    for (int p = 0; p < case_packet_count[c]; p++)
      if (packet_accepts_config[case_packet_first[c] + p]) unit_report = p;
    if (unit_config < 0 || unit_report < 0 || input_kind[unit_frame] != 0 || input_beats[unit_frame] < 24)
      fatal("reset_min: the case must end in a valid configuration and a frame of 24 beats or more");
    unit_beats = case_in_first[c] + case_in_count[c] - input_first[unit_config];
    unit_packets = case_packet_count[c] - unit_report;
    unit_dropped = 0;
    for (int p = unit_report + 1; p < case_packet_count[c]; p++)
      unit_dropped += packet_dropped[case_packet_first[c] + p];

    // Random start: the simulator fills the design's state, and the first reset is the minimum
    power_up(MIN_RESET_CYCLES, input_first[unit_config], unit_beats);
    expect_packets(c, unit_report, unit_packets, 1'b1, 8'd1, 1'b0, 1'b1);
    accepted_configs = 1;
    wait_sent();
    wait_results();
    check_totals("after power-up");

    offsets = 16;
    step = 10.0 / offsets;
    fraction = ((seed - 1) % 3) / 3.0;
    for (int trial = 0; trial < 3 * offsets; trial++) begin
      int kind;
      real offset;
      real second;
      real core_release;
      real disp_release;
      kind = trial % 3;
      offset = (trial / 3 + fraction) * step;

      // The configuration's report, then the frame up to the trigger beat. The unit's dropped
      // beats lie before the frame, so they have been counted when the reset comes.
      expect_packets(c, unit_report, 1, 1'b1, 8'(accepted_configs + 1), 1'b0, 1'b1);
      accepted_configs++;
      expected_dropped += unit_dropped;
      send_beats(input_first[unit_config], unit_beats);
      wait_accepted(input_first[unit_frame] + int'(random_range(sequence_random, 10, input_beats[unit_frame] - 14)));
      wait_until(off_disp_edge($realtime + offset));
      second = random_range(sequence_random, 0, 3000) / 1000.0;
      if (kind == 0) begin
        assert_disp_reset();
        expected_aborted++;
        wait_until(off_disp_edge($realtime + MIN_RESET_CYCLES * disp_period));
        release_disp_reset();
      end else if (kind == 1) begin
        assert_core_reset();
        wait_until(off_disp_edge($realtime + MIN_RESET_CYCLES * disp_period));
        release_core_reset();
      end else begin
        // both, in either order, overlapping
        if (random_range(sequence_random, 0, 1) == 0) begin
          assert_disp_reset();
          disp_release = $realtime + MIN_RESET_CYCLES * disp_period;
          wait_until(off_disp_edge($realtime + second));
          assert_core_reset();
          core_release = $realtime + MIN_RESET_CYCLES * disp_period;
        end else begin
          assert_core_reset();
          core_release = $realtime + MIN_RESET_CYCLES * disp_period;
          wait_until(off_disp_edge($realtime + second));
          assert_disp_reset();
          disp_release = $realtime + MIN_RESET_CYCLES * disp_period;
        end
        if (disp_release < core_release) begin
          wait_until(off_disp_edge(disp_release));
          release_disp_reset();
          wait_until(off_disp_edge(core_release));
          release_core_reset();
        end else begin
          wait_until(off_disp_edge(core_release));
          release_core_reset();
          wait_until(off_disp_edge(disp_release));
          release_disp_reset();
        end
      end

      // normal operation afterwards: the configuration and the frame again
      restart_stream(input_first[unit_config], unit_beats);
      expect_packets(c, unit_report, unit_packets, 1'b1, 8'(accepted_configs + 1), 1'b0, 1'b1);
      accepted_configs++;
      wait_sent();
      wait_results();
      check_totals($sformatf("reset_min trial %0d (%s at %0.3f ns after a beat)", trial,
                             kind == 0 ? "rst_disp_n" : kind == 1 ? "rst_core_n" : "both", offset));
      wait_core(100);
    end
  endtask

endmodule

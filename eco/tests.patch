diff --git a/design.json b/design.json
index f36ebe3..257114b 100644
--- a/design.json
+++ b/design.json
@@ -72,7 +72,9 @@
       "+test=reset_disp +seed=1",
       "+test=reset_min +seed=1",
       "+test=reset_min +seed=2 +disp_phase_ns=0.37 +verilator+rand+reset+2 +verilator+seed+2",
-      "+test=reset_min +seed=3 +disp_phase_ns=0.81 +verilator+rand+reset+2 +verilator+seed+3"
+      "+test=reset_min +seed=3 +disp_phase_ns=0.81 +verilator+rand+reset+2 +verilator+seed+3",
+      "+test=saturation",
+      "+test=config_errors +case=corners"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/README.rst b/model/README.rst
index 16382bb..706d07a 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -23,4 +23,6 @@ rows starts, how long it is and how often the testbench sends it.
 The expected output places each frame result where its frame ends and each report right after the packet that
 caused it. The block may send a report before the results of frames still in flight, so the testbench compares each
 kind of packet in its own order. The sticky counts ``aborted_frames`` and ``dropped_packets`` are given as if every
-status beat left as early as possible, so the testbench checks their totals over the run.
+status beat left as early as possible, so the testbench checks their totals over the run. Bit 6 of a status beat, the
+saturated flag, is formed from the counts in that beat. Where a beat carries other sticky counts than the model's,
+the testbench forms the expected flag from the counts that the beat carries.
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 7c1200a..8b74841 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -798,6 +798,78 @@ def case_unstored():
     return case
 
 
+# 13. dropped_samples at its largest value
+
+def case_saturated_samples():
+    # One-row frames of one beat's width. In beat 0, d = 1/16 px saturates every coordinate and d = 20 px lands in
+    # front of bound[0]. Every later beat lies beyond the image width. No lane is zero, since zeros are not counted.
+    camera = Camera(width=8, height=1, focal=100, cx=4, cy=0, baseline=0.3, stride=1, iterations=1, huber_k=0.1,
+                    bounds=[2.5, 3.0, 3.6, 4.4, 5.5, 7.0, 9.5, 14.0, 25.0], col_scale=8192)
+    largest = model.MASK16
+    extra_beats = largest // 8
+    tiny, near, far = 1, 16 * 20, 16 * 10
+    case = Case('saturated_samples')
+    case.add(camera.packet())
+    for dropped in (largest - 1, largest):
+        saturating = dropped - 8 * extra_beats
+        first = len(case.beats)
+        case.add(row_beats(np.array([tiny] * saturating + [near] * (8 - saturating)), start=True, tlast=False))
+        case.add(row_beats(np.full(8 * extra_beats, far), start=False))
+        case.repeats.append((first + 1, 1, extra_beats - 1))
+    case.run()
+
+    config = model.decode_config([b.tdata for b in camera.packet()])[0]
+    assert model.backproject(config, 0, 0, tiny).saturated
+    assert model.backproject(config, 7, 0, near).segment is None
+    words = [p.beats[0].tdata for p in case.packets if p.kind == KIND_FRAME]
+    assert [f.dropped_samples for f in case.frames] == [largest - 1, largest]
+    assert all(f.row_length_error and not f.early_start and f.unstored_points == 0 for f in case.frames)
+    assert all(sum(f.points) == 0 for f in case.frames)
+    assert [(w >> 6) & 1 for w in words] == [0, 1], [hex(w) for w in words]
+    case.expect = (f'one configuration, 8 x 1 px (width_beats 1), stride 1, then two frames of one row each: in beat '
+                   f'0, 6 and then 7 lanes of d = 1/16 px whose coordinates saturate, the rest d = 20 px in front of '
+                   f'bound[0]; then {extra_beats} beats of d = 10 px beyond the image width; dropped_samples '
+                   f'{largest - 1} (saturated flag clear) and {largest} (saturated flag set), the row-length flag '
+                   f'set, no point, every plane invalid, every column 8; in.hex holds the repeated beat once and '
+                   f'meta.hex says how often the testbench sends it')
+    return case
+
+
+# 14. Corner cases of the count and the length check
+
+def case_corners():
+    camera = Camera(width=64, height=32, focal=64, cx=32, cy=4, baseline=0.3, stride=1, iterations=2,
+                    huber_k=0.1, bounds=[2.9, 3.3, 3.8, 4.4, 5.2, 6.4, 8.2, 11.0, 18.0])
+    image = render(camera, Scene())
+    long_row = 12
+    extra = np.array([160, 0, 0, 160, 0, 160, 0, 0] * 2)
+    case = Case('corners')
+    case.add(camera.packet())
+    # a one-beat packet with focal 0: values are checked only in a packet of the right length
+    case.add(config_beats(model.encode_config(**dict(camera.raw, focal=0))[:1]))
+    clean = frame_beats(image)
+    case.add(clean)
+    row = camera.width // 8
+    beats = list(clean)
+    ending = beats[(long_row + 1) * row - 1]
+    beats[(long_row + 1) * row - 1] = Beat(ending.tdata, ending.tuser, 0)
+    beats[(long_row + 1) * row:(long_row + 1) * row] = row_beats(extra, start=False)
+    case.add(beats)
+    case.run()
+
+    report = case.reports[1]
+    assert report.flags == 2, report.flags
+    first, second = case.frames
+    assert not first.row_length_error and second.row_length_error
+    assert second.dropped_samples == first.dropped_samples + np.count_nonzero(extra) == first.dropped_samples + 6
+    case.expect = (f'a valid configuration, then a one-beat packet with focal 0, reported with the wrong length '
+                   f'alone (values are checked only in a packet of the right length); then two frames of flat road, '
+                   f'{camera.width} x {camera.height} px, the second with row {long_row} two beats long beyond the '
+                   f'width, whose 16 lanes hold {np.count_nonzero(extra)} non-zero disparities: dropped_samples '
+                   f'{first.dropped_samples} and {second.dropped_samples}, as zeros are skipped and not counted')
+    return case
+
+
 def bounds_text(camera):
     return ', '.join(f'{b:g}' if abs(b - round(b, 1)) < 1e-9 else f'{b:.2f}' for b in camera.bounds)
 
@@ -815,6 +887,8 @@ CASES = {
     'strides': case_strides,
     'second_set': case_second_set,
     'unstored': case_unstored,
+    'saturated_samples': case_saturated_samples,
+    'corners': case_corners,
 }
 
 
diff --git a/model/gpe_model.py b/model/gpe_model.py
index 2658b5a..a621dcc 100644
--- a/model/gpe_model.py
+++ b/model/gpe_model.py
@@ -596,7 +596,9 @@ class Block:
     # status and packets
 
     def status_word(self, kind, flags, config_id, dropped_samples=0, unstored_points=0):
-        word = (kind | (flags << 2) | (config_id << 8) | (self.aborted_frames << 16)
+        saturated = (self.aborted_frames == 0xFF or self.dropped_packets == 0xFF or dropped_samples == MASK16
+                     or unstored_points == MASK16)
+        word = (kind | (flags << 2) | (int(saturated) << 6) | (config_id << 8) | (self.aborted_frames << 16)
                 | (self.dropped_packets << 24) | (dropped_samples << 32) | (unstored_points << 48))
         self.aborted_frames = 0
         self.dropped_packets = 0
diff --git a/tb/hosta_gpe_tb.sv b/tb/hosta_gpe_tb.sv
index 2217df4..c909c7d 100644
--- a/tb/hosta_gpe_tb.sv
+++ b/tb/hosta_gpe_tb.sv
@@ -230,6 +230,46 @@ module hosta_gpe_tb;
              case_packet_count[c], case_frames[c]));
   endtask
 
+  // Beats and reports that the bench makes itself, under a case of its own
+  function automatic int bench_case(string name);
+    int c;
+    if (case_count == MAX_CASES) fatal("too many cases loaded");
+    c = case_count++;
+    case_name[c] = name;
+    case_in_first[c] = in_used;
+    case_in_count[c] = 0;
+    case_packet_first[c] = packet_used;
+    case_packet_count[c] = 0;
+    case_frames[c] = 0;
+    case_accepted_configs[c] = 0;
+    case_has_unconfigured[c] = 0;
+    return c;
+  endfunction
+
+  function automatic int bench_beat(int c, logic [1:0] tuser, logic last, logic [127:0] data);
+    if (in_used == IN_POOL) fatal("no room for the bench's own beats");
+    in_pool[in_used] = {1'b0, tuser, last, data};
+    case_in_count[c]++;
+    return in_used++;
+  endfunction
+
+  function automatic int bench_report(int c, int kind, logic [3:0] flags);
+    int p;
+    if (expect_used == EXPECT_POOL || packet_used == MAX_PACKETS) fatal("no room for the bench's own reports");
+    p = packet_used++;
+    expect_pool[expect_used] = {1'b0, 2'b11, 1'b1, 58'd0, flags, 2'(kind)};
+    packet_start[p] = expect_used++;
+    packet_length[p] = 1;
+    packet_kind[p] = kind;
+    packet_case[p] = c;
+    packet_number[p] = p - case_packet_first[c];
+    packet_dropped[p] = 0;
+    packet_aborted[p] = 0;
+    packet_accepts_config[p] = kind == 1 && flags[0];
+    case_packet_count[c]++;
+    return p;
+  endfunction
+
   // Input packets of a case as the bench sees them: configuration packets, frames and other beats
   int input_first [MAX_INPUTS];
   int input_beats [MAX_INPUTS];
@@ -277,6 +317,9 @@ module hosta_gpe_tb;
     logic [7:0]  id_value;
     logic        bounded;
     logic [31:0] dropped_low;
+    logic        given;
+    logic [15:0] given_counts;
+    logic        given_saturated;
   } expectation_t;
 
   expectation_t frame_expect [$];
@@ -299,6 +342,7 @@ module hosta_gpe_tb;
     for (int n = 0; n < count; n++) begin
       expectation_t entry;
       int p;
+      entry = '0;
       p = case_packet_first[c] + first + n;
       if (n > 0 || !own_counts_only) begin
         expected_dropped += packet_dropped[p];
@@ -314,6 +358,23 @@ module hosta_gpe_tb;
     end
   endfunction
 
+  // Queues packet p with the sticky counts and saturated flag that the test sets up
+  function automatic void expect_given(int p, logic [7:0] id_value, int aborted, int dropped, bit saturated);
+    expectation_t entry;
+    entry = '0;
+    expected_dropped += dropped;
+    expected_aborted += aborted;
+    entry.packet = 16'(p);
+    entry.id_forced = 1'b1;
+    entry.id_value = id_value;
+    entry.dropped_low = 32'(expected_dropped);
+    entry.given = 1'b1;
+    entry.given_counts = {8'(dropped), 8'(aborted)};
+    entry.given_saturated = saturated;
+    if (packet_kind[p] == 0) frame_expect.push_back(entry);
+    else report_expect.push_back(entry);
+  endfunction
+
   function automatic void expect_case(int c, bit bounded);
     expect_packets(c, 0, case_packet_count[c], 1'b0, 8'(accepted_configs), bounded);
     accepted_configs += case_accepted_configs[c];
@@ -473,6 +534,11 @@ module hosta_gpe_tb;
   endfunction
 
   int saturated_results = 0;
+  int flagged_results = 0;
+
+  function automatic logic saturated_flag(logic [63:0] status);
+    return (&status[23:16]) | (&status[31:24]) | (&status[47:32]) | (&status[63:48]);
+  endfunction
 
   function automatic void take_beat(logic [66:0] got);
     logic [66:0] want;
@@ -488,6 +554,7 @@ module hosta_gpe_tb;
       if (got[1:0] == 2'd0) begin
         frame_results_got++;
         if (got[63:48] === 16'hffff) saturated_results++;
+        if (got[6] === 1'b1) flagged_results++;
         if (frame_results_seen < MAX_PACKETS) frame_result_time[frame_results_seen] = $realtime;
         frame_results_seen++;
         if (frame_expect.size() == 0) fail($sformatf("unexpected frame result %h", got[63:0]));
@@ -506,8 +573,11 @@ module hosta_gpe_tb;
         fail($sformatf("status beat of unknown kind %h", got[63:0]));
       end
       if (verbose)
-        say($sformatf("BENCH status beat at %0.3f ns: kind %0d flags %b config_id %0d aborted %0d dropped %0d samples %0d unstored %0d",
-                 $realtime, got[1:0], got[5:2], got[15:8], got[23:16], got[31:24], got[47:32], got[63:48]));
+        say($sformatf("BENCH status beat at %0.3f ns: kind %0d flags %b saturated %b config_id %0d aborted %0d dropped %0d samples %0d unstored %0d",
+                 $realtime, got[1:0], got[5:2], got[6], got[15:8], got[23:16], got[31:24], got[47:32], got[63:48]));
+      if (got[6] !== saturated_flag(got[63:0]) || got[7] !== 1'b0)
+        fail($sformatf("status beat %h: saturated %b and reserved bit %b with aborted %0d dropped %0d samples %0d unstored %0d",
+                       got[63:0], got[6], got[7], got[23:16], got[31:24], got[47:32], got[63:48]));
       got_aborted += int'(got[23:16]);
       got_dropped += int'(got[31:24]);
       // A report carries at least the events up to its cause, and at most those up to the
@@ -532,7 +602,15 @@ module hosta_gpe_tb;
         want = expect_pool[packet_start[current.packet] + current_beat][66:0];
         if (current_beat == 0) begin
           want[15:8] = current.id_forced ? current.id_value : want[15:8] + current.id_value;
-          want[31:16] = got[31:16];
+          if (current.given) begin
+            want[31:16] = current.given_counts;
+            want[6] = current.given_saturated;
+          end else if (want[31:16] !== got[31:16]) begin
+            // The model gives the sticky counts as if each status beat left at once. Where this beat
+            // carries others, its flag is formed from the counts that it carries.
+            want[31:16] = got[31:16];
+            want[6] = saturated_flag(want[63:0]);
+          end
         end
         if (got !== want)
           fail($sformatf("%s beat %0d: expected tuser %b tlast %b tdata %h, got tuser %b tlast %b tdata %h",
@@ -1030,6 +1108,7 @@ module hosta_gpe_tb;
       "reset_disp": run_reset_disp();
       "reset_min": run_reset_min();
       "unstored": run_unstored();
+      "saturation": run_saturation();
       default: fatal($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -1123,21 +1202,14 @@ module hosta_gpe_tb;
     wait_results();
   endtask
 
-  // Frames of over four million samples, enough to close a segment's slice and saturate
-  // unstored_points in each buffer set. The case holds each run of equal rows once, and meta
+  // Sends case c from its beat skip on. The case holds each run of equal beats once, and meta
   // lines 4 on give each run's first line in in.hex, its length in beats and how often it is sent.
-  task automatic run_unstored();
-    int c;
+  task automatic send_repeated_case(int c, int skip);
     int index;
     int last;
     int repeats;
-    load_case(case_override != "" ? case_override : "unstored", c);
-    index = case_in_first[c];
+    index = case_in_first[c] + skip;
     last = case_in_first[c] + case_in_count[c];
-    power_up(20, index, 1);
-    expect_case(c, 1'b1);
-    index++;
-
     repeats = 0;
     for (int line = 4; line + 2 < 16 && case_meta[c][line] !== 32'hffff_ffff; line += 3) begin
       int first;
@@ -1147,22 +1219,207 @@ module hosta_gpe_tb;
       beats = int'(case_meta[c][line + 1]);
       count = int'(case_meta[c][line + 2]);
       if (first < index || beats <= 0 || count <= 0 || first + beats > last)
-        fatal($sformatf("unstored: meta.hex line %0d gives no repeated block inside the case", line));
+        fatal($sformatf("case %s: meta.hex line %0d gives no repeated block inside the case", case_name[c], line));
       send_beats(index, first - index);
       repeat (count) send_beats(first, beats);
       index = first + beats;
       repeats++;
     end
-    if (repeats == 0) fatal("unstored: meta.hex gives no repeated block");
+    if (repeats == 0) fatal($sformatf("case %s: meta.hex gives no repeated block", case_name[c]));
     send_beats(index, last - index);
+  endtask
+
+  // Frames of over four million samples, enough to close a segment's slice and saturate
+  // unstored_points in each buffer set
+  task automatic run_unstored();
+    int c;
+    load_case(case_override != "" ? case_override : "unstored", c);
+    power_up(20, case_in_first[c], 1);
+    expect_case(c, 1'b1);
+    send_repeated_case(c, 1);
     wait_sent();
     wait_results();
 
-    say($sformatf("BENCH unstored: %0d beats sent, %0d of %0d frame results carry unstored_points 65535",
-                  accepted_beats, saturated_results, frame_results_got));
-    if (frame_results_got != case_frames[c] || saturated_results != frame_results_got)
-      fail($sformatf("unstored: %0d frame results, %0d of them with unstored_points at 65535, expected %0d",
-                     frame_results_got, saturated_results, case_frames[c]));
+    say($sformatf("BENCH unstored: %0d beats sent, %0d of %0d frame results carry unstored_points 65535, %0d the saturated flag",
+                  accepted_beats, saturated_results, frame_results_got, flagged_results));
+    if (frame_results_got != case_frames[c] || saturated_results != frame_results_got ||
+        flagged_results != frame_results_got)
+      fail($sformatf("unstored: %0d frame results, %0d of them with unstored_points at 65535 and %0d flagged saturated, expected %0d",
+                     frame_results_got, saturated_results, flagged_results, case_frames[c]));
+  endtask
+
+  // Saturated flag of each count at its largest value and one below
+  int saturation_case;
+  int outside_beat;
+  int short_packet_beat;
+  int unconfigured_start_beat;
+  int accepted_report;
+  int rejected_report;
+  int unconfigured_report;
+  int config_first;
+  int frame_first;
+  int frame_beat_count;
+  int frame_packet;
+
+  task automatic send_repeated(int index, int count);
+    repeat (count) send_queue.push_back(index);
+  endtask
+
+  task automatic settle();
+    wait_sent();
+    wait_results();
+  endtask
+
+  task automatic configure(int aborted, int dropped, bit saturated);
+    accepted_configs++;
+    send_beats(config_first, 3);
+    expect_given(accepted_report, 8'(accepted_configs), aborted, dropped, saturated);
+  endtask
+
+  task automatic send_frame(int aborted, int dropped, bit saturated);
+    send_beats(frame_first, frame_beat_count);
+    expect_given(frame_packet, 8'(accepted_configs), aborted, dropped, saturated);
+  endtask
+
+  task automatic reject(int outside_runs, int dropped, bit saturated);
+    send_repeated(outside_beat, outside_runs);
+    send_beats(short_packet_beat, 1);
+    expect_given(rejected_report, 8'(accepted_configs), 0, dropped, saturated);
+  endtask
+
+  // Each frame is aborted by a minimum-length rst_disp_n pulse once its first two beats are in
+  task automatic abort_frames(int count);
+    repeat (count) begin
+      send_beats(frame_first, 2);
+      wait_accepted(frame_first + 1);
+      wait_until(off_disp_edge($realtime + 0.3));
+      assert_disp_reset();
+      wait_until(off_disp_edge($realtime + MIN_RESET_CYCLES * disp_period));
+      release_disp_reset();
+    end
+  endtask
+
+  task automatic wait_held_status();
+    while (!(m_axis_res_tvalid === 1'b1 && m_axis_res_tuser === 2'b11)) @(posedge clk_core);
+  endtask
+
+  // The held status beat keeps its own counts and flag after the events that came while it waited
+  task automatic check_held(int aborted, int dropped, bit saturated);
+    wait_sent();
+    wait_core(300);
+    if (!(m_axis_res_tvalid === 1'b1 && m_axis_res_tuser === 2'b11) || m_axis_res_tdata[23:16] !== 8'(aborted) ||
+        m_axis_res_tdata[31:24] !== 8'(dropped) || m_axis_res_tdata[6] !== saturated)
+      fail($sformatf("saturation: the held status beat reads %h, expected aborted %0d dropped %0d saturated %b",
+                     m_axis_res_tdata, aborted, dropped, saturated));
+    output_hold = 1'b0;
+    settle();
+  endtask
+
+  task automatic run_saturation();
+    int c;
+    int samples;
+    load_case("config_errors", c);
+    load_case("saturated_samples", samples);
+    split_inputs(c);
+
+    // The case's last configuration packet and the frame after it
+    config_first = -1;
+    for (int i = 0; i < input_count; i++)
+      if (input_kind[i] == 1 && input_beats[i] == 3) config_first = input_first[i];
+    frame_first = input_first[input_count - 1];
+    frame_beat_count = input_beats[input_count - 1];
+    frame_packet = -1;
+    for (int p = 0; p < case_packet_count[c]; p++)
+      if (packet_kind[case_packet_first[c] + p] == 0) frame_packet = case_packet_first[c] + p;
+    if (config_first < 0 || frame_packet < 0 || input_kind[input_count - 1] != 0 || !in_pool[config_first + 2][128])
+      fatal("saturation: the case must end in a configuration packet and a frame");
+
+    saturation_case = bench_case("saturation");
+    outside_beat = bench_beat(saturation_case, 2'b00, 1'b1, '0);
+    short_packet_beat = bench_beat(saturation_case, 2'b10, 1'b1, in_pool[config_first][127:0]);
+    unconfigured_start_beat = bench_beat(saturation_case, 2'b01, 1'b1, '0);
+    accepted_report = bench_report(saturation_case, 1, 4'b0001);
+    rejected_report = bench_report(saturation_case, 1, 4'b0010);
+    unconfigured_report = bench_report(saturation_case, 2, 4'b0000);
+    power_up(20, 0, 0);
+
+    // dropped_packets on unconfigured reports, which count their own frame. A configuration
+    // beat ends that frame, so that the runs after it count.
+    send_repeated(outside_beat, 253);
+    send_beats(unconfigured_start_beat, 1);
+    expect_given(unconfigured_report, 8'd0, 0, 254, 1'b0);
+    settle();
+    reject(0, 1, 1'b0);
+    settle();
+    send_repeated(outside_beat, 254);
+    send_beats(unconfigured_start_beat, 1);
+    expect_given(unconfigured_report, 8'd0, 0, 255, 1'b1);
+    settle();
+    reject(0, 1, 1'b0);
+    settle();
+    send_repeated(outside_beat, 300);
+    send_beats(unconfigured_start_beat, 1);
+    expect_given(unconfigured_report, 8'd0, 0, 255, 1'b1);
+    settle();
+    configure(0, 0, 1'b0);
+    settle();
+    say($sformatf("BENCH saturation: unconfigured reports done at %0.3f ns", $realtime));
+
+    // dropped_packets on configuration reports and frame results, with the report held while
+    // the runs for the next status beat arrive
+    output_hold = 1'b1;
+    send_repeated(outside_beat, 254);
+    configure(0, 254, 1'b0);
+    wait_held_status();
+    send_repeated(outside_beat, 255);
+    check_held(0, 254, 1'b0);
+    send_frame(0, 255, 1'b1);
+    settle();
+
+    output_hold = 1'b1;
+    send_repeated(outside_beat, 255);
+    configure(0, 255, 1'b1);
+    wait_held_status();
+    send_repeated(outside_beat, 254);
+    check_held(0, 255, 1'b1);
+    send_frame(0, 254, 1'b0);
+    settle();
+
+    // rejected packets count themselves
+    reject(253, 254, 1'b0);
+    settle();
+    reject(254, 255, 1'b1);
+    settle();
+    send_repeated(outside_beat, 400);
+    configure(0, 255, 1'b1);
+    settle();
+    say($sformatf("BENCH saturation: dropped_packets done at %0.3f ns", $realtime));
+
+    // aborted_frames the same way, by disparity resets inside frames
+    output_hold = 1'b1;
+    abort_frames(254);
+    configure(254, 0, 1'b0);
+    wait_held_status();
+    abort_frames(255);
+    check_held(254, 0, 1'b0);
+    send_frame(255, 0, 1'b1);
+    settle();
+
+    output_hold = 1'b1;
+    abort_frames(255);
+    configure(255, 0, 1'b1);
+    wait_held_status();
+    abort_frames(254);
+    check_held(255, 0, 1'b1);
+    send_frame(254, 0, 1'b0);
+    settle();
+    say($sformatf("BENCH saturation: aborted_frames done at %0.3f ns", $realtime));
+
+    // dropped_samples at 65,534 and 65,535
+    expect_case(samples, 1'b0);
+    send_repeated_case(samples, 0);
+    settle();
+    say($sformatf("BENCH saturation: dropped_samples done at %0.3f ns", $realtime));
   endtask
 
   // Minimum-length resets swept over a beat's crossing between the clocks
diff --git a/tests/cases/corners/exp.hex b/tests/cases/corners/exp.hex
new file mode 100644
index 0000000..7d2d45b
--- /dev/null
+++ b/tests/cases/corners/exp.hex
@@ -0,0 +1,53 @@
+// generated by python3 model/gen_cases.py, do not edit
+70000000000000105
+70000000001000109
+60000000000000100
+00001fecd00000000
+00003fecd00000000
+00005fecd00000000
+00007fecd00000000
+00009fecd00000000
+0000bfecc00000000
+0000dfecc00000000
+0000ffecc00000000
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+10008000800080008
+60000000600000104
+00001fecc00000000
+00003fecd00000000
+00005fecd00000000
+00007fecd00000000
+00009fecd00000000
+0000bfecd00000000
+0000dfecc00000000
+0000ffecc00000000
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+10008000800080008
diff --git a/tests/cases/corners/expect.txt b/tests/cases/corners/expect.txt
new file mode 100644
index 0000000..8d65155
--- /dev/null
+++ b/tests/cases/corners/expect.txt
@@ -0,0 +1 @@
+Generated by python3 model/gen_cases.py: a valid configuration, then a one-beat packet with focal 0, reported with the wrong length alone (values are checked only in a packet of the right length); then two frames of flat road, 64 x 32 px, the second with row 12 two beats long beyond the width, whose 16 lanes hold 6 non-zero disparities: dropped_samples 0 and 6, as zeros are skipped and not counted
diff --git a/tests/cases/corners/in.hex b/tests/cases/corners/in.hex
new file mode 100644
index 0000000..61e7a36
--- /dev/null
+++ b/tests/cases/corners/in.hex
@@ -0,0 +1,519 @@
+// generated by python3 model/gen_cases.py, do not edit
+402012666000000200008004002000400
+4083306660533046603cd034d02e6001a
+500000000000000000000000012000b00
+502012666000000200008004002000000
+200000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+100000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+100000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+100000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+100000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+100000000000000000000000000000000
+000040004000400040004000400040004
+000040004000400040004000400040004
+000040004000400040004000400040004
+000040004000400040004000400040004
+000040004000400040004000400040004
+000040004000400040004000400040004
+000040004000400040004000400040004
+100040004000400040004000400040004
+000080008000800080008000800080008
+000080008000800080008000800080008
+000080008000800080008000800080008
+000080008000800080008000800080008
+000080008000800080008000800080008
+000080008000800080008000800080008
+000080008000800080008000800080008
+100080008000800080008000800080008
+0000c000c000c000c000c000c000c000c
+0000c000c000c000c000c000c000c000c
+0000c000c000c000c000c000c000c000c
+0000c000c000c000c000c000c000c000c
+0000c000c000c000c000c000c000c000c
+0000c000c000c000c000c000c000c000c
+0000c000c000c000c000c000c000c000c
+1000c000c000c000c000c000c000c000c
+000100010001000100010001000100010
+000100010001000100010001000100010
+000100010001000100010001000100010
+000100010001000100010001000100010
+000100010001000100010001000100010
+000100010001000100010001000100010
+000100010001000100010001000100010
+100100010001000100010001000100010
+000140014001400140014001400140014
+000140014001400140014001400140014
+000140014001400140014001400140014
+000140014001400140014001400140014
+000140014001400140014001400140014
+000140014001400140014001400140014
+000140014001400140014001400140014
+100140014001400140014001400140014
+000180018001800180018001800180018
+000180018001800180018001800180018
+000180018001800180018001800180018
+000180018001800180018001800180018
+000180018001800180018001800180018
+000180018001800180018001800180018
+000180018001800180018001800180018
+100180018001800180018001800180018
+0001c001c001c001c001c001c001c001c
+0001c001c001c001c001c001c001c001c
+0001c001c001c001c001c001c001c001c
+0001c001c001c001c001c001c001c001c
+0001c001c001c001c001c001c001c001c
+0001c001c001c001c001c001c001c001c
+0001c001c001c001c001c001c001c001c
+1001c001c001c001c001c001c001c001c
+000200020002000200020002000200020
+000200020002000200020002000200020
+000200020002000200020002000200020
+000200020002000200020002000200020
+000200020002000200020002000200020
+000200020002000200020002000200020
+000200020002000200020002000200020
+100200020002000200020002000200020
+000240024002400240024002400240024
+000240024002400240024002400240024
+000240024002400240024002400240024
+000240024002400240024002400240024
+000240024002400240024002400240024
+000240024002400240024002400240024
+000240024002400240024002400240024
+100240024002400240024002400240024
+000280028002800280028002800280028
+000280028002800280028002800280028
+000280028002800280028002800280028
+000280028002800280028002800280028
+000280028002800280028002800280028
+000280028002800280028002800280028
+000280028002800280028002800280028
+100280028002800280028002800280028
+0002c002c002c002c002c002c002c002c
+0002c002c002c002c002c002c002c002c
+0002c002c002c002c002c002c002c002c
+0002c002c002c002c002c002c002c002c
+0002c002c002c002c002c002c002c002c
+0002c002c002c002c002c002c002c002c
+0002c002c002c002c002c002c002c002c
+1002c002c002c002c002c002c002c002c
+000300030003000300030003000300030
+000300030003000300030003000300030
+000300030003000300030003000300030
+000300030003000300030003000300030
+000300030003000300030003000300030
+000300030003000300030003000300030
+000300030003000300030003000300030
+100300030003000300030003000300030
+000340034003400340034003400340034
+000340034003400340034003400340034
+000340034003400340034003400340034
+000340034003400340034003400340034
+000340034003400340034003400340034
+000340034003400340034003400340034
+000340034003400340034003400340034
+100340034003400340034003400340034
+000380038003800380038003800380038
+000380038003800380038003800380038
+000380038003800380038003800380038
+000380038003800380038003800380038
+000380038003800380038003800380038
+000380038003800380038003800380038
+000380038003800380038003800380038
+100380038003800380038003800380038
+0003c003c003c003c003c003c003c003c
+0003c003c003c003c003c003c003c003c
+0003c003c003c003c003c003c003c003c
+0003c003c003c003c003c003c003c003c
+0003c003c003c003c003c003c003c003c
+0003c003c003c003c003c003c003c003c
+0003c003c003c003c003c003c003c003c
+1003c003c003c003c003c003c003c003c
+000400040004000400040004000400040
+000400040004000400040004000400040
+000400040004000400040004000400040
+000400040004000400040004000400040
+000400040004000400040004000400040
+000400040004000400040004000400040
+000400040004000400040004000400040
+100400040004000400040004000400040
+000440044004400440044004400440044
+000440044004400440044004400440044
+000440044004400440044004400440044
+000440044004400440044004400440044
+000440044004400440044004400440044
+000440044004400440044004400440044
+000440044004400440044004400440044
+100440044004400440044004400440044
+000480048004800480048004800480048
+000480048004800480048004800480048
+000480048004800480048004800480048
+000480048004800480048004800480048
+000480048004800480048004800480048
+000480048004800480048004800480048
+000480048004800480048004800480048
+100480048004800480048004800480048
+0004c004c004c004c004c004c004c004c
+0004c004c004c004c004c004c004c004c
+0004c004c004c004c004c004c004c004c
+0004c004c004c004c004c004c004c004c
+0004c004c004c004c004c004c004c004c
+0004c004c004c004c004c004c004c004c
+0004c004c004c004c004c004c004c004c
+1004c004c004c004c004c004c004c004c
+000500050005000500050005000500050
+000500050005000500050005000500050
+000500050005000500050005000500050
+000500050005000500050005000500050
+000500050005000500050005000500050
+000500050005000500050005000500050
+000500050005000500050005000500050
+100500050005000500050005000500050
+000540054005400540054005400540054
+000540054005400540054005400540054
+000540054005400540054005400540054
+000540054005400540054005400540054
+000540054005400540054005400540054
+000540054005400540054005400540054
+000540054005400540054005400540054
+100540054005400540054005400540054
+000580058005800580058005800580058
+000580058005800580058005800580058
+000580058005800580058005800580058
+000580058005800580058005800580058
+000580058005800580058005800580058
+000580058005800580058005800580058
+000580058005800580058005800580058
+100580058005800580058005800580058
+0005c005c005c005c005c005c005c005c
+0005c005c005c005c005c005c005c005c
+0005c005c005c005c005c005c005c005c
+0005c005c005c005c005c005c005c005c
+0005c005c005c005c005c005c005c005c
+0005c005c005c005c005c005c005c005c
+0005c005c005c005c005c005c005c005c
+1005c005c005c005c005c005c005c005c
+000600060006000600060006000600060
+000600060006000600060006000600060
+000600060006000600060006000600060
+000600060006000600060006000600060
+000600060006000600060006000600060
+000600060006000600060006000600060
+000600060006000600060006000600060
+100600060006000600060006000600060
+000640064006400640064006400640064
+000640064006400640064006400640064
+000640064006400640064006400640064
+000640064006400640064006400640064
+000640064006400640064006400640064
+000640064006400640064006400640064
+000640064006400640064006400640064
+100640064006400640064006400640064
+000680068006800680068006800680068
+000680068006800680068006800680068
+000680068006800680068006800680068
+000680068006800680068006800680068
+000680068006800680068006800680068
+000680068006800680068006800680068
+000680068006800680068006800680068
+100680068006800680068006800680068
+0006c006c006c006c006c006c006c006c
+0006c006c006c006c006c006c006c006c
+0006c006c006c006c006c006c006c006c
+0006c006c006c006c006c006c006c006c
+0006c006c006c006c006c006c006c006c
+0006c006c006c006c006c006c006c006c
+0006c006c006c006c006c006c006c006c
+1006c006c006c006c006c006c006c006c
+200000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+100000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+100000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+100000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+100000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+000000000000000000000000000000000
+100000000000000000000000000000000
+000040004000400040004000400040004
+000040004000400040004000400040004
+000040004000400040004000400040004
+000040004000400040004000400040004
+000040004000400040004000400040004
+000040004000400040004000400040004
+000040004000400040004000400040004
+100040004000400040004000400040004
+000080008000800080008000800080008
+000080008000800080008000800080008
+000080008000800080008000800080008
+000080008000800080008000800080008
+000080008000800080008000800080008
+000080008000800080008000800080008
+000080008000800080008000800080008
+100080008000800080008000800080008
+0000c000c000c000c000c000c000c000c
+0000c000c000c000c000c000c000c000c
+0000c000c000c000c000c000c000c000c
+0000c000c000c000c000c000c000c000c
+0000c000c000c000c000c000c000c000c
+0000c000c000c000c000c000c000c000c
+0000c000c000c000c000c000c000c000c
+1000c000c000c000c000c000c000c000c
+000100010001000100010001000100010
+000100010001000100010001000100010
+000100010001000100010001000100010
+000100010001000100010001000100010
+000100010001000100010001000100010
+000100010001000100010001000100010
+000100010001000100010001000100010
+100100010001000100010001000100010
+000140014001400140014001400140014
+000140014001400140014001400140014
+000140014001400140014001400140014
+000140014001400140014001400140014
+000140014001400140014001400140014
+000140014001400140014001400140014
+000140014001400140014001400140014
+100140014001400140014001400140014
+000180018001800180018001800180018
+000180018001800180018001800180018
+000180018001800180018001800180018
+000180018001800180018001800180018
+000180018001800180018001800180018
+000180018001800180018001800180018
+000180018001800180018001800180018
+100180018001800180018001800180018
+0001c001c001c001c001c001c001c001c
+0001c001c001c001c001c001c001c001c
+0001c001c001c001c001c001c001c001c
+0001c001c001c001c001c001c001c001c
+0001c001c001c001c001c001c001c001c
+0001c001c001c001c001c001c001c001c
+0001c001c001c001c001c001c001c001c
+1001c001c001c001c001c001c001c001c
+000200020002000200020002000200020
+000200020002000200020002000200020
+000200020002000200020002000200020
+000200020002000200020002000200020
+000200020002000200020002000200020
+000200020002000200020002000200020
+000200020002000200020002000200020
+000200020002000200020002000200020
+00000000000a0000000a00000000000a0
+10000000000a0000000a00000000000a0
+000240024002400240024002400240024
+000240024002400240024002400240024
+000240024002400240024002400240024
+000240024002400240024002400240024
+000240024002400240024002400240024
+000240024002400240024002400240024
+000240024002400240024002400240024
+100240024002400240024002400240024
+000280028002800280028002800280028
+000280028002800280028002800280028
+000280028002800280028002800280028
+000280028002800280028002800280028
+000280028002800280028002800280028
+000280028002800280028002800280028
+000280028002800280028002800280028
+100280028002800280028002800280028
+0002c002c002c002c002c002c002c002c
+0002c002c002c002c002c002c002c002c
+0002c002c002c002c002c002c002c002c
+0002c002c002c002c002c002c002c002c
+0002c002c002c002c002c002c002c002c
+0002c002c002c002c002c002c002c002c
+0002c002c002c002c002c002c002c002c
+1002c002c002c002c002c002c002c002c
+000300030003000300030003000300030
+000300030003000300030003000300030
+000300030003000300030003000300030
+000300030003000300030003000300030
+000300030003000300030003000300030
+000300030003000300030003000300030
+000300030003000300030003000300030
+100300030003000300030003000300030
+000340034003400340034003400340034
+000340034003400340034003400340034
+000340034003400340034003400340034
+000340034003400340034003400340034
+000340034003400340034003400340034
+000340034003400340034003400340034
+000340034003400340034003400340034
+100340034003400340034003400340034
+000380038003800380038003800380038
+000380038003800380038003800380038
+000380038003800380038003800380038
+000380038003800380038003800380038
+000380038003800380038003800380038
+000380038003800380038003800380038
+000380038003800380038003800380038
+100380038003800380038003800380038
+0003c003c003c003c003c003c003c003c
+0003c003c003c003c003c003c003c003c
+0003c003c003c003c003c003c003c003c
+0003c003c003c003c003c003c003c003c
+0003c003c003c003c003c003c003c003c
+0003c003c003c003c003c003c003c003c
+0003c003c003c003c003c003c003c003c
+1003c003c003c003c003c003c003c003c
+000400040004000400040004000400040
+000400040004000400040004000400040
+000400040004000400040004000400040
+000400040004000400040004000400040
+000400040004000400040004000400040
+000400040004000400040004000400040
+000400040004000400040004000400040
+100400040004000400040004000400040
+000440044004400440044004400440044
+000440044004400440044004400440044
+000440044004400440044004400440044
+000440044004400440044004400440044
+000440044004400440044004400440044
+000440044004400440044004400440044
+000440044004400440044004400440044
+100440044004400440044004400440044
+000480048004800480048004800480048
+000480048004800480048004800480048
+000480048004800480048004800480048
+000480048004800480048004800480048
+000480048004800480048004800480048
+000480048004800480048004800480048
+000480048004800480048004800480048
+100480048004800480048004800480048
+0004c004c004c004c004c004c004c004c
+0004c004c004c004c004c004c004c004c
+0004c004c004c004c004c004c004c004c
+0004c004c004c004c004c004c004c004c
+0004c004c004c004c004c004c004c004c
+0004c004c004c004c004c004c004c004c
+0004c004c004c004c004c004c004c004c
+1004c004c004c004c004c004c004c004c
+000500050005000500050005000500050
+000500050005000500050005000500050
+000500050005000500050005000500050
+000500050005000500050005000500050
+000500050005000500050005000500050
+000500050005000500050005000500050
+000500050005000500050005000500050
+100500050005000500050005000500050
+000540054005400540054005400540054
+000540054005400540054005400540054
+000540054005400540054005400540054
+000540054005400540054005400540054
+000540054005400540054005400540054
+000540054005400540054005400540054
+000540054005400540054005400540054
+100540054005400540054005400540054
+000580058005800580058005800580058
+000580058005800580058005800580058
+000580058005800580058005800580058
+000580058005800580058005800580058
+000580058005800580058005800580058
+000580058005800580058005800580058
+000580058005800580058005800580058
+100580058005800580058005800580058
+0005c005c005c005c005c005c005c005c
+0005c005c005c005c005c005c005c005c
+0005c005c005c005c005c005c005c005c
+0005c005c005c005c005c005c005c005c
+0005c005c005c005c005c005c005c005c
+0005c005c005c005c005c005c005c005c
+0005c005c005c005c005c005c005c005c
+1005c005c005c005c005c005c005c005c
+000600060006000600060006000600060
+000600060006000600060006000600060
+000600060006000600060006000600060
+000600060006000600060006000600060
+000600060006000600060006000600060
+000600060006000600060006000600060
+000600060006000600060006000600060
+100600060006000600060006000600060
+000640064006400640064006400640064
+000640064006400640064006400640064
+000640064006400640064006400640064
+000640064006400640064006400640064
+000640064006400640064006400640064
+000640064006400640064006400640064
+000640064006400640064006400640064
+100640064006400640064006400640064
+000680068006800680068006800680068
+000680068006800680068006800680068
+000680068006800680068006800680068
+000680068006800680068006800680068
+000680068006800680068006800680068
+000680068006800680068006800680068
+000680068006800680068006800680068
+100680068006800680068006800680068
+0006c006c006c006c006c006c006c006c
+0006c006c006c006c006c006c006c006c
+0006c006c006c006c006c006c006c006c
+0006c006c006c006c006c006c006c006c
+0006c006c006c006c006c006c006c006c
+0006c006c006c006c006c006c006c006c
+0006c006c006c006c006c006c006c006c
+1006c006c006c006c006c006c006c006c
diff --git a/tests/cases/corners/meta.hex b/tests/cases/corners/meta.hex
new file mode 100644
index 0000000..afa02ec
--- /dev/null
+++ b/tests/cases/corners/meta.hex
@@ -0,0 +1,5 @@
+// generated by python3 model/gen_cases.py, do not edit
+206
+34
+2
+4
diff --git a/tests/cases/saturated_samples/exp.hex b/tests/cases/saturated_samples/exp.hex
new file mode 100644
index 0000000..2df6e36
--- /dev/null
+++ b/tests/cases/saturated_samples/exp.hex
@@ -0,0 +1,52 @@
+// generated by python3 model/gen_cases.py, do not edit
+70000000000000105
+60000fffe00000104
+00000000000000000
+00002000000000000
+00004000000000000
+00006000000000000
+00008000000000000
+0000a000000000000
+0000c000000000000
+0000e000000000000
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+10008000800080008
+60000ffff00000144
+00000000000000000
+00002000000000000
+00004000000000000
+00006000000000000
+00008000000000000
+0000a000000000000
+0000c000000000000
+0000e000000000000
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+00008000800080008
+10008000800080008
diff --git a/tests/cases/saturated_samples/expect.txt b/tests/cases/saturated_samples/expect.txt
new file mode 100644
index 0000000..426017c
--- /dev/null
+++ b/tests/cases/saturated_samples/expect.txt
@@ -0,0 +1 @@
+Generated by python3 model/gen_cases.py: one configuration, 8 x 1 px (width_beats 1), stride 1, then two frames of one row each: in beat 0, 6 and then 7 lanes of d = 1/16 px whose coordinates saturate, the rest d = 20 px in front of bound[0]; then 8191 beats of d = 10 px beyond the image width; dropped_samples 65534 (saturated flag clear) and 65535 (saturated flag set), the row-length flag set, no point, every plane invalid, every column 8; in.hex holds the repeated beat once and meta.hex says how often the testbench sends it
diff --git a/tests/cases/saturated_samples/in.hex b/tests/cases/saturated_samples/in.hex
new file mode 100644
index 0000000..ac80764
--- /dev/null
+++ b/tests/cases/saturated_samples/in.hex
@@ -0,0 +1,10 @@
+// generated by python3 model/gen_cases.py, do not edit
+401012666200000010001000000400640
+40980070005800466039a03000280001a
+500000000000000000000000019000e00
+201400140000100010001000100010001
+000a000a000a000a000a000a000a000a0
+100a000a000a000a000a000a000a000a0
+201400001000100010001000100010001
+000a000a000a000a000a000a000a000a0
+100a000a000a000a000a000a000a000a0
diff --git a/tests/cases/saturated_samples/meta.hex b/tests/cases/saturated_samples/meta.hex
new file mode 100644
index 0000000..dfb664b
--- /dev/null
+++ b/tests/cases/saturated_samples/meta.hex
@@ -0,0 +1,11 @@
+// generated by python3 model/gen_cases.py, do not edit
+9
+33
+2
+3
+4
+1
+1ffe
+7
+1
+1ffe
diff --git a/tests/cases/unstored/exp.hex b/tests/cases/unstored/exp.hex
index 08f02c6..c5f491d 100644
--- a/tests/cases/unstored/exp.hex
+++ b/tests/cases/unstored/exp.hex
@@ -1,6 +1,6 @@
 // generated by python3 model/gen_cases.py, do not edit
 70000000000000105
-6ffff000000000100
+6ffff000000000140
 00000000000000000
 00002000000000000
 00004000000000000
@@ -25,7 +25,7 @@
 00004000400040004
 00004000400040004
 10004000400040004
-6ffff000000000100
+6ffff000000000140
 00000000000000000
 00002000000000000
 00004000000000000

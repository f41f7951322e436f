--- a/tb/otranto_tb.sv
+++ b/tb/otranto_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [7:0] ADDR_PEAK_POWER = 8'h11;
   localparam logic [7:0] ADDR_RING_DROPS = 8'h12;
   localparam logic [7:0] ADDR_LANE_STATUS = 8'h20;
+  localparam logic [7:0] ADDR_REVISION = 8'h30;
 
   localparam logic [7:0] OP_WRITE = 8'h40;
   localparam logic [7:0] OP_READ = 8'h80;
@@ -32,6 +33,12 @@
   localparam logic [31:0] STATUS_LOADED = 32'h01;
   localparam logic [31:0] STATUS_SWEEP = 32'h02;
   localparam logic [31:0] STATUS_ENABLED = 32'h40;
+  localparam logic [31:0] FLAG_FFT_LATE = 32'h04;
+  localparam logic [31:0] FLAG_SCHED_LATE = 32'h08;
+  localparam logic [31:0] FLAG_CAND_OVERFLOW = 32'h10;
+  localparam logic [31:0] FLAG_TABLE_OVERFLOW = 32'h20;
+  localparam logic [31:0] STATUS_FLAGS = 32'h3C;
+  localparam logic [31:0] STATUS_READ_ONLY = 32'hFFFF_FFC3;
 
   // the core leaves reset on the second clk edge after rst_n rises and then sweeps for 576 cycles,
   // so a housekeeping request sees sweep_done from 578 cycles after the first edge
@@ -529,6 +536,9 @@
   logic [31:0] housekeeping_status = STATUS_SWEEP;
   logic [31:0] housekeeping_status_mask = 32'hFFFF_FFFF;
   logic [15:0] housekeeping_overrun = '0;
+  logic [31:0] hk_log_status [0:63];
+  logic [39:0] hk_log_time [0:63];
+  int unsigned hk_log_count = 0;
   bit sweep_edge_check = 1'b0;
   bit sweep_seen_before = 1'b0;
   bit sweep_seen_after = 1'b0;
@@ -550,6 +560,9 @@
     word3 = record_words[3];
     if (word0[47:32] !== 16'd0 || word1[31:16] !== 16'd0 || word1[15:0] !== 16'd0 || word2[23:0] !== 24'd0 || word3 !== 64'd0)
       fail($sformatf("housekeeping record %016h %016h %016h %016h has nonzero reserved or counter fields", word0, word1, word2, word3));
+    hk_log_status[hk_log_count % 64] = word0[31:0];
+    hk_log_time[hk_log_count % 64] = word2[63:24];
+    hk_log_count++;
     if (housekeeping_loose) begin
       housekeeping_loose_count++;
       return;
@@ -1565,6 +1578,506 @@
     check_register(ADDR_RECORDS, 32'd3, "RECORDS");
   endtask
 
+  // flag stimulus
+  // tone set 0 holds LANES + 17 tones, one more than the free lanes and the carrier table take, and
+  // set 1 holds 65, one more than the candidate memory
+  localparam int TONE_AMPLITUDE = 400;
+  localparam logic [31:0] TONE_THRESHOLD = 32'h0001_0000;
+
+  logic [31:0] tone_frames [0:1][0:1023];
+  int tone_counts [0:1];
+  int tone_set = 0;
+  int tone_next = 0;
+  bit flag_stream = 1'b0;
+  bit flag_paced = 1'b0;
+  int unsigned flag_sent = 0;
+  int unsigned flag_until = 0;
+  int flag_wait = 0;
+  logic [39:0] flag_first_stamp = '0;
+
+  task automatic build_tones(input int set, input int count);
+    real angle;
+    real re;
+    real im;
+    tone_counts[set] = count;
+    for (int n = 0; n < 1024; n++) begin
+      re = 0.0;
+      im = 0.0;
+      for (int k = 0; k < count; k++) begin
+        angle = 2.0 * 3.141592653589793 * ((7 + 15 * k) * n % 1024) / 1024.0 + 0.37 * k * k;
+        re += TONE_AMPLITUDE * $cos(angle);
+        im += TONE_AMPLITUDE * $sin(angle);
+      end
+      tone_frames[set][n] = {16'(int'(re)), 16'(int'(im))};
+    end
+  endtask
+
+  always @(negedge clk)
+    if (flag_stream) begin
+      if (flag_wait > 0) begin
+        smp_valid = 1'b0;
+        flag_wait--;
+      end else if (flag_sent < flag_until) begin
+        if (flag_sent % 1024 == 0)
+          tone_set = tone_next;
+        smp_valid = 1'b1;
+        smp_i = tone_frames[tone_set][flag_sent % 1024][31:16];
+        smp_q = tone_frames[tone_set][flag_sent % 1024][15:0];
+        flag_sent++;
+        flag_wait = 15;
+      end else
+        smp_valid = 1'b0;
+    end
+
+  // time_count runs free, so it numbers the core cycles in which samples are taken
+  always @(posedge clk)
+    if (flag_stream && smp_valid === 1'b1) begin
+      if (flag_sent == 1)
+        flag_first_stamp = time_count;
+      else if (flag_paced && time_count !== flag_first_stamp + 40'(16 * (flag_sent - 1)))
+        fail($sformatf("sample %0d taken at time %0d, off the 16-cycle grid from %0d", flag_sent - 1, time_count, flag_first_stamp));
+    end
+
+  function automatic logic [39:0] sample_stamp(input int unsigned index);
+    return flag_first_stamp + 40'(16 * index);
+  endfunction
+
+  task automatic stream_samples(input int unsigned count);
+    flag_until = count;
+    flag_stream = 1'b1;
+    while (flag_sent < count && !finished)
+      ring_idle(1);
+    ring_idle(2);
+  endtask
+
+  task automatic load_twiddle();
+    twiddle[255] = 'x;
+    $readmemh("tests/cases/twiddle.hex", twiddle);
+    if ($isunknown(twiddle[255]))
+      fail("tests/cases/twiddle.hex missing or short");
+    ring_write(ADDR_TW_PTR, 32'd0);
+    for (int k = 0; k < 256; k++)
+      ring_write(ADDR_TW_DATA, twiddle[k]);
+    ring_write(ADDR_CONTROL, 32'd2);
+    ring_idle(12);
+  endtask
+
+  task automatic start_stream(input int period, input int frames, input logic [31:0] threshold, input int set);
+    ring_write(ADDR_FRAME_PERIOD, period);
+    ring_write(ADDR_DET_FRAMES, frames);
+    ring_write(ADDR_DET_THRESHOLD, threshold);
+    tone_next = set;
+    flag_stream = 1'b0;
+    flag_sent = 0;
+    flag_until = 0;
+    flag_wait = 0;
+    ring_write(ADDR_CONTROL, 32'd3);
+    ring_idle(12);
+  endtask
+
+  task automatic wait_core_cycles(input int cycles);
+    longint unsigned end_cycle;
+    end_cycle = cycle + cycles;
+    while (cycle < end_cycle && !finished)
+      ring_idle(16);
+  endtask
+
+  // housekeeping records
+  task automatic wait_records(input int unsigned count, input string what);
+    int waited = 0;
+    while (hk_log_count < count && waited < 400) begin
+      ring_idle(1);
+      waited++;
+    end
+    if (hk_log_count < count)
+      fail($sformatf("%s: housekeeping record missing", what));
+  endtask
+
+  task automatic check_record_status(input int unsigned index, input logic [31:0] expected, input string what);
+    if (hk_log_status[index % 64] !== expected)
+      fail($sformatf("%s: housekeeping STATUS %08h, expected %08h", what, hk_log_status[index % 64], expected));
+  endtask
+
+  task automatic check_status_record(input logic [31:0] expected, input string what);
+    int unsigned seen;
+    seen = hk_log_count;
+    ring_write(ADDR_HOUSEKEEPING, random32());
+    wait_records(seen + 1, what);
+    check_record_status(seen, expected, what);
+  endtask
+
+  // core reset and the earliest clear
+  // a record requested first shows what the reset left, before any clear
+  task automatic core_reset_and_clear(input string what, input bit record_first);
+    int unsigned seen;
+    ring_idle(1);
+    wait_ns(3.0 + random_below(30));
+    rst_n = 1'b0;
+    wait_ns(160.0 + random_below(100));
+    rst_n = 1'b1;
+    flag_stream = 1'b0;
+    smp_valid = 1'b0;
+    repeat (2) @(posedge clk);
+    repeat (4) @(posedge ring_clk);
+    seen = hk_log_count;
+    if (record_first)
+      ring_write(ADDR_HOUSEKEEPING, 32'd0);
+    ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    ring_write(ADDR_HOUSEKEEPING, 32'd0);
+    wait_records(seen + 1 + record_first, what);
+    if (record_first)
+      check_record_status(seen, 32'd0, $sformatf("%s, record requested first", what));
+    check_record_status(seen + record_first, 32'd0, $sformatf("%s, record behind the earliest clear", what));
+    wait_sweep();
+    check_register(ADDR_STATUS, STATUS_SWEEP, what);
+    check_register(ADDR_REVISION, 32'd1, what);
+    check_register(ADDR_ID, id_value, what);
+  endtask
+
+  // writes that leave STATUS unchanged
+  task automatic check_idle_writes(input logic [31:0] status, input string what);
+    ring_write(ADDR_STATUS, 32'd0);
+    check_register(ADDR_STATUS, status, $sformatf("%s, after a write of zeros", what));
+    ring_write(ADDR_STATUS, STATUS_READ_ONLY);
+    check_register(ADDR_STATUS, status, $sformatf("%s, after a write of the read-only bits", what));
+    ring_write(ADDR_STATUS, STATUS_FLAGS & ~status);
+    check_register(ADDR_STATUS, status, $sformatf("%s, after a write of the clear flags", what));
+  endtask
+
+  // status flags run
+  task automatic flag_stage(input int kind);
+    string name;
+    logic [31:0] flags;
+    logic [31:0] clears;
+    logic [31:0] status;
+    logic [31:0] busy;
+    name = kind == 0 ? "fft_late" : kind == 1 ? "sched_late" : kind == 2 ? "table_overflow" : "cand_overflow";
+    core_reset_and_clear($sformatf("core reset before %s", name), 1'b0);
+    load_twiddle();
+    busy = '0;
+    case (kind)
+      // frame 1 starts in the transform of frame 0, and no search comes before frame 15
+      0: begin
+        start_stream(1024, 15, 32'hFFFF_FFFF, 0);
+        stream_samples(1024 + 8);
+        flags = FLAG_FFT_LATE;
+      end
+      // frame 1 starts after the transform of frame 0 ends (sample 1,733) and before its search ends (1,798)
+      1: begin
+        start_stream(1760, 1, 32'hFFFF_FFFF, 0);
+        stream_samples(1760 + 8);
+        flags = FLAG_SCHED_LATE;
+      end
+      // the lanes take the first tones, 16 more fill the table and the last finds it full
+      2: begin
+        start_stream(2000, 1, TONE_THRESHOLD, 0);
+        stream_samples(2000 + 8);
+        flags = FLAG_TABLE_OVERFLOW;
+        busy = (32'd1 << lanes) - 1;
+        check_register(ADDR_CAND_COUNT, tone_counts[0], "candidates of the table_overflow frame");
+      end
+      default: begin
+        start_stream(2000, 1, TONE_THRESHOLD, 1);
+        stream_samples(1024);
+        wait_core_cycles(16000);
+        flags = FLAG_CAND_OVERFLOW | FLAG_TABLE_OVERFLOW;
+        check_register(ADDR_CAND_COUNT, 32'd64, "candidates of the cand_overflow frame");
+      end
+    endcase
+    wait_core_cycles(200);
+    status = STATUS_LOADED | STATUS_SWEEP | STATUS_ENABLED | flags | busy << 16;
+    check_register(ADDR_STATUS, status, $sformatf("%s set by its cause", name));
+    check_status_record(status, $sformatf("%s before its clear", name));
+    check_idle_writes(status, name);
+    // cand_overflow alone is cleared, so that table_overflow meets the next core reset
+    clears = kind == 3 ? FLAG_CAND_OVERFLOW : flags;
+    for (int bit_index = 5; bit_index >= 2; bit_index--)
+      if (clears[bit_index]) begin
+        ring_write(ADDR_STATUS, 32'd1 << bit_index);
+        status[bit_index] = 1'b0;
+        check_register(ADDR_STATUS, status, $sformatf("%s after a write of STATUS bit %0d", name, bit_index));
+      end
+    check_status_record(status, $sformatf("%s after its clear", name));
+    check_register(ADDR_ID, id_value, $sformatf("ID after the %s stage", name));
+  endtask
+
+  task automatic run_status_flags();
+    int unsigned seen;
+    logic [31:0] status;
+    logic [31:0] value;
+    time_free = 1'b1;
+    idle_random = 1'b1;
+    housekeeping_loose = 1'b1;
+    watchdog_ns = 6.0e6;
+    power_up();
+    build_tones(0, lanes + 17);
+    build_tones(1, 65);
+
+    // identification and writes with no flag set
+    check_register(ADDR_REVISION, 32'd1, "REVISION after power-up");
+    check_register(ADDR_ID, 32'h0A5A_0000 + lanes, "ID after power-up");
+    wait_sweep();
+    check_idle_writes(STATUS_SWEEP, "no flag set");
+    ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    check_register(ADDR_STATUS, STATUS_SWEEP, "no flag set, after a write of ones");
+    ring_write(ADDR_REVISION, 32'd0);
+    check_register(ADDR_REVISION, 32'd1, "REVISION after a write of zeros");
+    ring_write(ADDR_REVISION, 32'hFFFF_FFFF);
+    check_register(ADDR_REVISION, 32'd1, "REVISION after a write of ones");
+    check_register(ADDR_ID, id_value, "ID after writes to STATUS and REVISION");
+    check_register(8'h2F, 32'd0, "unused address below REVISION");
+    check_register(8'h31, 32'd0, "unused address above REVISION");
+
+    for (int kind = 0; kind < 4; kind++)
+      flag_stage(kind);
+
+    // all four flags, with frame 1 in the transform and the search of frame 0, whose late decision
+    // assigns no lane
+    core_reset_and_clear("core reset with table_overflow set", 1'b1);
+    load_twiddle();
+    start_stream(1024, 1, TONE_THRESHOLD, 1);
+    stream_samples(1024 + 8);
+    wait_core_cycles(16000);
+    status = STATUS_LOADED | STATUS_SWEEP | STATUS_ENABLED | STATUS_FLAGS;
+    check_register(ADDR_STATUS, status, "all four flags");
+
+    // a clear between two housekeeping requests, as back-to-back frames
+    seen = hk_log_count;
+    ring_write(ADDR_HOUSEKEEPING, 32'd0);
+    ring_write(ADDR_STATUS, FLAG_FFT_LATE);
+    ring_write(ADDR_HOUSEKEEPING, 32'd0);
+    wait_records(seen + 2, "records around a clear");
+    check_record_status(seen, status, "record requested before the clear");
+    status = status & ~FLAG_FFT_LATE;
+    check_record_status(seen + 1, status, "record requested after the clear");
+    check_register(ADDR_STATUS, status, "after a clear between two records");
+
+    // write-back of the value read
+    ring_read(ADDR_STATUS, value);
+    if (value !== status)
+      fail($sformatf("STATUS %08h, expected %08h", value, status));
+    ring_write(ADDR_STATUS, value);
+    status = STATUS_LOADED | STATUS_SWEEP | STATUS_ENABLED;
+    check_register(ADDR_STATUS, status, "after writing back the value read");
+
+    // frame 3 starts in the transform and the search of frame 2, so the read sees the late flags and
+    // the overflows come after it, before the write-back
+    stream_samples(3072 + 8);
+    ring_read(ADDR_STATUS, value);
+    if (value !== (status | FLAG_FFT_LATE | FLAG_SCHED_LATE))
+      fail($sformatf("STATUS %08h before the search of frame 2 ends, expected %08h", value, status | FLAG_FFT_LATE | FLAG_SCHED_LATE));
+    wait_core_cycles(16000);
+    check_register(ADDR_STATUS, status | STATUS_FLAGS, "flags between the read and the write-back");
+    ring_write(ADDR_STATUS, value);
+    status = status | FLAG_CAND_OVERFLOW | FLAG_TABLE_OVERFLOW;
+    check_register(ADDR_STATUS, status, "after writing back a value read before two events");
+    check_status_record(status, "record after the write-back");
+
+    // core reset with flags set
+    core_reset_and_clear("core reset with two flags set", 1'b1);
+  endtask
+
+  // status meet run
+  // with FRAME_PERIOD 1024 each odd frame starts in the transform and the search of the even frame
+  // before it, which raises fft_late and sched_late, and the search raises cand_overflow once with
+  // tone set 1 or its late decision table_overflow once with set 0, all timed from the even frame's
+  // last sample
+  // a write queued while clk is held executes a fixed number of cycles after the restart, and a
+  // record's time field gives the cycle of its request, so the ports alone place and observe a cycle
+  localparam int MEET_COARSE = 0;
+  localparam int MEET_SEARCH = 1;
+  localparam int MEET_TESTS = 2;
+  localparam int MEET_DONE = 5;
+  localparam int NONE = -1000000;
+
+  logic [39:0] write_latency = '0;
+  int meet_step [0:3];
+  int meet_low [0:3];
+  int meet_high [0:3];
+  int meet_results [0:3][0:2];
+  logic [31:0] meet_flags [0:3] = '{FLAG_FFT_LATE, FLAG_SCHED_LATE, FLAG_TABLE_OVERFLOW, FLAG_CAND_OVERFLOW};
+  string meet_names [0:3] = '{"fft_late", "sched_late", "table_overflow", "cand_overflow"};
+
+  // clk stops low after the falling edge at which time_count becomes stamp
+  task automatic hold_clock_at(input logic [39:0] stamp, input string what);
+    if (time_count + 40'd2 > stamp) begin
+      fail($sformatf("%s: time %0d has passed, now %0d", what, stamp, time_count));
+      return;
+    end
+    while (time_count != stamp - 40'd1) begin
+      @(negedge clk);
+      #1ps;
+    end
+    clk_hold = 1'b1;
+    @(negedge clk);
+    #1ps;
+    if (time_count !== stamp)
+      fail($sformatf("%s: clk held at time %0d, not %0d", what, time_count, stamp));
+  endtask
+
+  // a write that executes in the core cycle whose time_count is stamp
+  task automatic placed_write(input logic [7:0] address, input logic [31:0] data, input logic [39:0] stamp, input string what);
+    hold_clock_at(stamp - write_latency, what);
+    ring_write(address, data);
+    ring_idle(8);
+    clk_hold = 1'b0;
+  endtask
+
+  task automatic measure_write_latency();
+    int unsigned seen;
+    logic [39:0] stamp;
+    logic [39:0] latency;
+    for (int trial = 0; trial < 3; trial++) begin
+      ring_idle(12 + random_below(8));
+      seen = hk_log_count;
+      stamp = time_count + 40'd20;
+      hold_clock_at(stamp, "write latency");
+      ring_write(ADDR_HOUSEKEEPING, 32'd0);
+      ring_idle(8 + trial);
+      clk_hold = 1'b0;
+      wait_records(seen + 1, "write latency");
+      latency = hk_log_time[seen % 64] - 40'd1 - stamp;
+      if (trial > 0 && latency != write_latency)
+        fail($sformatf("a held write ran %0d cycles after the restart, before %0d", latency, write_latency));
+      write_latency = latency;
+    end
+    if (write_latency < 2 || write_latency > 16)
+      fail($sformatf("a held write ran %0d cycles after the restart", write_latency));
+    note($sformatf("a write queued while clk is held executes %0d cycles after clk restarts", write_latency));
+  endtask
+
+  // the cycles of a record stream that do and do not show the flag narrow its event
+  task automatic narrow_event(input int flag, input int unsigned first, input logic [39:0] mark);
+    int offset;
+    for (int unsigned index = first; index < hk_log_count; index++) begin
+      offset = int'(hk_log_time[index % 64] - 40'd1 - mark);
+      if ((hk_log_status[index % 64] & meet_flags[flag]) != 0) begin
+        if (offset < meet_high[flag])
+          meet_high[flag] = offset;
+      end else if (offset > meet_low[flag])
+        meet_low[flag] = offset;
+    end
+    if (meet_low[flag] >= meet_high[flag])
+      fail($sformatf("%s shown in a record of cycle %0d and not in one of cycle %0d", meet_names[flag], meet_high[flag], meet_low[flag]));
+  endtask
+
+  // one step for one flag at its event of this period
+  task automatic meet_action(input int flag, input logic [39:0] mark);
+    int unsigned seen;
+    int unsigned sent;
+    int unsigned done;
+    int step;
+    int middle;
+    int offset;
+    logic [31:0] value;
+    logic [31:0] bit_mask;
+    bit_mask = meet_flags[flag];
+    step = meet_step[flag];
+    seen = hk_log_count;
+    if (step == MEET_COARSE) begin
+      // requests back to back until a record shows the flag
+      sent = 0;
+      done = seen;
+      while (meet_high[flag] == -NONE && sent < 1000 && !finished) begin
+        ring_write(ADDR_HOUSEKEEPING, 32'd0);
+        sent++;
+        narrow_event(flag, done, mark);
+        done = hk_log_count;
+      end
+      ring_idle(12);
+      wait_records(seen + sent, "record stream");
+      narrow_event(flag, done, mark);
+      if (meet_low[flag] == NONE || meet_high[flag] - meet_low[flag] > 64)
+        fail($sformatf("%s: records of cycles %0d and %0d bound its event", meet_names[flag], meet_low[flag], meet_high[flag]));
+      meet_step[flag] = MEET_SEARCH;
+    end else if (step == MEET_SEARCH) begin
+      middle = (meet_low[flag] + meet_high[flag]) / 2;
+      placed_write(ADDR_HOUSEKEEPING, 32'd0, mark + 40'(middle), $sformatf("%s probe", meet_names[flag]));
+      wait_records(seen + 1, "placed record");
+      offset = int'(hk_log_time[seen % 64] - 40'd1 - mark);
+      if (offset != middle)
+        fail($sformatf("%s: a placed request ran at cycle %0d, not %0d", meet_names[flag], offset, middle));
+      narrow_event(flag, seen, mark);
+    end else begin
+      // a clear one cycle before, in and one cycle after the event's cycle
+      offset = step - MEET_TESTS - 1;
+      placed_write(ADDR_STATUS, bit_mask, mark + 40'(meet_high[flag] + offset), $sformatf("%s clear", meet_names[flag]));
+      ring_idle(8);
+      ring_read(ADDR_STATUS, value);
+      meet_results[flag][offset + 1] = (value & bit_mask) != 0;
+      if ((value & bit_mask) !== (offset <= 0 ? bit_mask : 32'd0))
+        fail($sformatf("%s %0d after a clear %0d cycles from its event's cycle, expected %0d",
+                       meet_names[flag], (value & bit_mask) != 0, offset, offset <= 0));
+      meet_step[flag] = step + 1;
+    end
+    if (meet_step[flag] == MEET_SEARCH && meet_high[flag] - meet_low[flag] == 1)
+      meet_step[flag] = MEET_TESTS;
+    if (meet_step[flag] == MEET_DONE)
+      note($sformatf("%s comes %0d cycles after the even frame's last sample; clears at -1, 0 and +1 cycles from it leave %0d %0d %0d",
+                     meet_names[flag], meet_high[flag], meet_results[flag][0], meet_results[flag][1], meet_results[flag][2]));
+    // the table overflows of a 65-tone search go on for some hundred cycles after cand_overflow
+    wait_core_cycles(1000);
+    ring_write(ADDR_STATUS, STATUS_FLAGS);
+    check_read(ADDR_STATUS, 32'd0, STATUS_FLAGS, $sformatf("flags cleared after a step of %s", meet_names[flag]));
+  endtask
+
+  task automatic run_status_meet();
+    int late;
+    int overflow;
+    int unsigned mark;
+    time_free = 1'b1;
+    idle_random = 1'b1;
+    housekeeping_loose = 1'b1;
+    watchdog_ns = 9.0e6;
+    power_up();
+    build_tones(0, lanes + 17);
+    build_tones(1, 65);
+    wait_sweep();
+    load_twiddle();
+    measure_write_latency();
+    for (int flag = 0; flag < 4; flag++) begin
+      meet_step[flag] = MEET_COARSE;
+      meet_low[flag] = NONE;
+      meet_high[flag] = -NONE;
+    end
+
+    start_stream(1024, 1, TONE_THRESHOLD, 0);
+    flag_paced = 1'b1;
+    flag_until = 32'hFFFF_FFFF;
+    flag_stream = 1'b1;
+
+    // period 0 fills the carrier table
+    late = 0;
+    overflow = 2;
+    for (int period = 0; period < 40 && (late < 2 || overflow < 4) && !finished; period++) begin
+      mark = 2048 * period + 1023;
+      while (flag_sent < mark - 6 && !finished)
+        ring_idle(1);
+      if (period == 0) begin
+        wait_core_cycles(16000);
+        ring_write(ADDR_STATUS, STATUS_FLAGS);
+        check_read(ADDR_STATUS, 32'd0, STATUS_FLAGS, "flags cleared after the first period");
+        continue;
+      end
+      if (late < 2) begin
+        meet_action(late, sample_stamp(mark));
+        if (meet_step[late] == MEET_DONE)
+          late++;
+      end
+      if (overflow < 4) begin
+        meet_action(overflow, sample_stamp(mark));
+        if (meet_step[overflow] == MEET_DONE) begin
+          overflow++;
+          tone_next = 1;
+        end
+      end
+    end
+    if (late < 2 || overflow < 4)
+      fail("the meetings of clears and events did not finish in 40 periods");
+    flag_stream = 1'b0;
+    ring_write(ADDR_CONTROL, 32'd2);
+  endtask
+
   // main
   initial begin
     if (!$value$plusargs("case=%s", case_name))
@@ -1590,6 +2103,8 @@
       "records": run_records();
       "resets": run_resets();
       "registers": run_registers();
+      "status_flags": run_status_flags();
+      "status_meet": run_status_meet();
       default: run_model();
     endcase
     ring_idle(8);

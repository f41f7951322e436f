module otranto_tb;

  localparam int MAX_LANES = 10;
  localparam int MAX_SAMPLES = 1 << 19;
  localparam int MAX_RING = 1 << 14;
  localparam int MAX_RECORDS = 512;
  localparam int MAX_GAPS = 1024;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_TW_PTR = 8'h03;
  localparam logic [7:0] ADDR_TW_DATA = 8'h04;
  localparam logic [7:0] ADDR_FRAME_PERIOD = 8'h05;
  localparam logic [7:0] ADDR_DET_FRAMES = 8'h06;
  localparam logic [7:0] ADDR_DET_THRESHOLD = 8'h07;
  localparam logic [7:0] ADDR_CAPTURE = 8'h08;
  localparam logic [7:0] ADDR_PLL_GAINS = 8'h09;
  localparam logic [7:0] ADDR_OVERRUN = 8'h0A;
  localparam logic [7:0] ADDR_RECORDS = 8'h0B;
  localparam logic [7:0] ADDR_REACQ = 8'h0C;
  localparam logic [7:0] ADDR_REPLAY = 8'h0D;
  localparam logic [7:0] ADDR_HOUSEKEEPING = 8'h0E;
  localparam logic [7:0] ADDR_CAND_COUNT = 8'h0F;
  localparam logic [7:0] ADDR_PEAK_BIN = 8'h10;
  localparam logic [7:0] ADDR_PEAK_POWER = 8'h11;
  localparam logic [7:0] ADDR_RING_DROPS = 8'h12;
  localparam logic [7:0] ADDR_LANE_STATUS = 8'h20;
  localparam logic [7:0] ADDR_REVISION = 8'h30;
  localparam logic [31:0] REVISION_VALUE = 32'd3;

  localparam logic [7:0] OP_WRITE = 8'h40;
  localparam logic [7:0] OP_READ = 8'h80;

  localparam logic [31:0] STATUS_LOADED = 32'h01;
  localparam logic [31:0] STATUS_SWEEP = 32'h02;
  localparam logic [31:0] STATUS_ENABLED = 32'h40;
  localparam logic [31:0] FLAG_FFT_LATE = 32'h04;
  localparam logic [31:0] FLAG_SCHED_LATE = 32'h08;
  localparam logic [31:0] FLAG_CAND_OVERFLOW = 32'h10;
  localparam logic [31:0] FLAG_TABLE_OVERFLOW = 32'h20;
  localparam logic [31:0] STATUS_FLAGS = 32'h3C;
  localparam logic [31:0] STATUS_READ_ONLY = 32'hFFFF_FFC3;

  // the core leaves reset on the second clk edge after rst_n rises and then sweeps for 576 cycles,
  // so a housekeeping request sees sweep_done from 578 cycles after the first edge
  localparam int SWEEP_SEEN = 578;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic [39:0] time_count = '0;
  logic rec_valid;
  logic [63:0] rec_data;
  logic rec_last;
  logic rec_ready = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  otranto dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .time_count(time_count),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(rec_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out()
  );

  // lane count from ID, so that the testbench follows the design's LANES
  int lanes = 0;
  logic [31:0] id_value = '0;

  // run control
  string case_name = "";
  string run_name = "";
  int unsigned seed = 1;
  real period_ns = 7.843;
  int ring_phase_ps = 0;
  bit clk_hold = 1'b0;
  int errors = 0;
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic fail(input string text);
    if (finished)
      return;
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
    finish_run();
  endtask

  task automatic note(input string text);
    $display("at %0.1f ns: %s", $realtime, text);
  endtask

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random32() % limit;
  endfunction

  // clocks
  longint unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // variable waits are made of constant steps, since a variable delay ahead of a write to a clock
  // or reset would make the simulator evaluate the clocked logic in every pass of its scheduling loop
  task automatic wait_ns(input real ns);
    int ps;
    ps = int'($floor(ns * 1000.0 + 0.5));
    repeat (ps / 1000)
      #1ns;
    repeat (ps % 1000 / 10)
      #10ps;
    repeat (ps % 10)
      #1ps;
  endtask

  // the clock processes wait only for constant delays, so that the simulator can evaluate the
  // design's clocked logic once per edge; clk is therefore built for the specification's period
  localparam int CLK_HIGH_PS = 3922;
  localparam int CLK_LOW_PS = 3921;
  bit clocks_on = 1'b0;

  task automatic start_clocks();
    if (int'($floor(period_ns * 1000.0 + 0.5)) != CLK_HIGH_PS + CLK_LOW_PS) begin
      fail($sformatf("clk is built for a period of %0d ps, and %0.3f ns was asked for", CLK_HIGH_PS + CLK_LOW_PS, period_ns));
    end
    clocks_on = 1'b1;
  endtask

  initial begin
    wait (clocks_on);
    forever begin
      #(CLK_LOW_PS * 1ps);
      clk = 1'b1;
      #(CLK_HIGH_PS * 1ps);
      clk = 1'b0;
      if (clk_hold)
        wait (!clk_hold);
    end
  end

  initial begin
    wait (clocks_on);
    wait_ns(ring_phase_ps / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #20.0;
      ring_clk = 1'b0;
      #20.0;
    end
  end

  // watchdog
  real watchdog_ns = 1.0e6;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        watchdog_report();
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    end
  end

  // ring driver, used by one process at a time
  bit idle_random = 1'b0;

  // inputs change on the falling edge, away from the edge that samples them
  task automatic ring_byte(input logic [7:0] value, input logic frame);
    @(negedge ring_clk);
    ring_in = value;
    ring_in_frame = frame;
    @(posedge ring_clk);
  endtask

  // idle, frame and read-pair requests are run by the ring process below, so that the simulator
  // builds their code once instead of once for every call
  localparam int RING_IDLE = 1;
  localparam int RING_FRAME = 2;
  localparam int RING_READ_PAIR = 3;

  int ring_request = 0;
  int request_cycles = 0;
  logic [7:0] request_command = '0;
  logic [7:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] request_first = '0;
  logic [31:0] request_value = '0;

  task automatic ring_run(input int request);
    ring_request = request;
    wait (ring_request == 0);
  endtask

  task automatic ring_idle(input int cycles);
    request_cycles = cycles;
    ring_run(RING_IDLE);
  endtask

  // frames sent between these two wait in the ring queue, with clk stopped after a falling edge
  task automatic stop_core_clock();
    @(negedge clk);
    clk_hold = 1'b1;
    @(posedge ring_clk);
  endtask

  task automatic restart_core_clock();
    ring_idle(4);
    clk_hold = 1'b0;
    ring_idle(30);
  endtask

  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data);
    request_command = command;
    request_address = address;
    request_data = data;
    ring_run(RING_FRAME);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_frame(OP_WRITE, address, data);
  endtask

  // ring forwarding monitor
  bit ring_monitor_on = 1'b0;
  logic [7:0] ring_previous_in = '0;
  logic ring_previous_frame = 1'b0;
  int ring_position = 6;
  int ring_awake = 0;
  bit frame_taken = 1'b0;
  bit frame_read = 1'b0;
  logic [31:0] ring_capture = '0;
  logic [31:0] ring_read_data = '0;
  int unsigned ring_reads_seen = 0;
  int unsigned ring_frames_seen = 0;

  task automatic check_ring_output();
    logic [7:0] expected;
    if (ring_out_frame !== ring_previous_frame)
      fail($sformatf("ring_out_frame %b, ring_in_frame one cycle earlier %b", ring_out_frame, ring_previous_frame));
    if (ring_previous_frame)
      ring_position = 0;
    else if (ring_position < 6)
      ring_position++;
    expected = ring_previous_in;
    if (ring_position == 0) begin
      expected = {ring_previous_in[7:6], ring_previous_in[5:0] - 6'd1};
      frame_taken = ring_previous_in[5:0] == 6'd0 && (ring_previous_in[7:6] == 2'b01 || ring_previous_in[7:6] == 2'b10);
      frame_read = frame_taken && ring_previous_in[7:6] == 2'b10;
      ring_frames_seen++;
    end else if (ring_position >= 2 && ring_position <= 5 && frame_read) begin
      expected = ring_out;
      ring_capture = {ring_capture[23:0], ring_out};
      if (ring_position == 5) begin
        ring_read_data = ring_capture;
        ring_reads_seen++;
      end
    end
    if (ring_out !== expected)
      fail($sformatf("ring_out %02h at frame byte %0d, expected %02h", ring_out, ring_position, expected));
  endtask

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_awake = 0;
      ring_position = 6;
      if (ring_monitor_on && (ring_out !== 8'h00 || ring_out_frame !== 1'b0))
        fail("ring outputs not low in ring reset");
    end else begin
      if (ring_awake < 8)
        ring_awake++;
      if (ring_monitor_on && ring_awake >= 4)
        check_ring_output();
      else
        ring_position = 6;
    end
    ring_previous_in = ring_in;
    ring_previous_frame = ring_in_frame;
  end

  // ring process
  task automatic send_idle(input int cycles);
    repeat (cycles)
      if (!idle_random && ring_in === 8'h00 && ring_in_frame === 1'b0)
        @(posedge ring_clk);
      else
        ring_byte(idle_random ? 8'(random32()) : 8'h00, 1'b0);
  endtask

  task automatic send_frame(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data);
    ring_byte(command, 1'b1);
    ring_byte(address, 1'b0);
    ring_byte(data[31:24], 1'b0);
    ring_byte(data[23:16], 1'b0);
    ring_byte(data[15:8], 1'b0);
    ring_byte(data[7:0], 1'b0);
  endtask

  // posted reads
  task automatic send_read_pair(input logic [7:0] address, output logic [31:0] first, output logic [31:0] value);
    int unsigned seen;
    seen = ring_reads_seen;
    send_frame(OP_READ, address, random32());
    send_idle(1);
    if (ring_reads_seen == seen) begin
      send_idle(2);
      if (ring_reads_seen == seen)
        fail($sformatf("read frame of %02h not seen on ring_out", address));
    end
    first = ring_read_data;
    send_idle(24);
    seen = ring_reads_seen;
    send_frame(OP_READ, address, random32());
    send_idle(1);
    if (ring_reads_seen == seen) begin
      send_idle(2);
      if (ring_reads_seen == seen)
        fail($sformatf("second read frame of %02h not seen on ring_out", address));
    end
    value = ring_read_data;
  endtask

  initial
    forever begin
      wait (ring_request != 0);
      case (ring_request)
        RING_IDLE: send_idle(request_cycles);
        RING_FRAME: send_frame(request_command, request_address, request_data);
        default: send_read_pair(request_address, request_first, request_value);
      endcase
      ring_request = 0;
    end

  task automatic ring_read_pair(input logic [7:0] address, output logic [31:0] first, output logic [31:0] value);
    request_address = address;
    ring_run(RING_READ_PAIR);
    first = request_first;
    value = request_value;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] first;
    ring_read_pair(address, first, value);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under %08h", what, address, value, expected, mask));
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    check_read(address, expected, 32'hFFFF_FFFF, what);
  endtask

  // sample driver
  bit time_free = 1'b0;
  int unsigned samples_driven = 0;
  longint unsigned first_sample_cycle = 0;
  realtime first_sample_time = 0;
  realtime last_sample_time = 0;

  always @(negedge clk)
    if (time_free)
      time_count = time_count + 40'd1;

  // one sample offered for one cycle, then spacing - 1 idle cycles
  task automatic drive_sample(input logic [31:0] value, input logic [39:0] stamp, input int spacing);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_i = value[31:16];
    smp_q = value[15:0];
    if (!time_free)
      time_count = stamp;
    repeat (spacing - 1) begin
      @(negedge clk);
      smp_valid = 1'b0;
    end
  endtask

  task automatic end_samples();
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic core_samples(input int count, input int spacing);
    for (int n = 0; n < count; n++)
      drive_sample({16'(random32() % 512 - 256), 16'(random32() % 512 - 256)}, 40'd0, spacing);
    end_samples();
  endtask

  // record monitor
  bit record_monitor_on = 1'b0;
  int ready_low_256 = 0;
  bit ready_direct = 1'b0;
  int unsigned ready_state = 32'h2545_F491;
  logic ready_next = 1'b1;
  logic [63:0] record_words [0:3];
  int record_index = 0;
  bit record_held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  int unsigned words_taken = 0;
  int unsigned records_whole = 0;
  int unsigned records_cut = 0;
  int unsigned records_since_reset = 0;
  int core_awake = 0;
  bit core_held = 1'b1;
  logic [39:0] release_stamp = '0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      core_held = 1'b1;
    else if (core_held) begin
      core_held = 1'b0;
      release_stamp = time_count;
    end
    if (rst_n !== 1'b1) begin
      core_awake = 0;
      if (record_monitor_on && rec_valid !== 1'b0)
        fail("rec_valid not low in core reset");
      if (record_index != 0)
        records_cut++;
      record_index = 0;
      record_held = 1'b0;
      records_since_reset = 0;
      housekeeping_flush();
    end else begin
      if (core_awake < 8)
        core_awake++;
      if (record_monitor_on)
        check_record_port();
    end
    if (ready_low_256 == 0)
      ready_next = 1'b1;
    else begin
      ready_state ^= ready_state << 13;
      ready_state ^= ready_state >> 17;
      ready_state ^= ready_state << 5;
      ready_next = int'(ready_state[7:0]) >= ready_low_256;
    end
  end

  always @(negedge clk)
    if (!ready_direct)
      rec_ready = ready_next;

  task automatic check_record_port();
    if ($isunknown(rec_valid))
      fail("rec_valid unknown");
    if (record_held && (rec_valid !== 1'b1 || rec_data !== held_data || rec_last !== held_last))
      fail($sformatf("record word not held while rec_ready low: valid %b data %016h last %b, held %016h %b", rec_valid, rec_data, rec_last, held_data, held_last));
    if (rec_valid === 1'b1 && rec_ready === 1'b1)
      take_word();
    record_held = rec_valid === 1'b1 && rec_ready !== 1'b1;
    held_data = rec_data;
    held_last = rec_last;
  endtask

  task automatic take_word();
    words_taken++;
    if ($isunknown(rec_data) || $isunknown(rec_last))
      fail($sformatf("record word unknown: %016h last %b", rec_data, rec_last));
    record_words[record_index] = rec_data;
    if (record_index == 0 && (rec_data[63:56] !== 8'hA5 || rec_data[55:52] !== 4'd4))
      fail($sformatf("record word 0 %016h has no marker and word count", rec_data));
    if (rec_last !== (record_index == 3))
      fail($sformatf("rec_last %b on record word %0d", rec_last, record_index));
    if (record_index == 3) begin
      record_index = 0;
      records_whole++;
      records_since_reset++;
      record_done();
    end else
      record_index++;
  endtask

  task automatic record_done();
    if (record_words[0][51:48] == 4'd15)
      check_housekeeping();
    else
      check_burst_record();
  endtask

  // housekeeping expectations
  bit housekeeping_loose = 1'b0;
  int unsigned housekeeping_loose_count = 0;
  int unsigned housekeeping_requested = 0;
  int unsigned housekeeping_checked = 0;
  logic [39:0] housekeeping_window_low [0:15];
  logic [39:0] housekeeping_window_high [0:15];
  int unsigned housekeeping_sent_at_request [0:15];
  int unsigned housekeeping_sent_slack = 1;
  logic [31:0] housekeeping_status = STATUS_SWEEP;
  logic [31:0] housekeeping_status_mask = 32'hFFFF_FFFF;
  logic [15:0] housekeeping_overrun = '0;
  logic [31:0] hk_log_status [0:63];
  logic [39:0] hk_log_time [0:63];
  int unsigned hk_log_count = 0;
  bit sweep_edge_check = 1'b0;
  bit sweep_seen_before = 1'b0;
  bit sweep_seen_after = 1'b0;
  int sweep_offset = 0;

  task automatic housekeeping_flush();
    housekeeping_checked = housekeeping_requested;
  endtask

  task automatic check_housekeeping();
    int slot;
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] word2;
    logic [63:0] word3;
    word0 = record_words[0];
    word1 = record_words[1];
    word2 = record_words[2];
    word3 = record_words[3];
    if (word0[47:32] !== 16'd0 || word1[31:16] !== 16'd0 || word1[15:0] !== 16'd0 || word2[23:0] !== 24'd0 || word3 !== 64'd0)
      fail($sformatf("housekeeping record %016h %016h %016h %016h has nonzero reserved or counter fields", word0, word1, word2, word3));
    hk_log_status[hk_log_count % 64] = word0[31:0];
    hk_log_time[hk_log_count % 64] = word2[63:24];
    hk_log_count++;
    if (housekeeping_loose) begin
      housekeeping_loose_count++;
      return;
    end
    if (housekeeping_checked == housekeeping_requested) begin
      fail($sformatf("housekeeping record %016h %016h %016h with no request", word0, word1, word2));
      return;
    end
    slot = housekeeping_checked % 16;
    housekeeping_checked++;
    if ((word0[31:0] & housekeeping_status_mask) !== (housekeeping_status & housekeeping_status_mask))
      fail($sformatf("housekeeping STATUS %08h, expected %08h", word0[31:0], housekeeping_status));
    if (sweep_edge_check) begin
      sweep_offset = int'(word2[63:24] - release_stamp);
      if (word0[1] !== (sweep_offset >= SWEEP_SEEN))
        fail($sformatf("sweep_done %b in a housekeeping request %0d cycles after the core reset's release",
                       word0[1], sweep_offset));
      if (sweep_offset == SWEEP_SEEN - 1)
        sweep_seen_before = 1'b1;
      if (sweep_offset == SWEEP_SEEN)
        sweep_seen_after = 1'b1;
    end
    if (word1[63:48] !== housekeeping_overrun)
      fail($sformatf("housekeeping OVERRUN %0d, expected %0d", word1[63:48], housekeeping_overrun));
    if (word1[47:32] < housekeeping_sent_at_request[slot] || word1[47:32] > housekeeping_sent_at_request[slot] + housekeeping_sent_slack)
      fail($sformatf("housekeeping records sent %0d, %0d were sent before the request", word1[47:32], housekeeping_sent_at_request[slot]));
    if (word2[63:24] < housekeeping_window_low[slot] || word2[63:24] > housekeeping_window_high[slot])
      fail($sformatf("housekeeping time %0d outside the request window %0d to %0d", word2[63:24], housekeeping_window_low[slot], housekeeping_window_high[slot]));
  endtask

  // the access lands within six ring_clk cycles of the frame's end, about 31 clk cycles
  task automatic request_housekeeping();
    int slot;
    slot = housekeeping_requested % 16;
    housekeeping_sent_at_request[slot] = records_since_reset;
    ring_write(ADDR_HOUSEKEEPING, random32());
    housekeeping_window_low[slot] = time_count - 40'd2;
    housekeeping_window_high[slot] = time_count + 40'd120;
    housekeeping_requested++;
  endtask

  task automatic wait_housekeeping(input string what);
    int waited = 0;
    while (housekeeping_checked != housekeeping_requested && waited < 4000) begin
      ring_idle(1);
      waited++;
    end
    if (housekeeping_checked != housekeeping_requested)
      fail($sformatf("%s: housekeeping record missing", what));
  endtask

  task automatic housekeeping_record(input string what);
    request_housekeeping();
    wait_housekeeping(what);
  endtask

  // case files
  logic [31:0] meta [0:15];
  logic [31:0] samples [0:MAX_SAMPLES-1];
  logic [111:0] ring_entries [0:MAX_RING-1];
  logic [63:0] expected_words [0:4*MAX_RECORDS-1];
  logic [31:0] twiddle [0:255];
  logic [63:0] gap_entries [0:MAX_GAPS-1];
  bit expected_matched [0:MAX_RECORDS-1];
  int n_samples = 0;
  int n_gaps = 0;
  int gap_index = 0;
  longint gap_cycles = 0;
  int lanes_bound = 0;
  int spacing = 16;
  logic [39:0] time_base = '0;
  int n_ring = 0;
  int n_expected = 0;
  int records_matched = 0;
  int records_correct = 0;
  logic [31:0] run_flags = '0;
  int freq_tolerance = 0;
  logic [31:0] word0_ignore = '0;
  bit model_run = 1'b0;

  // concurrent bursts: latest poll with every lane busy, per lane
  int poll_count = 0;
  int polls_all_busy = 0;
  longint last_all_busy_sample [0:MAX_LANES-1];
  int concurrent_bursts = 0;

  task automatic check_burst_record();
    int source;
    logic [39:0] arrival;
    int found;
    logic [63:0] expect0;
    int difference;
    longint arrival_sample;
    source = record_words[0][51:48];
    arrival = record_words[1][63:24];
    if (!model_run) begin
      fail($sformatf("burst record %016h %016h in a run with no bursts", record_words[0], record_words[1]));
      return;
    end
    found = -1;
    for (int r = 0; r < n_expected; r++)
      if (found < 0 && expected_words[4*r][51:48] == source && expected_words[4*r+1][63:24] == arrival)
        found = r;
    if (found < 0) begin
      fail($sformatf("record of source %0d, time %0d matches no expected record: %016h %016h %016h %016h",
                     source, arrival, record_words[0], record_words[1], record_words[2], record_words[3]));
      return;
    end
    if (expected_matched[found]) begin
      fail($sformatf("second record of source %0d, time %0d", source, arrival));
      return;
    end
    expected_matched[found] = 1'b1;
    records_matched++;
    expect0 = expected_words[4*found];
    difference = int'(record_words[0][31:0] - expect0[31:0]);
    if (((record_words[0][63:32] ^ expect0[63:32]) & ~word0_ignore) != 32'd0
        || difference > freq_tolerance || -difference > freq_tolerance
        || record_words[1] !== expected_words[4*found+1]
        || record_words[2] !== expected_words[4*found+2]
        || record_words[3] !== expected_words[4*found+3]) begin
      fail($sformatf("record of source %0d, time %0d: got %016h %016h %016h %016h, expected %016h %016h %016h %016h",
                     source, arrival, record_words[0], record_words[1], record_words[2], record_words[3],
                     expect0, expected_words[4*found+1], expected_words[4*found+2], expected_words[4*found+3]));
      return;
    end
    records_correct++;
    arrival_sample = longint'(arrival) - longint'(time_base);
    if (source < lanes && last_all_busy_sample[source] >= 0 && last_all_busy_sample[source] >= arrival_sample - 65536) begin
      concurrent_bursts++;
      last_all_busy_sample[source] = -1;
    end
  endtask

  task automatic watchdog_report();
    if (model_run) begin
      $display("%0d of %0d expected records arrived, %0d samples driven", records_matched, n_expected, samples_driven);
      for (int r = 0; r < n_expected; r++)
        if (!expected_matched[r])
          $display("missing record of source %0d, time %0d", expected_words[4*r][51:48], expected_words[4*r+1][63:24]);
    end
  endtask

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", run_name, "/"};
    for (int w = 0; w < 16; w++)
      meta[w] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[0] == 32'hFFFF_FFFF || meta[15] == 32'hFFFF_FFFF || meta[1] < 16) begin
      fail($sformatf("%smeta.hex missing or malformed", folder));
      return;
    end
    n_samples = meta[0];
    spacing = meta[1];
    time_base = {meta[2][7:0], meta[3]};
    n_ring = meta[4];
    n_expected = meta[5];
    run_flags = meta[6];
    ready_low_256 = meta[7];
    freq_tolerance = meta[10];
    word0_ignore = meta[11];
    n_gaps = meta[14];
    lanes_bound = meta[15];
    if (n_samples > MAX_SAMPLES || n_ring > MAX_RING || n_expected > MAX_RECORDS || n_gaps > MAX_GAPS) begin
      fail("case larger than the testbench's arrays");
      return;
    end
    if (n_samples > 0) begin
      samples[n_samples-1] = 32'hxxxx_xxxx;
      $readmemh({folder, "samples.hex"}, samples, 0, n_samples - 1);
      if ($isunknown(samples[n_samples-1]))
        fail($sformatf("%ssamples.hex has fewer than %0d lines", folder, n_samples));
    end
    if (n_ring > 0) begin
      ring_entries[n_ring-1] = 'x;
      $readmemh({folder, "ring.hex"}, ring_entries, 0, n_ring - 1);
      if ($isunknown(ring_entries[n_ring-1]))
        fail($sformatf("%sring.hex has fewer than %0d lines", folder, n_ring));
    end
    if (n_expected > 0) begin
      expected_words[4*n_expected-1] = 'x;
      $readmemh({folder, "expected.hex"}, expected_words, 0, 4 * n_expected - 1);
      if ($isunknown(expected_words[4*n_expected-1]))
        fail($sformatf("%sexpected.hex has fewer than %0d lines", folder, 4 * n_expected));
    end
    if (run_flags[0]) begin
      twiddle[255] = 'x;
      $readmemh("tests/cases/twiddle.hex", twiddle);
      if ($isunknown(twiddle[255]))
        fail("tests/cases/twiddle.hex missing or short");
    end
    gap_cycles = 0;
    if (n_gaps > 0) begin
      gap_entries[n_gaps-1] = 'x;
      $readmemh({folder, "gaps.hex"}, gap_entries, 0, n_gaps - 1);
      if ($isunknown(gap_entries[n_gaps-1]))
        fail($sformatf("%sgaps.hex has fewer than %0d lines", folder, n_gaps));
      for (int g = 0; g < n_gaps; g++) begin
        if (gap_entries[g][63:32] == 0 || gap_entries[g][31:0] == 0 || (g > 0 && gap_entries[g][63:32] <= gap_entries[g-1][63:32]))
          fail($sformatf("%sgaps.hex line %0d: %016h", folder, g + 1, gap_entries[g]));
        gap_cycles += gap_entries[g][31:0];
      end
    end
    for (int r = 0; r < MAX_RECORDS; r++)
      expected_matched[r] = 1'b0;
    for (int l = 0; l < MAX_LANES; l++)
      last_all_busy_sample[l] = -1;
  endtask

  // resets
  task automatic power_up();
    // a run in a list starts on a clock edge of the run before, where the monitors would race
    // the reset; they check from the reset's end, as in a run of its own
    record_monitor_on = 1'b0;
    ring_monitor_on = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    wait_ns(1.0 + random_below(38));
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    record_monitor_on = 1'b1;
    ring_monitor_on = 1'b1;
    @(posedge ring_clk);
    wait_core_awake();
    if (lanes == 0) begin
      ring_read(ADDR_ID, id_value);
      lanes = id_value[15:0];
      if (id_value[31:16] !== 16'h0A5A || lanes < 4 || lanes > MAX_LANES) begin
        fail($sformatf("ID %08h is not 0A5A_0000 plus a lane count of 4 to 10", id_value));
        lanes = 4;
      end
      note($sformatf("%0d lanes", lanes));
    end
  endtask

  // the ring side sees the core awake four ring_clk cycles after the core reset ends
  task automatic wait_core_awake();
    int waited = 0;
    while ((rst_n !== 1'b1 || core_awake < 2 || ring_rst_n !== 1'b1 || ring_awake < 2) && waited < 1000) begin
      ring_idle(1);
      waited++;
    end
    ring_idle(5);
  endtask

  task automatic wait_sweep();
    repeat (600 * 8 / 40 + 20) ring_idle(1);
  endtask

  task automatic pulse_core_reset(input real delay_ns, input real length_ns);
    wait_ns(delay_ns);
    rst_n = 1'b0;
    wait_ns(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real delay_ns, input real length_ns);
    wait_ns(delay_ns);
    ring_rst_n = 1'b0;
    wait_ns(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // model runs
  task automatic poll_status();
    logic [31:0] value;
    ring_read(ADDR_STATUS, value);
    poll_count++;
    if (lanes_bound > 0 && $countones(value[25:16]) > lanes_bound)
      fail($sformatf("STATUS %08h after sample %0d shows %0d lanes busy, at most %0d expected",
                     value, samples_driven, $countones(value[25:16]), lanes_bound));
    if ((value[25:16] | ~10'((1 << lanes) - 1)) == 10'h3FF) begin
      polls_all_busy++;
      for (int l = 0; l < lanes; l++)
        last_all_busy_sample[l] = samples_driven;
    end
  endtask

  task automatic ring_entry(input int index);
    logic [111:0] entry;
    logic [31:0] value;
    entry = ring_entries[index];
    if (entry[79:72] == OP_WRITE)
      ring_write(entry[71:64], entry[63:32]);
    else if (entry[79:72] == OP_READ) begin
      ring_read(entry[71:64], value);
      if ((value & entry[31:0]) !== (entry[63:32] & entry[31:0]))
        fail($sformatf("ring entry %0d at sample %0d: register %02h reads %08h, expected %08h under %08h",
                       index, entry[111:80], entry[71:64], value, entry[63:32], entry[31:0]));
    end else
      fail($sformatf("ring entry %0d has command %02h", index, entry[79:72]));
  endtask

  // stream driver, a static process so that no task waits on every clk edge
  bit streaming = 1'b0;
  int stream_wait = 0;

  always @(negedge clk)
    if (streaming) begin
      if (stream_wait > 0) begin
        smp_valid = 1'b0;
        stream_wait--;
      end else if (gap_index < n_gaps && gap_entries[gap_index][63:32] == samples_driven) begin
        smp_valid = 1'b0;
        stream_wait = gap_entries[gap_index][31:0] - 1;
        gap_index++;
      end else if (samples_driven < n_samples) begin
        smp_valid = 1'b1;
        smp_i = samples[samples_driven][31:16];
        smp_q = samples[samples_driven][15:0];
        time_count = time_base + 40'(samples_driven);
        if (samples_driven == 0) begin
          first_sample_cycle = cycle;
          first_sample_time = $realtime;
        end
        last_sample_time = $realtime;
        samples_driven++;
        stream_wait = spacing - 1;
      end else begin
        smp_valid = 1'b0;
        streaming = 1'b0;
      end
    end

  // clk cycle in which a sample is driven, counting the gaps before it
  function automatic longint sample_cycle(input longint index);
    longint result;
    result = longint'(first_sample_cycle) + index * spacing;
    for (int g = 0; g < n_gaps && longint'(gap_entries[g][63:32]) <= index; g++)
      result += longint'(gap_entries[g][31:0]);
    return result;
  endfunction

  task automatic run_model();
    int index;
    int poll_interval;
    int drain;
    longint target;
    longint unsigned stream_end;
    longint at_sample;
    longint delay;
    logic [31:0] value;
    real rate;
    model_run = 1'b1;
    load_case();
    if (finished)
      return;
    poll_interval = meta[8];
    drain = meta[12] == 0 ? 20000 : meta[12];
    watchdog_ns = $realtime + period_ns * (real'(n_samples) * spacing + real'(gap_cycles) + 1024.0 * (meta[13] == 0 ? 128 : meta[13]))
                  + 3000.0 * n_ring + 2.0e5;
    power_up();
    wait_sweep();

    // twiddle load
    if (run_flags[0]) begin
      ring_write(ADDR_TW_PTR, 32'd0);
      for (int k = 0; k < 256; k++)
        ring_write(ADDR_TW_DATA, twiddle[k]);
    end

    // entries before the stream
    index = 0;
    while (index < n_ring && ring_entries[index][111:80] == 0) begin
      ring_entry(index);
      index++;
    end
    ring_idle(64);

    streaming = 1'b1;
    while (samples_driven == 0)
      @(negedge clk);
    @(posedge ring_clk);

    // entries and polls during the stream
    while (index < n_ring || samples_driven < n_samples) begin
      at_sample = index < n_ring ? longint'(ring_entries[index][111:80]) : longint'(n_samples);
      delay = index < n_ring && ring_entries[index][79:72] == OP_WRITE ? longint'(ring_entries[index][31:0]) : 0;
      target = sample_cycle(at_sample) + delay;
      if (index < n_ring && samples_driven > at_sample && longint'(cycle) >= target) begin
        if (delay != 0 && longint'(cycle) > target + 12)
          fail($sformatf("ring entry %0d started %0d clk cycles late", index, longint'(cycle) - target));
        ring_entry(index);
        index++;
      end else if (poll_interval != 0 && samples_driven >= (poll_count + 1) * poll_interval
                   && (index >= n_ring || target - longint'(cycle) > 300)) begin
        poll_status();
      end else
        ring_idle(1);
    end

    // end of run; the streams end after their last record, so a record still missing after the
    // drain time is lost
    stream_end = cycle;
    while (records_matched < n_expected) begin
      if (cycle - stream_end > drain) begin
        watchdog_report();
        fail($sformatf("%0d of %0d records arrived by %0d clk cycles after the last sample", records_matched, n_expected, drain));
      end
      ring_idle(16);
    end
    ring_idle(8);
    if (run_flags[1])
      check_register(ADDR_OVERRUN, 32'd0, "samples dropped at 16-cycle spacing");
    ring_read(ADDR_REACQ, value);
    if (run_flags[3] && value[31:16] > meta[9])
      fail($sformatf("longest re-acquisition %0d cycles, bound %0d", value[31:16], meta[9]));
    repeat (drain) @(posedge clk);
    if (records_correct != n_expected)
      fail($sformatf("%0d of %0d records correct", records_correct, n_expected));
    if (run_flags[2]) begin
      rate = 1.0e6 * (n_samples - 1) / (last_sample_time - first_sample_time);
      $display("FIGURE sample_rate_ksps %0.1f", rate);
      $display("FIGURE concurrent_bursts %0d", concurrent_bursts);
      $display("FIGURE reacquire_cycles %0d", value[31:16]);
      note($sformatf("%0d STATUS polls, %0d with every lane busy", poll_count, polls_all_busy));
    end
  endtask

  // records run
  task automatic take_one_word();
    @(negedge clk);
    while (rec_valid !== 1'b1)
      @(negedge clk);
    rec_ready = 1'b1;
    @(negedge clk);
    rec_ready = 1'b0;
  endtask

  task automatic run_records();
    int unsigned cut_before;
    int words;
    bit streaming;
    time_free = 1'b1;
    idle_random = 1'b1;
    watchdog_ns = 2.0e6;
    power_up();
    wait_sweep();

    // back-pressure
    housekeeping_status = STATUS_SWEEP;
    for (int n = 0; n < 24; n++) begin
      ready_low_256 = (n % 4) * 80;
      housekeeping_record("record under back-pressure");
      ring_idle(random_below(4));
    end
    ready_low_256 = 0;
    check_register(ADDR_RECORDS, records_since_reset, "records sent");

    // overrun and enable in the record
    ring_write(ADDR_CONTROL, 32'd1);
    ring_idle(12);
    core_samples(3, 1);
    housekeeping_status = STATUS_SWEEP | STATUS_ENABLED;
    housekeeping_overrun = 16'd2;
    ready_low_256 = 200;
    for (int n = 0; n < 4; n++)
      housekeeping_record("record with overrun");
    ready_low_256 = 0;
    check_register(ADDR_OVERRUN, 32'd2, "overrun");

    // core reset at each word of a held record
    for (int variant = 0; variant < 8; variant++) begin
      words = variant % 4;
      streaming = variant >= 4;
      cut_before = records_cut;
      ready_direct = 1'b1;
      @(negedge clk);
      rec_ready = 1'b0;
      request_housekeeping();
      for (int w = 0; w < words; w++)
        take_one_word();
      if (streaming) begin
        while (rec_valid !== 1'b1)
          @(negedge clk);
        rec_ready = 1'b1;
        @(posedge clk);
        #1;
      end else begin
        while (rec_valid !== 1'b1)
          @(negedge clk);
        repeat (3) @(posedge clk);
        #1;
      end
      rst_n = 1'b0;
      @(negedge clk);
      rec_ready = 1'b0;
      #200;
      rst_n = 1'b1;
      if (streaming)
        words++;
      if (records_cut != cut_before + ((words > 0 && words < 4) ? 1 : 0))
        fail($sformatf("record cut after %0d words not recognised", words));
      ready_direct = 1'b0;
      ready_low_256 = 128;
      housekeeping_status = STATUS_SWEEP;
      housekeeping_overrun = 16'd0;
      wait_core_awake();
      wait_sweep();
      for (int n = 0; n < 2; n++)
        housekeeping_record("record after a cut record");
      ready_low_256 = 0;
    end

    // later records whole
    ready_low_256 = 160;
    for (int n = 0; n < 6; n++)
      housekeeping_record("record after the cuts");
    ready_low_256 = 0;
    check_register(ADDR_RECORDS, records_since_reset, "records sent after the cuts");
    if (records_cut != 6)
      fail($sformatf("%0d cut records, expected 6", records_cut));
  endtask

  // housekeeping run: requests while the record queue is full
  // a request may be held at the crossing until the queue has room, so the time window of each one
  // reaches past the release of rec_ready by one access for every request ahead of it
  task automatic run_hk_queue_full();
    int count;
    int unsigned first;
    int unsigned logged;
    logic [39:0] release_time;
    logic [31:0] value;
    time_free = 1'b1;
    idle_random = 1'b1;
    watchdog_ns = $realtime + 2.0e6;
    power_up();
    wait_sweep();
    housekeeping_status = STATUS_SWEEP;
    housekeeping_overrun = 16'd0;

    for (int trial = 0; trial < 6; trial++) begin
      count = 4 + trial % 3;
      if (trial == 3) begin
        ring_write(ADDR_CONTROL, 32'd1);
        ring_idle(12);
        housekeeping_status = STATUS_SWEEP | STATUS_ENABLED;
      end
      housekeeping_sent_slack = count;
      first = housekeeping_requested;
      logged = hk_log_count;

      // writes against a stopped consumer, back to back, 40 cycles apart or at random spacing
      ready_direct = 1'b1;
      @(negedge clk);
      rec_ready = 1'b0;
      for (int n = 0; n < count; n++) begin
        if (n > 0)
          ring_idle(trial == 0 ? 0 : trial == 1 ? 40 : random_below(41));
        request_housekeeping();
      end
      ring_idle(24);

      // the consumer takes words again
      release_time = time_count;
      for (int unsigned n = first; n < housekeeping_requested; n++)
        if (housekeeping_window_high[n % 16] < release_time + 40'(120 + 40 * (n - first)))
          housekeeping_window_high[n % 16] = release_time + 40'(120 + 40 * (n - first));
      @(negedge clk);
      rec_ready = 1'b1;
      wait_housekeeping($sformatf("%0d requests against a full record queue", count));
      ready_direct = 1'b0;
      for (int unsigned n = logged + 1; n < hk_log_count; n++)
        if (hk_log_time[n % 64] <= hk_log_time[(n - 1) % 64])
          fail($sformatf("housekeeping record %0d of a burst has time %0d, the one before it %0d",
                         n - logged, hk_log_time[n % 64], hk_log_time[(n - 1) % 64]));
      ring_idle(20);
      if (hk_log_count - logged != count)
        fail($sformatf("%0d housekeeping records for %0d requests", hk_log_count - logged, count));
      check_register(ADDR_RECORDS, records_since_reset, "RECORDS after requests against a full queue");
      check_register(ADDR_RING_DROPS, 32'd0, "RING_DROPS after requests against a full queue");
    end
    housekeeping_sent_slack = 1;
    ring_write(ADDR_CONTROL, 32'd0);
  endtask

  // resets run
  bit traffic_on = 1'b0;
  bit traffic_done = 1'b1;

  task automatic sample_traffic();
    traffic_done = 1'b0;
    while (traffic_on)
      drive_sample({16'(random32() % 512 - 256), 16'(random32() % 512 - 256)}, 40'd0, 16 + random_below(3));
    end_samples();
    traffic_done = 1'b1;
  endtask

  task automatic configure_core();
    ring_write(ADDR_DET_THRESHOLD, 32'hFFFF_FFFF);
    ring_write(ADDR_CAPTURE, 32'd5);
    ring_write(ADDR_PLL_GAINS, 32'h0A03);
    ring_write(ADDR_DET_FRAMES, 32'd2);
    ring_write(ADDR_FRAME_PERIOD, 32'd2000);
    ring_write(ADDR_CONTROL, 32'd1);
    ring_idle(12);
  endtask

  task automatic check_configured(input string what);
    check_register(ADDR_DET_THRESHOLD, 32'hFFFF_FFFF, what);
    check_register(ADDR_CAPTURE, 32'd5, what);
    check_register(ADDR_PLL_GAINS, 32'h0A03, what);
    check_register(ADDR_DET_FRAMES, 32'd2, what);
    check_register(ADDR_FRAME_PERIOD, 32'd2000, what);
    check_register(ADDR_CONTROL, 32'd1, what);
  endtask

  task automatic check_core_reset_values(input string what);
    check_register(ADDR_CONTROL, 32'd0, what);
    check_register(ADDR_TW_PTR, 32'd0, what);
    check_register(ADDR_FRAME_PERIOD, 32'd1088, what);
    check_register(ADDR_DET_FRAMES, 32'd4, what);
    check_register(ADDR_DET_THRESHOLD, 32'h0100_0000, what);
    check_register(ADDR_CAPTURE, 32'd8, what);
    check_register(ADDR_PLL_GAINS, 32'h0E08, what);
    check_register(ADDR_OVERRUN, 32'd0, what);
    check_register(ADDR_RECORDS, records_since_reset, what);
    check_register(ADDR_REACQ, 32'd0, what);
    check_register(ADDR_CAND_COUNT, 32'd0, what);
    check_register(ADDR_PEAK_BIN, 32'd0, what);
    check_register(ADDR_PEAK_POWER, 32'd0, what);
  endtask

  // traffic across the reset: samples, records, housekeeping writes and reads
  task automatic traffic_with_reset(input bit core, input bit ring, input real length_ns);
    int start;
    real delay;
    start = 20 + random_below(150);
    delay = 40.0 * start + 1.0 + random_below(38000) / 1000.0;
    traffic_on = 1'b1;
    fork
      sample_traffic();
    join_none
    housekeeping_loose = 1'b1;
    ready_low_256 = 100;
    fork
      if (core) pulse_core_reset(delay, length_ns);
      if (ring) pulse_ring_reset(delay, length_ns);
    join_none
    for (int n = 0; n < 40; n++) begin
      ring_write(ADDR_HOUSEKEEPING, 32'd0);
      ring_idle(random_below(8));
      ring_frame(OP_READ, ADDR_ID, random32());
      ring_frame(OP_READ, ADDR_STATUS, random32());
      ring_idle(random_below(8));
    end
    ring_idle(20);
    traffic_on = 1'b0;
    wait (traffic_done);
    wait_core_awake();
    ready_low_256 = 0;
    ring_idle(300);
    housekeeping_loose = 1'b0;
  endtask

  task automatic run_resets();
    logic [31:0] first;
    logic [31:0] value;
    int unsigned received;
    int expected_low;
    int expected_high;
    int unsigned overrun_before;
    real lead;
    time_free = 1'b1;
    idle_random = 1'b1;
    watchdog_ns = 4.0e6;
    power_up();
    wait_sweep();

    // each reset alone and both, at the minimum length and longer
    for (int kind = 0; kind < 6; kind++) begin
      bit core;
      bit ring;
      real length_ns;
      core = kind % 3 != 1;
      ring = kind % 3 != 0;
      length_ns = kind < 3 ? 160.0 : 400.0 + random_below(400);
      configure_core();
      traffic_with_reset(core, ring, length_ns);
      if (ring)
        check_register(ADDR_RING_DROPS, 32'd0, "RING_DROPS after a ring reset");
      if (core) begin
        check_core_reset_values($sformatf("after core reset, kind %0d", kind));
        check_read(ADDR_STATUS, STATUS_SWEEP, 32'h0000_007F, "STATUS after core reset");
      end else begin
        check_configured($sformatf("core registers kept over a ring reset, kind %0d", kind));
        check_register(ADDR_OVERRUN, 32'd0, "no sample dropped during a ring reset");
      end
      housekeeping_status = core ? STATUS_SWEEP : STATUS_SWEEP | STATUS_ENABLED;
      housekeeping_overrun = 16'd0;
      ready_low_256 = 128;
      housekeeping_record("record after a reset");
      ready_low_256 = 0;
      ring_write(ADDR_CAPTURE, 32'd11);
      check_register(ADDR_CAPTURE, 32'd11, "write after a reset");
      ring_write(ADDR_CONTROL, 32'd0);
      ring_write(ADDR_CAPTURE, 32'd8);
    end

    // a frame in the first ring_clk cycle after the ring reset
    configure_core();
    ring_idle(1);
    wait_ns(3.0 + random_below(30));
    ring_rst_n = 1'b0;
    wait_ns(160.0 + random_below(100));
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_write(ADDR_CAPTURE, 32'd13);
    ring_idle(8);
    check_register(ADDR_CAPTURE, 32'd13, "frame in the first cycle after the ring reset");

    // a sample in the first clk cycle after the core reset; enable is then 0, so it is not taken
    ring_idle(1);
    fork
      begin
        wait_ns(3.0 + random_below(30));
        rst_n = 1'b0;
        wait_ns(160.0 + random_below(100));
        rst_n = 1'b1;
        @(posedge clk);
        @(posedge clk);
        rec_ready = 1'b1;
        drive_sample(32'h0001_0001, 40'd0, 5);
        drive_sample(32'h0001_0001, 40'd0, 1);
        end_samples();
      end
    join
    wait_core_awake();
    check_register(ADDR_OVERRUN, 32'd0, "samples right after the core reset, while disabled");
    if (rec_valid !== 1'b0)
      fail("record offered after a core reset with no request");

    // first sample after enable is taken: a second one 5 cycles later is dropped
    ring_write(ADDR_CONTROL, 32'd1);
    ring_idle(12);
    drive_sample(32'h0001_0001, 40'd0, 6);
    drive_sample(32'h0001_0001, 40'd0, 1);
    end_samples();
    ring_idle(2);
    check_register(ADDR_OVERRUN, 32'd1, "sample after enable");
    ring_write(ADDR_CONTROL, 32'd0);

    // each reset in each ring_clk cycle of a ring-to-core write
    for (int victim = 0; victim < 4; victim++)
      for (int k = 0; k < 16; k++)
        for (int prior = 0; prior < 2; prior++) begin
          bit core;
          bit housekeeping;
          real delay;
          core = victim % 2 == 1;
          housekeeping = victim >= 2;
          ring_write(ADDR_TW_PTR, 32'd0);
          repeat (prior)
            ring_write(ADDR_TW_DATA, random32());
          ring_idle(12);
          received = housekeeping_loose_count;
          housekeeping_loose = 1'b1;
          delay = 40.0 * k + 1.0 + random_below(38000) / 1000.0;
          fork
            if (core) pulse_core_reset(delay, 160.0 + random_below(10));
            else pulse_ring_reset(delay, 160.0 + random_below(10));
          join_none
          if (housekeeping)
            ring_write(ADDR_HOUSEKEEPING, 32'd0);
          else
            ring_write(ADDR_TW_DATA, random32());
          ring_idle(k + 6);
          wait_core_awake();
          ring_idle(200);
          housekeeping_loose = 1'b0;
          ring_read(ADDR_TW_PTR, value);
          if (housekeeping) begin
            expected_low = core ? 0 : prior;
            if (value != expected_low)
              fail($sformatf("TW_PTR %0d after a %s reset in cycle %0d of a housekeeping write", value, core ? "core" : "ring", k));
            if (housekeeping_loose_count - received > ((core || k >= 6) ? 1 : 0))
              fail($sformatf("%0d housekeeping records after a %s reset in cycle %0d of their write", housekeeping_loose_count - received, core ? "core" : "ring", k));
          end else begin
            expected_low = core ? 0 : prior;
            expected_high = core ? (k < 2 ? 1 : 0) : (k < 6 ? prior : prior + 1);
            if (value < expected_low || value > expected_high)
              fail($sformatf("TW_PTR %0d after a %s reset in cycle %0d of a TW_DATA write, %0d before it",
                             value, core ? "core" : "ring", k, prior));
            if (housekeeping_loose_count != received)
              fail("housekeeping record invented by a reset");
          end
          repeat (3)
            ring_write(ADDR_TW_DATA, random32());
          ring_idle(12);
          check_register(ADDR_TW_PTR, value + 3, $sformatf("three writes after a %s reset in cycle %0d", core ? "core" : "ring", k));
          if (core)
            check_register(ADDR_CAPTURE, 32'd8, "no write invented");
        end

    // a ring reset leaves no queue entry for the core to repeat, after an odd or even number of accesses
    for (int parity = 0; parity < 2; parity++) begin
      ring_write(ADDR_CAPTURE, 32'd8);
      ring_idle(12);
      // four writes fill the queue behind the stopped core clock, which leaves the last in every slot
      stop_core_clock();
      ring_write(ADDR_CAPTURE, 32'd13);
      ring_write(ADDR_CAPTURE, 32'd14);
      ring_write(ADDR_CAPTURE, 32'd15);
      ring_write(ADDR_CAPTURE, 32'd9);
      restart_core_clock();
      ring_write(ADDR_CAPTURE, 32'd8);
      repeat (parity)
        ring_write(ADDR_DET_THRESHOLD, 32'hFFFF_FFFF);
      ring_idle(12);
      received = housekeeping_loose_count;
      wait_ns(3.0 + random_below(30));
      ring_rst_n = 1'b0;
      wait_ns(160.0 + random_below(100));
      ring_rst_n = 1'b1;
      @(posedge ring_clk);
      wait_core_awake();
      ring_idle(40);
      check_register(ADDR_CAPTURE, 32'd8, $sformatf("CAPTURE after a ring reset, parity %0d", parity));
      if (housekeeping_loose_count != received)
        fail("housekeeping record after a ring reset");
    end

    // sweep_done in housekeeping requests on the cycles around the end of the sweep
    sweep_edge_check = 1'b1;
    housekeeping_status = '0;
    housekeeping_status_mask = ~STATUS_SWEEP;
    housekeeping_overrun = 16'd0;
    lead = (SWEEP_SEEN - 0.5) * period_ns;
    for (int trial = 0; trial < 24 && !(sweep_seen_before && sweep_seen_after); trial++) begin
      int wait_cycles;
      real rise_ns;
      @(posedge ring_clk);
      #(1.0);
      rst_n = 1'b0;
      ring_idle(6);
      wait_cycles = int'($ceil(lead / 40.0));
      rise_ns = 40.0 * wait_cycles - lead;
      fork
        begin
          wait_ns(rise_ns);
          rst_n = 1'b1;
        end
      join_none
      ring_idle(wait_cycles);
      request_housekeeping();
      wait_housekeeping("housekeeping request at the end of the sweep");
      // aim the next request at whichever side of the edge is still missing
      lead = lead - (sweep_offset - (sweep_seen_before ? SWEEP_SEEN : SWEEP_SEEN - 1)) * period_ns;
    end
    sweep_edge_check = 1'b0;
    housekeeping_status_mask = 32'hFFFF_FFFF;
    if (!sweep_seen_before || !sweep_seen_after)
      fail("no housekeeping request landed on both sides of the end of the sweep");
    wait_sweep();

    // records still whole
    ready_low_256 = 128;
    housekeeping_status = STATUS_SWEEP;
    housekeeping_overrun = 16'd0;
    for (int n = 0; n < 3; n++)
      housekeeping_record("record at the end");
    ready_low_256 = 0;
  endtask

  // reset commit run: a reset of one domain a little before the edge at which the other domain
  // takes a crossing step
  // with +define+CROSSING_PROBES the crossing's registers are watched inside the design and must
  // change only at edges of their own clock; the sign-off bench keeps to the ports, where a
  // zero-delay simulation shows an asynchronous clear only as a whole old or new value
`ifdef CROSSING_PROBES
  wire probe_access_active = dut.u_ring.u_crossing.access_active;
  wire [7:0] probe_access_address = dut.u_ring.u_crossing.access_address;
  wire [31:0] probe_access_data = dut.u_ring.u_crossing.access_data;
  wire probe_access_done = dut.u_ring.u_registers.access_done;
  wire probe_answered = dut.u_ring.u_crossing.answered;
  wire [31:0] probe_read_data = dut.u_ring.u_crossing.read_data;
  wire [15:0] probe_drops = dut.u_ring.u_crossing.drops;
  bit probes_on = 1'b1;
`else
  logic probe_access_active = 1'b0;
  logic probe_access_done = 1'b0;
  logic probe_answered = 1'b0;
  bit probes_on = 1'b0;
`endif
  bit core_side_watch = 1'b0;
  bit ring_side_watch = 1'b0;
  realtime clk_edge_time = 0;
  realtime ring_edge_time = 0;

  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge ring_clk) ring_edge_time = $realtime;

`ifdef CROSSING_PROBES
  always @(probe_access_active or probe_access_address or probe_access_data)
    if (core_side_watch && $realtime != clk_edge_time)
      fail($sformatf("crossing core side changed %0.3f ns after a clk edge: access_active %b, access_address %02h, access_data %08h",
                     $realtime - clk_edge_time, probe_access_active, probe_access_address, probe_access_data));

  always @(probe_answered or probe_read_data or probe_drops)
    if (ring_side_watch && $realtime != ring_edge_time)
      fail($sformatf("crossing ring side changed %0.3f ns after a ring_clk edge: answered %b, read_data %08h, drops %0d",
                     $realtime - ring_edge_time, probe_answered, probe_read_data, probe_drops));
`endif

  // lead of a reset ahead of the edge it aims at, in ns
  function automatic real reset_lead(input int trial);
    return trial % 4 == 0 ? 1.0 : trial % 4 == 1 ? 0.5 : trial % 4 == 2 ? 2.0 : 3.0;
  endfunction

  task automatic run_reset_commit();
    logic [31:0] first;
    logic [31:0] value;
    logic [31:0] threshold;
    logic [31:0] drops_before;
    logic [31:0] fifth;
    int commits_met;
    int answers_met;
    int outcomes [0:1];
    real lead;
    time_free = 1'b1;
    idle_random = 1'b1;
    watchdog_ns = $realtime + 2.0e6;
    power_up();
    wait_sweep();

    // ring reset before the clk edge of a FRAME_PERIOD write; trial 0 aims at the commit cycle
    // through the probes, the others step the reset over the access one clk cycle at a time
    commits_met = 0;
    outcomes = '{0, 0};
    for (int trial = 0; trial < 48; trial++) begin
      bit met;
      met = 1'b0;
      lead = reset_lead(trial);
      ring_write(ADDR_FRAME_PERIOD, 32'd1088);
      ring_idle(12);
      core_side_watch = 1'b1;
      ring_write(ADDR_FRAME_PERIOD, 32'd2048);
      if (trial == 0 && probes_on) begin
        for (int n = 0; n < 200 && !met; n++) begin
          @(posedge clk);
          wait_ns(period_ns - lead);
          met = probe_access_active === 1'b1 && probe_access_done === 1'b1;
        end
        if (!met)
          fail("no commit cycle of the FRAME_PERIOD write within 200 clk cycles");
      end else begin
        repeat (trial + 1) @(posedge clk);
        wait_ns(period_ns - lead);
        met = probe_access_active === 1'b1 && probe_access_done === 1'b1;
      end
      commits_met += met;
      pulse_ring_reset(0.0, 160.0 + random_below(40));
      @(posedge ring_clk);
      wait_core_awake();
      core_side_watch = 1'b0;
      ring_read(ADDR_FRAME_PERIOD, value);
      if (value != 32'd1088 && value != 32'd2048)
        fail($sformatf("FRAME_PERIOD %0d after a ring reset %0.1f ns before clk edge %0d of its write from 1088 to 2048",
                       value, lead, trial));
      else
        outcomes[value == 32'd2048]++;
    end
    note($sformatf("ring reset at a FRAME_PERIOD write: %0d old, %0d new, %0d in the commit cycle", outcomes[0], outcomes[1], commits_met));
    if (probes_on && commits_met == 0)
      fail("no ring reset met the commit cycle of a write");
    check_register(ADDR_CONTROL, 32'd0, "CONTROL after the ring resets");

    // core reset before the ring_clk edge of a read's answer: RD_DATA holds the read before it or
    // this one, whole
    answers_met = 0;
    for (int trial = 0; trial < 16; trial++) begin
      bit met;
      met = 1'b0;
      lead = reset_lead(trial);
      threshold = random32();
      ring_write(ADDR_DET_THRESHOLD, threshold);
      ring_idle(12);
      ring_frame(OP_READ, ADDR_DET_THRESHOLD, random32());
      ring_idle(30);
      ring_side_watch = 1'b1;
      ring_frame(OP_READ, ADDR_ID, random32());
      if (trial == 0 && probes_on) begin
        for (int n = 0; n < 40 && !met; n++) begin
          @(posedge ring_clk);
          wait_ns(40.0 - lead);
          met = probe_answered === 1'b1;
        end
        if (!met)
          fail("no answer to the ID read within 40 ring_clk cycles");
      end else begin
        repeat (trial) @(posedge ring_clk);
        wait_ns(40.0 - lead);
        met = probe_answered === 1'b1;
      end
      answers_met += met;
      pulse_core_reset(0.0, 160.0 + random_below(40));
      @(posedge ring_clk);
      wait_core_awake();
      ring_side_watch = 1'b0;
      ring_read_pair(ADDR_ID, first, value);
      if (first !== threshold && first !== id_value)
        fail($sformatf("RD_DATA %08h after a core reset %0.1f ns before ring_clk edge %0d of a read's answer, expected %08h or %08h",
                       first, lead, trial, threshold, id_value));
      if (value !== id_value)
        fail($sformatf("ID reads %08h after a core reset", value));
    end
    note($sformatf("core reset at a read's answer: %0d in the answer's cycle", answers_met));
    if (probes_on && answers_met == 0)
      fail("no core reset met the answer of a read");

    // core reset before each ring_clk edge of a frame that finds the queue full
    for (int trial = 0; trial < 8; trial++) begin
      lead = reset_lead(trial);
      ring_read(ADDR_RING_DROPS, drops_before);
      stop_core_clock();
      for (int n = 0; n < 4; n++)
        ring_write(ADDR_CAPTURE, 32'd9 + n);
      fifth = 32'd13 + trial % 2;
      ring_side_watch = 1'b1;
      fork
        begin
          repeat (trial) @(posedge ring_clk);
          pulse_core_reset(40.0 - lead, 170.0);
        end
      join_none
      ring_write(ADDR_CAPTURE, fifth);
      restart_core_clock();
      wait_core_awake();
      ring_side_watch = 1'b0;
      ring_read(ADDR_RING_DROPS, value);
      if (value != drops_before && value != drops_before + 1)
        fail($sformatf("RING_DROPS %0d after a core reset %0.1f ns before ring_clk edge %0d of a frame at a full queue, %0d before",
                       value, lead, trial, drops_before));
      ring_read(ADDR_CAPTURE, value);
      if (value != 32'd8 && value != fifth)
        fail($sformatf("CAPTURE %0d after a core reset emptied the queue, expected 8 or %0d", value, fifth));
    end
  endtask

  // registers run
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] first;
    time_free = 1'b1;
    idle_random = 1'b1;
    watchdog_ns = 4.0e6;
    power_up();

    // sweep_done comes after the sweep
    check_read(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS right after power-up");
    wait_sweep();
    check_register(ADDR_STATUS, STATUS_SWEEP, "STATUS after the sweep");

    // reset values
    check_register(ADDR_ID, id_value, "ID");
    check_core_reset_values("reset value");
    check_register(ADDR_RING_DROPS, 32'd0, "reset value");
    for (int n = 0; n < lanes; n++)
      check_register(ADDR_LANE_STATUS + n, 32'd0, "LANE_STATUS reset value");
    for (int address = 8'h13; address < 8'h20; address++)
      check_register(address, 32'd0, "unused address");
    for (int address = 8'h20 + lanes; address < 8'h30; address++)
      check_register(address, 32'd0, "unused address");
    check_register(8'h7F, 32'd0, "unused address");
    check_register(8'hFF, 32'd0, "unused address");

    // read-write fields
    ring_write(ADDR_FRAME_PERIOD, 32'hFFFF_FFFF);
    check_register(ADDR_FRAME_PERIOD, 32'h1FFF, "FRAME_PERIOD field");
    ring_write(ADDR_FRAME_PERIOD, 32'hFFFF_E400);
    check_register(ADDR_FRAME_PERIOD, 32'h0400, "FRAME_PERIOD field");
    ring_write(ADDR_DET_FRAMES, 32'hFFFF_FFF5);
    check_register(ADDR_DET_FRAMES, 32'h5, "DET_FRAMES field");
    ring_write(ADDR_DET_THRESHOLD, 32'hA5A5_5A5A);
    check_register(ADDR_DET_THRESHOLD, 32'hA5A5_5A5A, "DET_THRESHOLD");
    ring_write(ADDR_DET_THRESHOLD, 32'h5A5A_A5A5);
    check_register(ADDR_DET_THRESHOLD, 32'h5A5A_A5A5, "DET_THRESHOLD");
    ring_write(ADDR_CAPTURE, 32'hFFFF_FFFC);
    check_register(ADDR_CAPTURE, 32'hC, "CAPTURE field");
    ring_write(ADDR_PLL_GAINS, 32'hFFFF_FFFF);
    check_register(ADDR_PLL_GAINS, 32'h1F1F, "PLL_GAINS fields");
    ring_write(ADDR_PLL_GAINS, 32'h0000_0103);
    check_register(ADDR_PLL_GAINS, 32'h0103, "PLL_GAINS fields");
    ring_write(ADDR_CONTROL, 32'hFFFF_FFFD);
    check_register(ADDR_CONTROL, 32'h1, "CONTROL enable");
    check_register(ADDR_STATUS, STATUS_SWEEP | STATUS_ENABLED, "STATUS core_enabled");

    // FRAME_PERIOD and DET_FRAMES only while disabled
    ring_write(ADDR_FRAME_PERIOD, 32'd2000);
    check_register(ADDR_FRAME_PERIOD, 32'h0400, "FRAME_PERIOD written while enabled");
    ring_write(ADDR_DET_FRAMES, 32'd9);
    check_register(ADDR_DET_FRAMES, 32'h5, "DET_FRAMES written while enabled");
    ring_write(ADDR_CONTROL, 32'd0);
    ring_write(ADDR_FRAME_PERIOD, 32'd2000);
    check_register(ADDR_FRAME_PERIOD, 32'd2000, "FRAME_PERIOD written while disabled");

    // read-only registers and unused addresses ignore writes
    for (int address = 0; address < 8'h30; address++)
      if (address == ADDR_ID || address == ADDR_STATUS || (address >= ADDR_OVERRUN && address <= ADDR_REACQ)
          || (address >= ADDR_CAND_COUNT && address < 8'h30 && address != ADDR_HOUSEKEEPING))
        ring_write(address, 32'hFFFF_FFFF);
    ring_write(8'h7F, 32'hFFFF_FFFF);
    ring_write(8'hFF, 32'hFFFF_FFFF);
    ring_idle(12);
    check_register(ADDR_ID, id_value, "ID after a write");
    check_register(ADDR_STATUS, STATUS_SWEEP, "STATUS after a write");
    check_register(ADDR_OVERRUN, 32'd0, "OVERRUN after a write");
    check_register(ADDR_RECORDS, 32'd0, "RECORDS after a write");
    check_register(ADDR_REACQ, 32'd0, "REACQ after a write");
    check_register(ADDR_CAND_COUNT, 32'd0, "CAND_COUNT after a write");
    check_register(ADDR_PEAK_BIN, 32'd0, "PEAK_BIN after a write");
    check_register(ADDR_PEAK_POWER, 32'd0, "PEAK_POWER after a write");
    check_register(ADDR_RING_DROPS, 32'd0, "RING_DROPS after a write");
    for (int n = 0; n < lanes; n++)
      check_register(ADDR_LANE_STATUS + n, 32'd0, "LANE_STATUS after a write");
    check_register(8'h13, 32'd0, "unused address after a write");
    check_register(8'h7F, 32'd0, "unused address after a write");
    check_register(ADDR_FRAME_PERIOD, 32'd2000, "FRAME_PERIOD after writes elsewhere");
    check_register(ADDR_DET_FRAMES, 32'h5, "DET_FRAMES after writes elsewhere");
    check_register(ADDR_DET_THRESHOLD, 32'h5A5A_A5A5, "DET_THRESHOLD after writes elsewhere");
    check_register(ADDR_CAPTURE, 32'hC, "CAPTURE after writes elsewhere");
    check_register(ADDR_PLL_GAINS, 32'h0103, "PLL_GAINS after writes elsewhere");
    check_register(ADDR_CONTROL, 32'd0, "CONTROL after writes elsewhere");

    // write-only registers: reads change nothing, REPLAY of an idle lane is ignored
    ring_read(ADDR_TW_DATA, value);
    ring_read(ADDR_REPLAY, value);
    ring_read(ADDR_HOUSEKEEPING, value);
    check_register(ADDR_TW_PTR, 32'd0, "TW_PTR after a TW_DATA read");
    for (int n = 0; n < lanes; n++)
      ring_write(ADDR_REPLAY, n);
    ring_idle(12);
    for (int n = 0; n < lanes; n++)
      check_register(ADDR_LANE_STATUS + n, 32'd0, "REPLAY of an idle lane");
    check_register(ADDR_REACQ, 32'd0, "REPLAY of an idle lane");
    if (records_whole != 0)
      fail("record after reads of write-only registers");

    // twiddle pointer
    housekeeping_status = STATUS_SWEEP;
    ring_write(ADDR_TW_PTR, 32'h55);
    for (int k = 0; k < 255; k++)
      ring_write(ADDR_TW_DATA, random32());
    ring_idle(12);
    check_register(ADDR_TW_PTR, 32'd255, "TW_PTR after 255 words");
    ring_write(ADDR_CONTROL, 32'd2);
    check_register(ADDR_CONTROL, 32'd0, "twiddle_loaded refused at 255");
    check_register(ADDR_STATUS, STATUS_SWEEP, "twiddle_loaded refused at 255");
    ring_write(ADDR_TW_DATA, random32());
    ring_write(ADDR_TW_DATA, random32());
    ring_idle(12);
    check_register(ADDR_TW_PTR, 32'd256, "TW_PTR stops at 256");
    ring_write(ADDR_CONTROL, 32'd2);
    check_register(ADDR_CONTROL, 32'd2, "twiddle_loaded at 256");
    check_register(ADDR_STATUS, STATUS_SWEEP | STATUS_LOADED, "twiddle_loaded at 256");
    ring_write(ADDR_TW_DATA, random32());
    check_register(ADDR_TW_PTR, 32'd256, "TW_DATA while loaded");
    ring_write(ADDR_TW_PTR, 32'hFFFF_FFFF);
    check_register(ADDR_TW_PTR, 32'd0, "TW_PTR write");
    check_register(ADDR_CONTROL, 32'd0, "TW_PTR write clears twiddle_loaded");
    check_register(ADDR_STATUS, STATUS_SWEEP, "TW_PTR write clears twiddle_loaded");
    for (int k = 0; k < 7; k++)
      ring_write(ADDR_TW_DATA, random32());
    ring_idle(12);
    check_register(ADDR_TW_PTR, 32'd7, "TW_PTR counts from 0");

    // core reset during a twiddle load
    ring_write(ADDR_TW_PTR, 32'd0);
    for (int k = 0; k < 100; k++)
      ring_write(ADDR_TW_DATA, random32());
    ring_idle(2);
    wait_ns(1.0 + random_below(30));
    rst_n = 1'b0;
    wait_ns(160.0 + random_below(200));
    rst_n = 1'b1;
    @(posedge ring_clk);
    wait_core_awake();
    check_register(ADDR_TW_PTR, 32'd0, "TW_PTR after a core reset");
    check_read(ADDR_STATUS, 32'd0, STATUS_SWEEP | STATUS_LOADED, "sweep_done cleared by the core reset");
    for (int k = 100; k < 256; k++)
      ring_write(ADDR_TW_DATA, random32());
    ring_idle(12);
    check_register(ADDR_TW_PTR, 32'd156, "rest of an interrupted load");
    ring_write(ADDR_CONTROL, 32'd2);
    check_register(ADDR_CONTROL, 32'd0, "twiddle_loaded refused after an interrupted load");
    check_register(ADDR_STATUS, STATUS_SWEEP, "twiddle_loaded refused, sweep done");
    for (int k = 0; k < 100; k++)
      ring_write(ADDR_TW_DATA, random32());
    ring_write(ADDR_CONTROL, 32'd2);
    check_register(ADDR_CONTROL, 32'd2, "twiddle_loaded after 256 words");
    ring_write(ADDR_TW_PTR, 32'd0);
    check_register(ADDR_CONTROL, 32'd0, "twiddle_loaded cleared");

    // overrun counts
    ring_write(ADDR_DET_THRESHOLD, 32'hFFFF_FFFF);
    ring_write(ADDR_CONTROL, 32'd1);
    ring_idle(12);
    core_samples(40, 16);
    ring_idle(2);
    check_register(ADDR_OVERRUN, 32'd0, "samples 16 cycles apart");
    repeat (20) @(posedge clk);
    core_samples(41, 15);
    ring_idle(2);
    check_register(ADDR_OVERRUN, 32'd20, "samples 15 cycles apart");
    repeat (20) @(posedge clk);
    core_samples(160, 1);
    ring_idle(2);
    check_register(ADDR_OVERRUN, 32'd170, "samples in every cycle");
    repeat (20) @(posedge clk);
    housekeeping_status = STATUS_SWEEP | STATUS_ENABLED;
    housekeeping_overrun = 16'd170;
    housekeeping_record("OVERRUN in the record");
    ring_write(ADDR_CONTROL, 32'd0);
    ring_idle(12);
    core_samples(20, 1);
    ring_idle(2);
    check_register(ADDR_OVERRUN, 32'd170, "samples offered while disabled");
    ring_write(ADDR_CONTROL, 32'd1);
    ring_idle(12);
    core_samples(70000, 1);
    ring_idle(2);
    check_register(ADDR_OVERRUN, 32'hFFFF, "OVERRUN saturates");
    ring_write(ADDR_CONTROL, 32'd0);
    check_register(ADDR_RECORDS, 32'd1, "RECORDS counts the housekeeping record");

    // queue full with the core clock stopped: four frames wait, two are dropped
    ring_idle(20);
    stop_core_clock();
    ring_write(ADDR_DET_THRESHOLD, 32'h0000_1234);
    ring_write(ADDR_CAPTURE, 32'd9);
    ring_write(ADDR_PLL_GAINS, 32'h0102);
    ring_write(ADDR_DET_FRAMES, 32'd3);
    ring_write(ADDR_FRAME_PERIOD, 32'd1500);
    ring_write(ADDR_DET_THRESHOLD, 32'h0000_5678);
    restart_core_clock();
    check_register(ADDR_RING_DROPS, 32'd2, "frames dropped at a full queue");
    check_register(ADDR_DET_THRESHOLD, 32'h0000_1234, "queued write");
    check_register(ADDR_CAPTURE, 32'd9, "queued write");
    check_register(ADDR_PLL_GAINS, 32'h0102, "queued write");
    check_register(ADDR_DET_FRAMES, 32'd3, "queued write");
    check_register(ADDR_FRAME_PERIOD, 32'd1088, "dropped write");

    // drop count is kept over a core reset and cleared by the ring reset
    ring_idle(1);
    #(5.0);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    @(posedge ring_clk);
    wait_core_awake();
    check_register(ADDR_RING_DROPS, 32'd2, "RING_DROPS over a core reset");
    ring_idle(1);
    #(7.0);
    ring_rst_n = 1'b0;
    #(200.0);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    wait_core_awake();
    ring_read_pair(ADDR_RING_DROPS, first, value);
    if (first !== 32'd0)
      fail($sformatf("first read after the ring reset returns %08h", first));
    if (value !== 32'd0)
      fail($sformatf("RING_DROPS %08h after the ring reset", value));

    // frames for other nodes and pass frames
    ring_write(ADDR_CAPTURE, 32'd6);
    for (int hop = 1; hop < 64; hop++) begin
      ring_frame(8'h40 | hop, ADDR_CAPTURE, 32'd10 + hop % 5);
      ring_frame(8'h80 | hop, ADDR_CAPTURE, random32());
      if (hop % 3 == 0)
        ring_idle(random_below(3));
    end
    ring_frame(8'h00, ADDR_CAPTURE, 32'd12);
    ring_frame(8'hC0, ADDR_CAPTURE, 32'd13);
    ring_frame(8'h00 | 6'd5, ADDR_CAPTURE, 32'd14);
    ring_frame(8'hC0 | 6'd9, ADDR_CAPTURE, 32'd15);
    ring_idle(12);
    check_register(ADDR_CAPTURE, 32'd6, "frames for other nodes");
    if (ring_frames_seen < 130)
      fail("frames not forwarded");

    // housekeeping and RECORDS count
    housekeeping_status = STATUS_SWEEP;
    housekeeping_overrun = 16'd0;
    for (int n = 0; n < 3; n++)
      housekeeping_record("housekeeping after resets");
    check_register(ADDR_RECORDS, 32'd3, "RECORDS");
  endtask

  // flag stimulus
  // tone set 0 holds LANES + 17 tones, one more than the free lanes and the carrier table take, and
  // set 1 holds 65, one more than the candidate memory
  localparam int TONE_AMPLITUDE = 400;
  localparam logic [31:0] TONE_THRESHOLD = 32'h0001_0000;

  logic [31:0] tone_frames [0:1][0:1023];
  int tone_counts [0:1];
  int tone_set = 0;
  int tone_next = 0;
  bit flag_stream = 1'b0;
  bit flag_paced = 1'b0;
  int unsigned flag_sent = 0;
  int unsigned flag_until = 0;
  int flag_wait = 0;
  logic [39:0] flag_first_stamp = '0;

  task automatic build_tones(input int set, input int count);
    real angle;
    real re;
    real im;
    tone_counts[set] = count;
    for (int n = 0; n < 1024; n++) begin
      re = 0.0;
      im = 0.0;
      for (int k = 0; k < count; k++) begin
        angle = 2.0 * 3.141592653589793 * ((7 + 15 * k) * n % 1024) / 1024.0 + 0.37 * k * k;
        re += TONE_AMPLITUDE * $cos(angle);
        im += TONE_AMPLITUDE * $sin(angle);
      end
      tone_frames[set][n] = {16'(int'(re)), 16'(int'(im))};
    end
  endtask

  always @(negedge clk)
    if (flag_stream) begin
      if (flag_wait > 0) begin
        smp_valid = 1'b0;
        flag_wait--;
      end else if (flag_sent < flag_until) begin
        if (flag_sent % 1024 == 0)
          tone_set = tone_next;
        smp_valid = 1'b1;
        smp_i = tone_frames[tone_set][flag_sent % 1024][31:16];
        smp_q = tone_frames[tone_set][flag_sent % 1024][15:0];
        flag_sent++;
        flag_wait = 15;
      end else
        smp_valid = 1'b0;
    end

  // time_count runs free, so it numbers the core cycles in which samples are taken
  always @(posedge clk)
    if (flag_stream && smp_valid === 1'b1) begin
      if (flag_sent == 1)
        flag_first_stamp = time_count;
      else if (flag_paced && time_count !== flag_first_stamp + 40'(16 * (flag_sent - 1)))
        fail($sformatf("sample %0d taken at time %0d, off the 16-cycle grid from %0d", flag_sent - 1, time_count, flag_first_stamp));
    end

  function automatic logic [39:0] sample_stamp(input int unsigned index);
    return flag_first_stamp + 40'(16 * index);
  endfunction

  task automatic stream_samples(input int unsigned count);
    flag_until = count;
    flag_stream = 1'b1;
    while (flag_sent < count && !finished)
      ring_idle(1);
    ring_idle(2);
  endtask

  task automatic load_twiddle();
    twiddle[255] = 'x;
    $readmemh("tests/cases/twiddle.hex", twiddle);
    if ($isunknown(twiddle[255]))
      fail("tests/cases/twiddle.hex missing or short");
    ring_write(ADDR_TW_PTR, 32'd0);
    for (int k = 0; k < 256; k++)
      ring_write(ADDR_TW_DATA, twiddle[k]);
    ring_write(ADDR_CONTROL, 32'd2);
    ring_idle(12);
  endtask

  task automatic start_stream(input int period, input int frames, input logic [31:0] threshold, input int set);
    ring_write(ADDR_FRAME_PERIOD, period);
    ring_write(ADDR_DET_FRAMES, frames);
    ring_write(ADDR_DET_THRESHOLD, threshold);
    tone_next = set;
    flag_stream = 1'b0;
    flag_sent = 0;
    flag_until = 0;
    flag_wait = 0;
    ring_write(ADDR_CONTROL, 32'd3);
    ring_idle(12);
  endtask

  task automatic wait_core_cycles(input int cycles);
    longint unsigned end_cycle;
    end_cycle = cycle + cycles;
    while (cycle < end_cycle && !finished)
      ring_idle(16);
  endtask

  // housekeeping records
  task automatic wait_records(input int unsigned count, input string what);
    int waited = 0;
    while (hk_log_count < count && waited < 400) begin
      ring_idle(1);
      waited++;
    end
    if (hk_log_count < count)
      fail($sformatf("%s: housekeeping record missing", what));
  endtask

  task automatic check_record_status(input int unsigned index, input logic [31:0] expected, input string what);
    if (hk_log_status[index % 64] !== expected)
      fail($sformatf("%s: housekeeping STATUS %08h, expected %08h", what, hk_log_status[index % 64], expected));
  endtask

  task automatic check_status_record(input logic [31:0] expected, input string what);
    int unsigned seen;
    seen = hk_log_count;
    ring_write(ADDR_HOUSEKEEPING, random32());
    wait_records(seen + 1, what);
    check_record_status(seen, expected, what);
  endtask

  // core reset and the earliest clear
  // a record requested first shows what the reset left, before any clear
  task automatic core_reset_and_clear(input string what, input bit record_first);
    int unsigned seen;
    ring_idle(1);
    wait_ns(3.0 + random_below(30));
    rst_n = 1'b0;
    wait_ns(160.0 + random_below(100));
    rst_n = 1'b1;
    flag_stream = 1'b0;
    smp_valid = 1'b0;
    repeat (2) @(posedge clk);
    repeat (4) @(posedge ring_clk);
    seen = hk_log_count;
    if (record_first)
      ring_write(ADDR_HOUSEKEEPING, 32'd0);
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ring_write(ADDR_HOUSEKEEPING, 32'd0);
    wait_records(seen + 1 + record_first, what);
    if (record_first)
      check_record_status(seen, 32'd0, $sformatf("%s, record requested first", what));
    check_record_status(seen + record_first, 32'd0, $sformatf("%s, record behind the earliest clear", what));
    wait_sweep();
    check_register(ADDR_STATUS, STATUS_SWEEP, what);
    check_register(ADDR_REVISION, REVISION_VALUE, what);
    check_register(ADDR_ID, id_value, what);
  endtask

  // writes that leave STATUS unchanged
  task automatic check_idle_writes(input logic [31:0] status, input string what);
    ring_write(ADDR_STATUS, 32'd0);
    check_register(ADDR_STATUS, status, $sformatf("%s, after a write of zeros", what));
    ring_write(ADDR_STATUS, STATUS_READ_ONLY);
    check_register(ADDR_STATUS, status, $sformatf("%s, after a write of the read-only bits", what));
    ring_write(ADDR_STATUS, STATUS_FLAGS & ~status);
    check_register(ADDR_STATUS, status, $sformatf("%s, after a write of the clear flags", what));
  endtask

  // status flags run
  task automatic flag_stage(input int kind);
    string name;
    logic [31:0] flags;
    logic [31:0] clears;
    logic [31:0] status;
    logic [31:0] busy;
    name = kind == 0 ? "fft_late" : kind == 1 ? "sched_late" : kind == 2 ? "table_overflow" : "cand_overflow";
    core_reset_and_clear($sformatf("core reset before %s", name), 1'b0);
    load_twiddle();
    busy = '0;
    case (kind)
      // frame 1 starts in the transform of frame 0, and no search comes before frame 15
      0: begin
        start_stream(1024, 15, 32'hFFFF_FFFF, 0);
        stream_samples(1024 + 8);
        flags = FLAG_FFT_LATE;
      end
      // frame 1 starts after the transform of frame 0 ends (sample 1,733) and before its search ends (1,798)
      1: begin
        start_stream(1760, 1, 32'hFFFF_FFFF, 0);
        stream_samples(1760 + 8);
        flags = FLAG_SCHED_LATE;
      end
      // the lanes take the first tones, 16 more fill the table and the last finds it full
      2: begin
        start_stream(2000, 1, TONE_THRESHOLD, 0);
        stream_samples(2000 + 8);
        flags = FLAG_TABLE_OVERFLOW;
        busy = (32'd1 << lanes) - 1;
        check_register(ADDR_CAND_COUNT, tone_counts[0], "candidates of the table_overflow frame");
      end
      default: begin
        start_stream(2000, 1, TONE_THRESHOLD, 1);
        stream_samples(1024);
        wait_core_cycles(16000);
        flags = FLAG_CAND_OVERFLOW | FLAG_TABLE_OVERFLOW;
        check_register(ADDR_CAND_COUNT, 32'd64, "candidates of the cand_overflow frame");
      end
    endcase
    wait_core_cycles(200);
    status = STATUS_LOADED | STATUS_SWEEP | STATUS_ENABLED | flags | busy << 16;
    check_register(ADDR_STATUS, status, $sformatf("%s set by its cause", name));
    check_status_record(status, $sformatf("%s before its clear", name));
    check_idle_writes(status, name);
    // cand_overflow alone is cleared, so that table_overflow meets the next core reset
    clears = kind == 3 ? FLAG_CAND_OVERFLOW : flags;
    for (int bit_index = 5; bit_index >= 2; bit_index--)
      if (clears[bit_index]) begin
        ring_write(ADDR_STATUS, 32'd1 << bit_index);
        status[bit_index] = 1'b0;
        check_register(ADDR_STATUS, status, $sformatf("%s after a write of STATUS bit %0d", name, bit_index));
      end
    check_status_record(status, $sformatf("%s after its clear", name));
    check_register(ADDR_ID, id_value, $sformatf("ID after the %s stage", name));
  endtask

  task automatic run_status_flags();
    int unsigned seen;
    logic [31:0] status;
    logic [31:0] value;
    time_free = 1'b1;
    idle_random = 1'b1;
    housekeeping_loose = 1'b1;
    watchdog_ns = 6.0e6;
    power_up();
    build_tones(0, lanes + 17);
    build_tones(1, 65);

    // identification and writes with no flag set
    check_register(ADDR_REVISION, REVISION_VALUE, "REVISION after power-up");
    check_register(ADDR_ID, 32'h0A5A_0000 + lanes, "ID after power-up");
    wait_sweep();
    check_idle_writes(STATUS_SWEEP, "no flag set");
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_STATUS, STATUS_SWEEP, "no flag set, after a write of ones");
    ring_write(ADDR_REVISION, 32'd0);
    check_register(ADDR_REVISION, REVISION_VALUE, "REVISION after a write of zeros");
    ring_write(ADDR_REVISION, 32'hFFFF_FFFF);
    check_register(ADDR_REVISION, REVISION_VALUE, "REVISION after a write of ones");
    check_register(ADDR_ID, id_value, "ID after writes to STATUS and REVISION");
    check_register(8'h2F, 32'd0, "unused address below REVISION");
    check_register(8'h31, 32'd0, "unused address above REVISION");

    for (int kind = 0; kind < 4; kind++)
      flag_stage(kind);

    // all four flags, with frame 1 in the transform and the search of frame 0, whose late decision
    // assigns no lane
    core_reset_and_clear("core reset with table_overflow set", 1'b1);
    load_twiddle();
    start_stream(1024, 1, TONE_THRESHOLD, 1);
    stream_samples(1024 + 8);
    wait_core_cycles(16000);
    status = STATUS_LOADED | STATUS_SWEEP | STATUS_ENABLED | STATUS_FLAGS;
    check_register(ADDR_STATUS, status, "all four flags");

    // a clear between two housekeeping requests, as back-to-back frames
    seen = hk_log_count;
    ring_write(ADDR_HOUSEKEEPING, 32'd0);
    ring_write(ADDR_STATUS, FLAG_FFT_LATE);
    ring_write(ADDR_HOUSEKEEPING, 32'd0);
    wait_records(seen + 2, "records around a clear");
    check_record_status(seen, status, "record requested before the clear");
    status = status & ~FLAG_FFT_LATE;
    check_record_status(seen + 1, status, "record requested after the clear");
    check_register(ADDR_STATUS, status, "after a clear between two records");

    // write-back of the value read
    ring_read(ADDR_STATUS, value);
    if (value !== status)
      fail($sformatf("STATUS %08h, expected %08h", value, status));
    ring_write(ADDR_STATUS, value);
    status = STATUS_LOADED | STATUS_SWEEP | STATUS_ENABLED;
    check_register(ADDR_STATUS, status, "after writing back the value read");

    // frame 3 starts in the transform and the search of frame 2, so the read sees the late flags and
    // the overflows come after it, before the write-back
    stream_samples(3072 + 8);
    ring_read(ADDR_STATUS, value);
    if (value !== (status | FLAG_FFT_LATE | FLAG_SCHED_LATE))
      fail($sformatf("STATUS %08h before the search of frame 2 ends, expected %08h", value, status | FLAG_FFT_LATE | FLAG_SCHED_LATE));
    wait_core_cycles(16000);
    check_register(ADDR_STATUS, status | STATUS_FLAGS, "flags between the read and the write-back");
    ring_write(ADDR_STATUS, value);
    status = status | FLAG_CAND_OVERFLOW | FLAG_TABLE_OVERFLOW;
    check_register(ADDR_STATUS, status, "after writing back a value read before two events");
    check_status_record(status, "record after the write-back");

    // core reset with flags set
    core_reset_and_clear("core reset with two flags set", 1'b1);
  endtask

  // status meet run
  // with FRAME_PERIOD 1024 each odd frame starts in the transform and the search of the even frame
  // before it, which raises fft_late and sched_late, and the search raises cand_overflow once with
  // tone set 1 or its late decision table_overflow once with set 0, all timed from the even frame's
  // last sample
  // a write queued while clk is held executes a fixed number of cycles after the restart, and a
  // record's time field gives the cycle of its request, so the ports alone place and observe a cycle
  localparam int MEET_COARSE = 0;
  localparam int MEET_SEARCH = 1;
  localparam int MEET_TESTS = 2;
  localparam int MEET_DONE = 5;
  localparam int NONE = -1000000;

  logic [39:0] write_latency = '0;
  int meet_step [0:3];
  int meet_low [0:3];
  int meet_high [0:3];
  int meet_results [0:3][0:2];
  logic [31:0] meet_flags [0:3] = '{FLAG_FFT_LATE, FLAG_SCHED_LATE, FLAG_TABLE_OVERFLOW, FLAG_CAND_OVERFLOW};
  string meet_names [0:3] = '{"fft_late", "sched_late", "table_overflow", "cand_overflow"};

  // clk stops low after the falling edge at which time_count becomes stamp
  task automatic hold_clock_at(input logic [39:0] stamp, input string what);
    if (time_count + 40'd2 > stamp) begin
      fail($sformatf("%s: time %0d has passed, now %0d", what, stamp, time_count));
      return;
    end
    while (time_count != stamp - 40'd1) begin
      @(negedge clk);
      #1ps;
    end
    clk_hold = 1'b1;
    @(negedge clk);
    #1ps;
    if (time_count !== stamp)
      fail($sformatf("%s: clk held at time %0d, not %0d", what, time_count, stamp));
  endtask

  // a write that executes in the core cycle whose time_count is stamp
  task automatic placed_write(input logic [7:0] address, input logic [31:0] data, input logic [39:0] stamp, input string what);
    hold_clock_at(stamp - write_latency, what);
    ring_write(address, data);
    ring_idle(8);
    clk_hold = 1'b0;
  endtask

  task automatic measure_write_latency();
    int unsigned seen;
    logic [39:0] stamp;
    logic [39:0] latency;
    for (int trial = 0; trial < 3; trial++) begin
      ring_idle(12 + random_below(8));
      seen = hk_log_count;
      stamp = time_count + 40'd20;
      hold_clock_at(stamp, "write latency");
      ring_write(ADDR_HOUSEKEEPING, 32'd0);
      ring_idle(8 + trial);
      clk_hold = 1'b0;
      wait_records(seen + 1, "write latency");
      latency = hk_log_time[seen % 64] - 40'd1 - stamp;
      if (trial > 0 && latency != write_latency)
        fail($sformatf("a held write ran %0d cycles after the restart, before %0d", latency, write_latency));
      write_latency = latency;
    end
    if (write_latency < 2 || write_latency > 16)
      fail($sformatf("a held write ran %0d cycles after the restart", write_latency));
    note($sformatf("a write queued while clk is held executes %0d cycles after clk restarts", write_latency));
  endtask

  // the cycles of a record stream that do and do not show the flag narrow its event
  task automatic narrow_event(input int flag, input int unsigned first, input logic [39:0] mark);
    int offset;
    for (int unsigned index = first; index < hk_log_count; index++) begin
      offset = int'(hk_log_time[index % 64] - 40'd1 - mark);
      if ((hk_log_status[index % 64] & meet_flags[flag]) != 0) begin
        if (offset < meet_high[flag])
          meet_high[flag] = offset;
      end else if (offset > meet_low[flag])
        meet_low[flag] = offset;
    end
    if (meet_low[flag] >= meet_high[flag])
      fail($sformatf("%s shown in a record of cycle %0d and not in one of cycle %0d", meet_names[flag], meet_high[flag], meet_low[flag]));
  endtask

  // one step for one flag at its event of this period
  task automatic meet_action(input int flag, input logic [39:0] mark);
    int unsigned seen;
    int unsigned sent;
    int unsigned done;
    int step;
    int middle;
    int offset;
    logic [31:0] value;
    logic [31:0] bit_mask;
    bit_mask = meet_flags[flag];
    step = meet_step[flag];
    seen = hk_log_count;
    if (step == MEET_COARSE) begin
      // requests back to back until a record shows the flag
      sent = 0;
      done = seen;
      while (meet_high[flag] == -NONE && sent < 1000 && !finished) begin
        ring_write(ADDR_HOUSEKEEPING, 32'd0);
        sent++;
        narrow_event(flag, done, mark);
        done = hk_log_count;
      end
      ring_idle(12);
      wait_records(seen + sent, "record stream");
      narrow_event(flag, done, mark);
      if (meet_low[flag] == NONE || meet_high[flag] - meet_low[flag] > 64)
        fail($sformatf("%s: records of cycles %0d and %0d bound its event", meet_names[flag], meet_low[flag], meet_high[flag]));
      meet_step[flag] = MEET_SEARCH;
    end else if (step == MEET_SEARCH) begin
      middle = (meet_low[flag] + meet_high[flag]) / 2;
      placed_write(ADDR_HOUSEKEEPING, 32'd0, mark + 40'(middle), $sformatf("%s probe", meet_names[flag]));
      wait_records(seen + 1, "placed record");
      offset = int'(hk_log_time[seen % 64] - 40'd1 - mark);
      if (offset != middle)
        fail($sformatf("%s: a placed request ran at cycle %0d, not %0d", meet_names[flag], offset, middle));
      narrow_event(flag, seen, mark);
    end else begin
      // a clear one cycle before, in and one cycle after the event's cycle
      offset = step - MEET_TESTS - 1;
      placed_write(ADDR_STATUS, bit_mask, mark + 40'(meet_high[flag] + offset), $sformatf("%s clear", meet_names[flag]));
      ring_idle(8);
      ring_read(ADDR_STATUS, value);
      meet_results[flag][offset + 1] = (value & bit_mask) != 0;
      if ((value & bit_mask) !== (offset <= 0 ? bit_mask : 32'd0))
        fail($sformatf("%s %0d after a clear %0d cycles from its event's cycle, expected %0d",
                       meet_names[flag], (value & bit_mask) != 0, offset, offset <= 0));
      meet_step[flag] = step + 1;
    end
    if (meet_step[flag] == MEET_SEARCH && meet_high[flag] - meet_low[flag] == 1)
      meet_step[flag] = MEET_TESTS;
    if (meet_step[flag] == MEET_DONE)
      note($sformatf("%s comes %0d cycles after the even frame's last sample; clears at -1, 0 and +1 cycles from it leave %0d %0d %0d",
                     meet_names[flag], meet_high[flag], meet_results[flag][0], meet_results[flag][1], meet_results[flag][2]));
    // the table overflows of a 65-tone search go on for some hundred cycles after cand_overflow
    wait_core_cycles(1000);
    ring_write(ADDR_STATUS, STATUS_FLAGS);
    check_read(ADDR_STATUS, 32'd0, STATUS_FLAGS, $sformatf("flags cleared after a step of %s", meet_names[flag]));
  endtask

  task automatic run_status_meet();
    int late;
    int overflow;
    int unsigned mark;
    time_free = 1'b1;
    idle_random = 1'b1;
    housekeeping_loose = 1'b1;
    watchdog_ns = 9.0e6;
    power_up();
    build_tones(0, lanes + 17);
    build_tones(1, 65);
    wait_sweep();
    load_twiddle();
    measure_write_latency();
    for (int flag = 0; flag < 4; flag++) begin
      meet_step[flag] = MEET_COARSE;
      meet_low[flag] = NONE;
      meet_high[flag] = -NONE;
    end

    start_stream(1024, 1, TONE_THRESHOLD, 0);
    flag_paced = 1'b1;
    flag_until = 32'hFFFF_FFFF;
    flag_stream = 1'b1;

    // period 0 fills the carrier table
    late = 0;
    overflow = 2;
    for (int period = 0; period < 40 && (late < 2 || overflow < 4) && !finished; period++) begin
      mark = 2048 * period + 1023;
      while (flag_sent < mark - 6 && !finished)
        ring_idle(1);
      if (period == 0) begin
        wait_core_cycles(16000);
        ring_write(ADDR_STATUS, STATUS_FLAGS);
        check_read(ADDR_STATUS, 32'd0, STATUS_FLAGS, "flags cleared after the first period");
        continue;
      end
      if (late < 2) begin
        meet_action(late, sample_stamp(mark));
        if (meet_step[late] == MEET_DONE)
          late++;
      end
      if (overflow < 4) begin
        meet_action(overflow, sample_stamp(mark));
        if (meet_step[overflow] == MEET_DONE) begin
          overflow++;
          tone_next = 1;
        end
      end
    end
    if (late < 2 || overflow < 4)
      fail("the meetings of clears and events did not finish in 40 periods");
    flag_stream = 1'b0;
    ring_write(ADDR_CONTROL, 32'd2);
  endtask

  // testbench state as at the start, between the runs of a list
  task automatic clear_run_state();
    time_free = 1'b0;
    idle_random = 1'b0;
    clk_hold = 1'b0;
    ready_direct = 1'b0;
    ready_low_256 = 0;
    rec_ready = 1'b1;
    smp_valid = 1'b0;
    housekeeping_loose = 1'b0;
    housekeeping_status = STATUS_SWEEP;
    housekeeping_status_mask = 32'hFFFF_FFFF;
    housekeeping_overrun = '0;
    housekeeping_sent_slack = 1;
    model_run = 1'b0;
    streaming = 1'b0;
    stream_wait = 0;
    samples_driven = 0;
    gap_index = 0;
    n_gaps = 0;
    lanes_bound = 0;
    records_matched = 0;
    records_correct = 0;
    poll_count = 0;
    polls_all_busy = 0;
    concurrent_bursts = 0;
  endtask

  // main
  // +case names one run, or several separated by commas that run in order in one simulation
  string run_names [$];

  initial begin
    int start;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    start = 0;
    for (int n = 0; n <= case_name.len(); n++)
      if (n == case_name.len() || case_name[n] == ",") begin
        run_names.push_back(case_name.substr(start, n - 1));
        start = n + 1;
      end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.843;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    for (int n = 0; n < case_name.len(); n++)
      random_state = random_state * 33 + case_name[n];
    if (random_state == 0)
      random_state = 1;
    ring_phase_ps = 1000 + random_below(39000);
    note($sformatf("case %s, seed %0d, clk %0.3f ns, ring_clk phase %0.3f ns", case_name, seed, period_ns, ring_phase_ps / 1000.0));
    // both resets fall before the first clock edge, so that every flip-flop sees its reset edge
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    start_clocks();
    @(posedge ring_clk);
    foreach (run_names[r]) begin
      run_name = run_names[r];
      if (r > 0) begin
        note($sformatf("run %s", run_name));
        clear_run_state();
      end
      case (run_name)
        "records": run_records();
        "resets": run_resets();
        "registers": run_registers();
        "status_flags": run_status_flags();
        "status_meet": run_status_meet();
        "hk_queue_full": run_hk_queue_full();
        "reset_commit": run_reset_commit();
        default: run_model();
      endcase
      ring_idle(8);
      if (record_index != 0)
        fail("record left incomplete at the end of the run");
    end
    finish_run();
  end

endmodule

module otranto_tb;

  localparam int MAX_LANES = 10;
  localparam int MAX_SAMPLES = 1 << 19;
  localparam int MAX_RING = 1 << 14;
  localparam int MAX_RECORDS = 512;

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

  localparam logic [7:0] OP_WRITE = 8'h40;
  localparam logic [7:0] OP_READ = 8'h80;

  localparam logic [31:0] STATUS_LOADED = 32'h01;
  localparam logic [31:0] STATUS_SWEEP = 32'h02;
  localparam logic [31:0] STATUS_ENABLED = 32'h40;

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
      finish_run();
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
        finish_run();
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
  logic [31:0] housekeeping_status = STATUS_SWEEP;
  logic [31:0] housekeeping_status_mask = 32'hFFFF_FFFF;
  logic [15:0] housekeeping_overrun = '0;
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
    if (word1[47:32] < housekeeping_sent_at_request[slot] || word1[47:32] > housekeeping_sent_at_request[slot] + 1)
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
  bit expected_matched [0:MAX_RECORDS-1];
  int n_samples = 0;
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
    folder = {"tests/cases/", case_name, "/"};
    for (int w = 0; w < 16; w++)
      meta[w] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[0] == 32'hFFFF_FFFF || meta[15] == 32'hFFFF_FFFF || meta[1] < 16) begin
      fail($sformatf("%smeta.hex missing or malformed", folder));
      finish_run();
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
    if (n_samples > MAX_SAMPLES || n_ring > MAX_RING || n_expected > MAX_RECORDS) begin
      fail("case larger than the testbench's arrays");
      finish_run();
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
    for (int r = 0; r < MAX_RECORDS; r++)
      expected_matched[r] = 1'b0;
    for (int l = 0; l < MAX_LANES; l++)
      last_all_busy_sample[l] = -1;
    if (errors != 0)
      finish_run();
  endtask

  // resets
  task automatic power_up();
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

  task automatic run_model();
    int index;
    int poll_interval;
    int drain;
    longint target;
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
    watchdog_ns = period_ns * (real'(n_samples) * spacing + 1024.0 * (meta[13] == 0 ? 128 : meta[13])) + 3000.0 * n_ring + 2.0e5;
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
      target = longint'(first_sample_cycle) + at_sample * spacing + delay;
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
    for (int waited = 0; records_matched < n_expected; waited += 16) begin
      if (waited * 40.0 > drain * period_ns) begin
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

  // main
  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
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
    case (case_name)
      "records": run_records();
      "resets": run_resets();
      "registers": run_registers();
      default: run_model();
    endcase
    ring_idle(8);
    if (record_index != 0)
      fail("record left incomplete at the end of the run");
    finish_run();
  end

endmodule

module enable_toggle_tb;

  localparam int SPACING = 16;

  localparam logic [7:0] OP_WRITE = 8'h40;

  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_TW_PTR        = 8'h03;
  localparam logic [7:0] ADDR_TW_DATA       = 8'h04;
  localparam logic [7:0] ADDR_FRAME_PERIOD  = 8'h05;
  localparam logic [7:0] ADDR_DET_FRAMES    = 8'h06;
  localparam logic [7:0] ADDR_DET_THRESHOLD = 8'h07;
  localparam logic [7:0] ADDR_CAPTURE       = 8'h08;
  localparam logic [7:0] ADDR_PLL_GAINS     = 8'h09;

  // CONTROL values that keep twiddle_loaded as it is
  localparam logic [31:0] DISABLE = 32'h2;
  localparam logic [31:0] ENABLE  = 32'h3;

  // toggle groups
  localparam int LOAD    = 0;
  localparam int PAIRS   = 1;
  localparam int QUEUED  = 2;
  localparam int GROUPS  = 3;
  localparam string GROUP_NAME[GROUPS] = '{"load", "back-to-back pairs", "pairs queued behind a held write"};

  localparam int PAIR_COUNT   = 800;
  localparam int QUEUED_COUNT = 48;
  localparam int PAIR_GAPS    = 19;

  // a run with fewer toggles between samples than these did not exercise the stage
  localparam int PAIR_MINIMUM   = 700;
  localparam int QUEUED_MINIMUM = 40;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic [39:0] time_count = '0;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_in = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_frame;

  otranto dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .time_count    (time_count),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .rec_ready     (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_in_frame (ring_in_frame),
    .ring_out      (ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("enable-toggle: error, %s", text);
    end
  endtask

  // clocks
  localparam int CLK_HIGH_PS = 3922;
  localparam int CLK_LOW_PS  = 3921;

  int  ring_period_ps = 40000;
  bit  clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(CLK_LOW_PS * 1ps);
      clk = 1'b1;
      #(CLK_HIGH_PS * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(1700ps);
    forever begin
      ring_clk = 1'b1;
      #((ring_period_ps / 2) * 1ps);
      ring_clk = 1'b0;
      #((ring_period_ps - ring_period_ps / 2) * 1ps);
    end
  end

  // core reset end, on the second clk edge after rst_n rises
  realtime core_awake_ns = -1.0;
  int      core_edges = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_edges = 0;
    end else if (core_edges < 2) begin
      core_edges++;
      if (core_edges == 2) begin
        core_awake_ns = $realtime;
      end
    end
  end

  // ring frames
  localparam int FRAME_SLOTS = 1024;

  logic [39:0] frame_slot [FRAME_SLOTS];
  int          frame_idle [FRAME_SLOTS];
  int          frames_queued = 0;
  int          frames_sent = 0;
  int          frame_byte = 0;
  logic [39:0] frame = '0;
  realtime     first_frame_ns = -1.0;

  task automatic queue_frame(input int idle, input logic [7:0] address, input logic [31:0] data);
    if (frames_queued - frames_sent >= FRAME_SLOTS) begin
      wait (frames_queued - frames_sent < FRAME_SLOTS);
    end
    frame_slot[frames_queued % FRAME_SLOTS] = {address, data};
    frame_idle[frames_queued % FRAME_SLOTS] = idle;
    frames_queued++;
  endtask

  task automatic wait_frames();
    wait (frames_sent == frames_queued);
  endtask

  // bytes change on the falling edge, and a frame follows the last one at once unless it asks for
  // idle cycles; the first command byte is sampled no sooner than four ring_clk periods after the
  // core reset ends
  function automatic bit ring_open();
    return core_awake_ns >= 0.0
           && $realtime + ring_period_ps / 2000.0 >= core_awake_ns + 4.0 * ring_period_ps / 1000.0;
  endfunction

  always @(negedge ring_clk) begin
    bit start;
    start = frame_byte == 0 && frames_sent < frames_queued && ring_open();
    if (start && frame_idle[frames_sent % FRAME_SLOTS] > 0) begin
      frame_idle[frames_sent % FRAME_SLOTS]--;
      start = 1'b0;
    end
    if (start) begin
      frame = frame_slot[frames_sent % FRAME_SLOTS];
      ring_in = OP_WRITE;
      ring_in_frame = 1'b1;
      frame_byte = 1;
      if (first_frame_ns < 0.0) begin
        first_frame_ns = $realtime + ring_period_ps / 2000.0;
      end
    end else if (frame_byte > 0) begin
      ring_in = frame_byte == 1 ? frame[39:32] : frame[31 - 8 * (frame_byte - 2) -: 8];
      ring_in_frame = 1'b0;
      frame_byte = frame_byte == 5 ? 0 : frame_byte + 1;
      if (frame_byte == 0) begin
        frames_sent++;
      end
    end else begin
      ring_in = '0;
      ring_in_frame = 1'b0;
    end
  end

  // samples, offered in every cycle; a gap request holds smp_valid low for a while after the next
  // accepted sample, which moves the accepted samples against the ring
  int unsigned noise = 32'h1234_5678;
  bit          sampling = 1'b0;
  int          gap_request = -1;
  int          gap_left = 0;

  always @(negedge clk) begin
    if (gap_request >= 0 && dut.sample_strobe) begin
      gap_left = SPACING - 1 + gap_request;
      gap_request = -1;
    end
    smp_valid = sampling && gap_left == 0;
    if (gap_left > 0) begin
      gap_left--;
    end
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    smp_i = 16'(int'(noise[8:0]) - 256);
    smp_q = 16'(int'(noise[24:16]) - 256);
    time_count = time_count + 40'd1;
  end

  // enable edges against the input stage's strobes, seen after each rising edge
  int      group = LOAD;
  longint  cycle = 0;
  longint  last_strobe = -1000;
  longint  disable_cycle = 0;
  longint  enable_cycle = 0;
  longint  strobe_before = 0;
  int      offset = 0;
  int      toggle_group = LOAD;
  bit      enable_before = 1'b0;
  bit      reenabled = 1'b0;

  int      toggles [GROUPS];
  int      immediate [GROUPS];
  int      shortest_spacing [GROUPS];
  int      shortest_low [GROUPS];
  int      longest_low [GROUPS];
  bit      offset_seen [GROUPS][SPACING];

  always @(negedge clk) begin
    cycle++;
    if (dut.sample_strobe) begin
      if (reenabled) begin
        reenable_done();
      end
      last_strobe = cycle;
    end
    if (enable_before && !dut.cfg_enable) begin
      disable_cycle = cycle;
      strobe_before = last_strobe;
      offset = int'(cycle - last_strobe);
      toggle_group = group;
    end
    if (!enable_before && dut.cfg_enable) begin
      enable_cycle = cycle;
      reenabled = 1'b1;
    end
    enable_before = dut.cfg_enable;
  end

  // a toggle counts when a sample was accepted within one spacing before the disable
  task automatic reenable_done();
    int spacing;
    int low;
    reenabled = 1'b0;
    spacing = int'(cycle - strobe_before);
    low = int'(enable_cycle - disable_cycle);
    if (toggle_group == LOAD || offset >= SPACING) begin
      return;
    end
    if (spacing < SPACING) begin
      fail($sformatf("%s: strobes %0d cycles apart across a disable %0d cycles after a sample and a re-enable %0d cycles later",
                     GROUP_NAME[toggle_group], spacing, offset, low));
    end
    toggles[toggle_group]++;
    offset_seen[toggle_group][offset] = 1'b1;
    if (cycle == enable_cycle + 1) begin
      immediate[toggle_group]++;
    end
    if (shortest_spacing[toggle_group] == 0 || spacing < shortest_spacing[toggle_group]) begin
      shortest_spacing[toggle_group] = spacing;
    end
    if (shortest_low[toggle_group] == 0 || low < shortest_low[toggle_group]) begin
      shortest_low[toggle_group] = low;
    end
    if (low > longest_low[toggle_group]) begin
      longest_low[toggle_group] = low;
    end
  endtask

  // register accesses that reached the core
  int commits = 0;

  always @(posedge clk) begin
    if (dut.u_ring.u_registers.commit) begin
      commits++;
    end
  end

  // twiddle table and configuration, as the testbench's cases load them
  logic [31:0] twiddle [256];

  task automatic load_twiddle();
    queue_frame(0, ADDR_TW_PTR, 32'd0);
    for (int word = 0; word < 256; word++) begin
      queue_frame(0, ADDR_TW_DATA, twiddle[word]);
    end
  endtask

  // a transform's start, seen as the channelizer refusing table writes
  task automatic wait_transform();
    @(negedge clk);
    while (dut.tw_write_ready !== 1'b1) begin
      @(negedge clk);
    end
    while (dut.tw_write_ready !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  function automatic string offsets_missing(input int index);
    string text = "";
    for (int value = 0; value < SPACING; value++) begin
      if (!offset_seen[index][value]) begin
        text = {text, $sformatf(" %0d", value)};
      end
    end
    return text;
  endfunction

  initial begin
    if ($value$plusargs("ring_period_ps=%d", ring_period_ps) && ring_period_ps < 2) begin
      $fatal(1, "enable-toggle: no ring_clk period in %0d ps", ring_period_ps);
    end
    for (int index = 0; index < GROUPS; index++) begin
      toggles[index] = 0;
      immediate[index] = 0;
      shortest_spacing[index] = 0;
      shortest_low[index] = 0;
      longest_low[index] = 0;
      for (int value = 0; value < SPACING; value++) begin
        offset_seen[index][value] = 1'b0;
      end
    end
    twiddle[255] = 'x;
    $readmemh("tests/cases/twiddle.hex", twiddle);
    if ($isunknown(twiddle[255])) begin
      $fatal(1, "tests/cases/twiddle.hex missing or short");
    end

    // both resets fall before the first clock edge, so every flip-flop sees its reset edge; they
    // are held for six ring_clk periods, and the load starts at the earliest frame
    #(500ps);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clocks_on = 1'b1;

    // at a time precision coarser than 1 ps clk rounds to 8 ns and keeps one phase to ring_clk, so
    // such a run stops here
    @(posedge clk);
    if ($rtoi($realtime * 1000.0 + 0.5) != 500 + CLK_LOW_PS) begin
      $fatal(1, "enable-toggle: clk rose at %0.3f ns instead of %0.3f ns", $realtime, (500 + CLK_LOW_PS) / 1000.0);
    end
    repeat (6) @(posedge ring_clk);
    #(3ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    sampling = 1'b1;
    load_twiddle();
    queue_frame(0, ADDR_FRAME_PERIOD, 32'd2100);
    queue_frame(0, ADDR_DET_FRAMES, 32'd4);
    queue_frame(0, ADDR_DET_THRESHOLD, 32'h0100_0000);
    queue_frame(0, ADDR_CAPTURE, 32'd8);
    queue_frame(0, ADDR_PLL_GAINS, 32'h0E08);
    queue_frame(0, ADDR_CONTROL, ENABLE);
    wait_frames();
    repeat (200) @(negedge clk);
    if (dut.cfg_twiddle_loaded !== 1'b1 || dut.cfg_enable !== 1'b1) begin
      fail($sformatf("after the load twiddle_loaded is %b and enable %b", dut.cfg_twiddle_loaded, dut.cfg_enable));
    end

    // disable and enable in back-to-back frames, after a varying number of idle ring cycles
    group = PAIRS;
    for (int pair = 0; pair < PAIR_COUNT; pair++) begin
      queue_frame(pair % PAIR_GAPS, ADDR_CONTROL, DISABLE);
      queue_frame(0, ADDR_CONTROL, ENABLE);
    end
    wait_frames();
    repeat (200) @(negedge clk);

    // the same two frames queued behind a table write that waits for a transform, so the crossing
    // passes them at its own shortest spacing; a sample gap during the transform moves the samples
    // against its end, and the table is loaded again while the stage is disabled
    for (int event_index = 0; event_index < QUEUED_COUNT; event_index++) begin
      group = LOAD;
      if (event_index > 0) begin
        queue_frame(0, ADDR_CONTROL, 32'd0);
        load_twiddle();
        queue_frame(0, ADDR_CONTROL, ENABLE);
        wait_frames();
      end
      wait_transform();
      repeat (64) @(negedge clk);
      group = QUEUED;
      gap_request = event_index % SPACING;
      queue_frame(0, ADDR_TW_PTR, 32'd0);
      queue_frame(0, ADDR_TW_DATA, twiddle[0]);
      queue_frame(0, ADDR_CONTROL, DISABLE);
      queue_frame(0, ADDR_CONTROL, ENABLE);
      wait_frames();
      wait (dut.cfg_enable === 1'b0);
      wait (dut.cfg_enable === 1'b1);
      repeat (4 * SPACING) @(negedge clk);
    end
    group = LOAD;
    repeat (400) @(negedge clk);

    // every frame reached the core
    if (commits != frames_sent || dut.u_ring.drops !== 16'd0) begin
      fail($sformatf("%0d frames sent, %0d register writes executed, %0d dropped at the queue",
                     frames_sent, commits, dut.u_ring.drops));
    end

    // enough toggles between samples, at every offset from the last accepted sample
    if (toggles[PAIRS] < PAIR_MINIMUM || toggles[QUEUED] < QUEUED_MINIMUM) begin
      fail($sformatf("%0d back-to-back and %0d queued toggles between samples, at least %0d and %0d needed",
                     toggles[PAIRS], toggles[QUEUED], PAIR_MINIMUM, QUEUED_MINIMUM));
    end
    for (int index = PAIRS; index < GROUPS; index++) begin
      if (offsets_missing(index) != "") begin
        fail($sformatf("%s: no disable at offsets%s from the last accepted sample", GROUP_NAME[index], offsets_missing(index)));
      end
      if (immediate[index] != toggles[index]) begin
        fail($sformatf("%s: %0d of %0d re-enables took the next sample at once", GROUP_NAME[index], immediate[index], toggles[index]));
      end
    end
    if (toggles[QUEUED] > 0 && longest_low[QUEUED] >= shortest_low[PAIRS]) begin
      fail($sformatf("queued pairs were up to %0d cycles apart, no closer than back-to-back frames (%0d)",
                     longest_low[QUEUED], shortest_low[PAIRS]));
    end

    $display("enable-toggle: result, ring_clk %0.3f ns, first frame sampled %0.3f ns after the core reset's end, %0d frames, %0d writes executed",
             ring_period_ps / 1000.0, first_frame_ns - core_awake_ns, frames_sent, commits);
    for (int index = PAIRS; index < GROUPS; index++) begin
      $display("enable-toggle: result, %s: %0d toggles between samples, enable low %0d to %0d cycles, offsets 0 to 15 %s, shortest spacing across a toggle %0d cycles",
               GROUP_NAME[index], toggles[index], shortest_low[index], longest_low[index],
               offsets_missing(index) == "" ? "all seen" : "not all seen", shortest_spacing[index]);
    end
    $display("enable-toggle: total, %0d disable and re-enable pairs between samples, shortest spacing across one %0d cycles",
             toggles[PAIRS] + toggles[QUEUED],
             shortest_spacing[QUEUED] < shortest_spacing[PAIRS] ? shortest_spacing[QUEUED] : shortest_spacing[PAIRS]);

    if (errors != 0) begin
      $fatal(1, "enable-toggle: %0d error%s", errors, errors == 1 ? "" : "s");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(60ms);
    $fatal(1, "enable-toggle: watchdog at 60 ms");
  end

endmodule

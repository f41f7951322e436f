module lane_turnaround_tb;

  localparam int SPACING    = 16;
  localparam int DECIMATION = 64;
  localparam int TIMEOUT    = 1024;
  localparam int AMPLITUDE  = 8000;

  localparam logic [12:0] FIRST_F8  = 13'd1027;
  localparam logic [12:0] SECOND_F8 = 13'd2600;

  // the first assignment is on a decimation boundary, so the time-out falls on the lane's 1,024th
  // decimated sample
  localparam int ASSIGN_SAMPLE = 1024;
  localparam int MIDDLE_SAMPLE = ASSIGN_SAMPLE + TIMEOUT * DECIMATION / 2 - 1;
  localparam int END_SAMPLE    = ASSIGN_SAMPLE + TIMEOUT * DECIMATION - 1;
  localparam int LAST_SAMPLE   = END_SAMPLE + 2 * DECIMATION;

  // lane 0 takes its last snapshot on the strobe after the end sample, lane 1 on the end sample
  localparam int LANES = 2;
  localparam int SNAPSHOTS = 3;
  localparam int SNAPSHOT_SAMPLE[LANES][SNAPSHOTS] = '{
    '{ASSIGN_SAMPLE - 1, MIDDLE_SAMPLE, END_SAMPLE + 1},
    '{ASSIGN_SAMPLE - 1, MIDDLE_SAMPLE, END_SAMPLE}
  };
  localparam logic EXPECT_BUSY[LANES][SNAPSHOTS]  = '{'{1'b0, 1'b1, 1'b0}, '{1'b0, 1'b1, 1'b1}};
  localparam logic EXPECT_ENDED[LANES][SNAPSHOTS] = '{'{1'b0, 1'b0, 1'b1}, '{1'b0, 1'b0, 1'b0}};
  localparam string LANE_NAME[LANES] = '{"turnaround", "early"};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bus_strobe = 1'b0;
  logic [15:0] bus_i = '0;
  logic [15:0] bus_q = '0;
  logic [39:0] bus_time = '0;
  logic        bus_decimate = 1'b0;

  logic        bus_snapshot [LANES];
  logic        bus_apply [LANES];
  logic        cmd_assign [LANES];
  logic [12:0] cmd_f8 [LANES];
  logic        snap_busy [LANES];
  logic        snap_ended [LANES];
  logic        status_busy [LANES];
  logic        status_frame [LANES];
  logic [12:0] status_f8 [LANES];

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane #(.INDEX(index)) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .bus_strobe      (bus_strobe),
      .bus_i           (bus_i),
      .bus_q           (bus_q),
      .bus_time        (bus_time),
      .bus_decimate    (bus_decimate),
      .bus_snapshot    (bus_snapshot[index]),
      .bus_apply       (bus_apply[index]),
      .cmd_assign      (cmd_assign[index]),
      .cmd_collide     (1'b0),
      .cmd_bin         (10'(cmd_f8[index] >> 3)),
      .cmd_f8          (cmd_f8[index]),
      .cmd_f8ref       (13'd0),
      .replay_request  (1'b0),
      .cfg_kp          (5'd14),
      .cfg_ki          (5'd8),
      .msg_ready       (1'b1),
      .snap_busy       (snap_busy[index]),
      .snap_ended      (snap_ended[index]),
      .status_busy     (status_busy[index]),
      .status_locked   (),
      .status_bitsync  (),
      .status_frame    (status_frame[index]),
      .status_replaying(),
      .status_f8       (status_f8[index]),
      .reacq_valid     (),
      .reacq_cycles    (),
      .msg_valid       (),
      .msg_bits        (),
      .msg_long        (),
      .msg_selftest    (),
      .msg_locked      (),
      .msg_replays     (),
      .msg_freq        (),
      .msg_toa         (),
      .msg_dropped     ()
    );
  end

  always #4 clk = ~clk;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("lane-turnaround: error, %s", text);
    end
  endtask

  // timing of the end sample inside lane 0, in cycles from its lane strobe
  int          cycle = 0;
  int          sample = -1;
  int          decimate_cycle = 0;
  int          mixer_offset = -1;
  int          end_offset = -1;
  int          end_sample = -1;
  int          decimated = 0;
  logic [31:0] checksum = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (g_lane[0].u_lane.strobe && g_lane[0].u_lane.decimate) begin
      decimate_cycle <= cycle;
    end
    if (sample >= END_SAMPLE && mixer_offset < 0
        && g_lane[0].u_lane.mixed_valid && g_lane[0].u_lane.mixed_decimate) begin
      mixer_offset <= cycle - decimate_cycle;
    end
    if (g_lane[0].u_lane.end_event && end_offset < 0) begin
      end_offset <= cycle - decimate_cycle;
      end_sample <= sample;
    end
    if (g_lane[0].u_lane.z_arrive) begin
      decimated <= decimated + 1;
      checksum  <= {checksum[26:0], checksum[31:27]} ^ {g_lane[0].u_lane.z_real, g_lane[0].u_lane.z_imag};
    end
  end

  // a carrier half an F8 step above the first assignment, which the loop locks to, so bit sync
  // never starts and the decimated samples turn slowly
  function automatic logic [31:0] carrier(input int index);
    real angle;
    angle = 2.0 * 3.14159265358979 * real'((index * (2 * int'(FIRST_F8) + 1)) % 16384) / 16384.0 + 0.3;
    return {16'($rtoi(AMPLITUDE * $cos(angle))), 16'($rtoi(AMPLITUDE * $sin(angle)))};
  endfunction

  // snapshots and decisions as the scheduler takes them
  logic snapshot_busy [LANES][SNAPSHOTS];
  logic snapshot_ended [LANES][SNAPSHOTS];
  int   decisions [LANES];
  int   assign_sample [LANES];

  function automatic int snapshot_index(input int lane, input int index);
    for (int number = 0; number < SNAPSHOTS; number++) begin
      if (SNAPSHOT_SAMPLE[lane][number] == index) begin
        return number;
      end
    end
    return -1;
  endfunction

  task automatic drive_sample(input int index);
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      int number;

      // the decision on the previous sample's snapshot, carried out on this one
      number = snapshot_index(lane, index - 1);
      bus_apply[lane] = number >= 0;
      if (number >= 0) begin
        snapshot_busy[lane][number]  = snap_busy[lane];
        snapshot_ended[lane][number] = snap_ended[lane];
        cmd_assign[lane] = !snap_busy[lane];
        cmd_f8[lane]     = decisions[lane] == 0 ? FIRST_F8 : SECOND_F8;
        if (!snap_busy[lane]) begin
          decisions[lane]++;
          assign_sample[lane] = index;
        end
      end
      bus_snapshot[lane] = snapshot_index(lane, index) >= 0;
    end

    sample = index;
    {bus_i, bus_q} = carrier(index);
    bus_time = 40'(index * SPACING);
    bus_decimate = index % DECIMATION == DECIMATION - 1;
    bus_strobe = 1'b1;

    @(negedge clk);
    bus_strobe = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      bus_snapshot[lane] = 1'b0;
      bus_apply[lane]    = 1'b0;
    end
    repeat (SPACING - 2) @(negedge clk);
  endtask

  // lane state between strobes
  task automatic check_lanes(input int index);
    for (int lane = 0; lane < LANES; lane++) begin
      if (index > ASSIGN_SAMPLE && index <= END_SAMPLE && !status_busy[lane]) begin
        fail($sformatf("%s lane idle after sample %0d, before the time-out", LANE_NAME[lane], index));
      end
      if (status_frame[lane]) begin
        fail($sformatf("%s lane found a frame after sample %0d", LANE_NAME[lane], index));
      end
    end
  endtask

  string mixer = "design";

  initial begin
    void'($value$plusargs("mixer=%s", mixer));
    for (int lane = 0; lane < LANES; lane++) begin
      bus_snapshot[lane] = 1'b0;
      bus_apply[lane]    = 1'b0;
      cmd_assign[lane]   = 1'b0;
      cmd_f8[lane]       = '0;
      decisions[lane]    = 0;
      assign_sample[lane] = -1;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int index = 0; index <= LAST_SAMPLE; index++) begin
      drive_sample(index);
      check_lanes(index);
    end

    // snapshots
    for (int lane = 0; lane < LANES; lane++) begin
      for (int number = 0; number < SNAPSHOTS; number++) begin
        if (snapshot_busy[lane][number] !== EXPECT_BUSY[lane][number]
            || snapshot_ended[lane][number] !== EXPECT_ENDED[lane][number]) begin
          fail($sformatf("%s lane's snapshot on sample %0d shows busy %b ended %b, expected busy %b ended %b",
                         LANE_NAME[lane], SNAPSHOT_SAMPLE[lane][number],
                         snapshot_busy[lane][number], snapshot_ended[lane][number],
                         EXPECT_BUSY[lane][number], EXPECT_ENDED[lane][number]));
        end
      end
    end

    // the turnaround lane runs on its new carrier, the early lane was left idle
    if (assign_sample[0] != END_SAMPLE + 2 || status_busy[0] !== 1'b1 || status_f8[0] !== SECOND_F8) begin
      fail($sformatf("turnaround lane last assigned on sample %0d, busy %b, F8 %0d; expected %0d, 1, %0d",
                     assign_sample[0], status_busy[0], status_f8[0], END_SAMPLE + 2, SECOND_F8));
    end
    if (assign_sample[1] != ASSIGN_SAMPLE || status_busy[1] !== 1'b0 || status_f8[1] !== FIRST_F8) begin
      fail($sformatf("early lane last assigned on sample %0d, busy %b, F8 %0d; expected %0d, 0, %0d",
                     assign_sample[1], status_busy[1], status_f8[1], ASSIGN_SAMPLE, FIRST_F8));
    end

    // the end comes from the time-out sample, before the next strobe
    if (end_sample != END_SAMPLE || end_offset < 0 || end_offset >= SPACING) begin
      fail($sformatf("end event %0d cycles after the lane strobe of decimated sample %0d, while sample %0d was on the bus",
                     end_offset, END_SAMPLE, end_sample));
    end

    $display("lane-turnaround: result, snapshots on samples %0d, %0d and %0d show busy %b%b%b ended %b%b%b, on sample %0d busy %b ended %b; last assignment on sample %0d, the lane then busy %b with F8 %0d; %0d decimated samples, checksum %h",
             SNAPSHOT_SAMPLE[0][0], SNAPSHOT_SAMPLE[0][1], SNAPSHOT_SAMPLE[0][2],
             snapshot_busy[0][0], snapshot_busy[0][1], snapshot_busy[0][2],
             snapshot_ended[0][0], snapshot_ended[0][1], snapshot_ended[0][2],
             SNAPSHOT_SAMPLE[1][2], snapshot_busy[1][2], snapshot_ended[1][2],
             assign_sample[0], status_busy[0], status_f8[0], decimated, checksum);

    if (errors == 0) begin
      $display("lane-turnaround: PASS, %s mixer, time-out on sample %0d: mixer output %0d and end event %0d cycles after its lane strobe, snapshot on the next strobe shows the lane free and the strobe after it assigns F8 %0d; a snapshot on the end sample shows it busy",
               mixer, END_SAMPLE, mixer_offset, end_offset, SECOND_F8);
      $finish;
    end else begin
      $display("lane-turnaround: FAIL, %s mixer, %0d error%s", mixer, errors, errors == 1 ? "" : "s");
      $fatal(1, "lane turnaround failed");
    end
  end

endmodule

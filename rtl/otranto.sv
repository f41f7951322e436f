module otranto #(
  parameter int LANES = 4,
  localparam int K = 3 * LANES + 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          smp_valid,
  input  logic [15:0]   smp_i,
  input  logic [15:0]   smp_q,
  input  logic [39:0]   time_count,
  output logic          rec_valid,
  output logic [63:0]   rec_data,
  output logic          rec_last,
  input  logic          rec_ready,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [7:0]    ring_in,
  input  logic          ring_in_frame,
  output logic [7:0]    ring_out,
  output logic          ring_out_frame,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [K-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [K-1:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic ring_sync_rst_n;

  // configuration
  logic        cfg_enable;
  logic        cfg_twiddle_loaded;
  logic [12:0] cfg_frame_period;
  logic [3:0]  cfg_det_frames;
  logic [31:0] cfg_det_threshold;
  logic [3:0]  cfg_capture;
  logic [4:0]  cfg_kp;
  logic [4:0]  cfg_ki;

  // twiddle load and requests
  logic             tw_write_valid;
  logic [7:0]       tw_write_address;
  logic [31:0]      tw_write_data;
  logic             tw_write_ready;
  logic             hk_ready;
  logic [LANES-1:0] replay_request;
  logic             hk_request;
  logic [31:0]      hk_status;
  logic [15:0]      hk_records_dropped;
  logic [15:0]      hk_reacq_last;

  // input stage
  logic        sample_strobe;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [39:0] sample_time;
  logic        sample_decimate;
  logic        sample_frame_first;
  logic        sample_frame_last;
  logic        sample_enable;
  logic [15:0] overrun_count;

  // lane bus
  logic        marker_snapshot;
  logic        marker_apply;
  logic        bus_strobe;
  logic [15:0] bus_i;
  logic [15:0] bus_q;
  logic [39:0] bus_time;
  logic        bus_decimate;
  logic        bus_snapshot;
  logic        bus_apply;

  // channelizer and detector
  logic        frame_taken;
  logic        frame_cut;
  logic        frame_collecting;
  logic        fft_late;
  logic        power_valid;
  logic [8:0]  power_address;
  logic [31:0] power_even;
  logic [31:0] power_odd;
  logic        power_last;
  logic        sweep_done;
  logic        group_last;
  logic        search_done;
  logic [6:0]  cand_count;
  logic [12:0] peak_bin;
  logic [31:0] peak_power;
  logic        cand_overflow;
  logic        cand_read_enable;
  logic [5:0]  cand_read_address;
  logic [63:0] cand_read_data;

  // scheduler
  logic [LANES-1:0]       cmd_assign;
  logic [LANES-1:0]       cmd_collide;
  logic [LANES-1:0][9:0]  cmd_bin;
  logic [LANES-1:0][12:0] cmd_f8;
  logic [LANES-1:0][12:0] cmd_f8ref;
  logic                   sched_late;
  logic                   table_overflow;

  // lanes
  logic [LANES-1:0]        snap_busy;
  logic [LANES-1:0]        snap_ended;
  logic [LANES-1:0]        snap_record;
  logic [LANES-1:0]        status_busy;
  logic [LANES-1:0]        status_locked;
  logic [LANES-1:0]        status_bitsync;
  logic [LANES-1:0]        status_frame;
  logic [LANES-1:0]        status_replaying;
  logic [LANES-1:0][12:0]  status_f8;
  logic [LANES-1:0]        reacq_valid;
  logic [LANES-1:0][15:0]  reacq_cycles;
  logic [LANES-1:0]        msg_valid;
  logic [LANES-1:0][119:0] msg_bits;
  logic [LANES-1:0]        msg_long;
  logic [LANES-1:0]        msg_selftest;
  logic [LANES-1:0]        msg_locked;
  logic [LANES-1:0][2:0]   msg_replays;
  logic [LANES-1:0][31:0]  msg_freq;
  logic [LANES-1:0][39:0]  msg_toa;
  logic [LANES-1:0]        msg_dropped;
  logic [LANES-1:0]        msg_ready;

  // records
  logic         record_valid;
  logic [255:0] record_words;
  logic         record_ready;
  logic [15:0]  records_sent;

  assign scan_out = '0;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_sync_rst_n)
  );

  smp_in u_smp_in (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .time_count      (time_count),
    .cfg_enable      (cfg_enable),
    .cfg_frame_period(cfg_frame_period),
    .out_strobe      (sample_strobe),
    .out_i           (sample_i),
    .out_q           (sample_q),
    .out_time        (sample_time),
    .out_decimate    (sample_decimate),
    .out_frame_first (sample_frame_first),
    .out_frame_last  (sample_frame_last),
    .out_enable      (sample_enable),
    .overrun_count   (overrun_count)
  );

  lane_bus #(
    .STAGES(2)
  ) u_lane_bus (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_strobe   (sample_strobe),
    .in_i        (sample_i),
    .in_q        (sample_q),
    .in_time     (sample_time),
    .in_decimate (sample_decimate),
    .in_snapshot (marker_snapshot),
    .in_apply    (marker_apply),
    .bus_strobe  (bus_strobe),
    .bus_i       (bus_i),
    .bus_q       (bus_q),
    .bus_time    (bus_time),
    .bus_decimate(bus_decimate),
    .bus_snapshot(bus_snapshot),
    .bus_apply   (bus_apply)
  );

  chan_fft u_chan (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .in_strobe         (sample_strobe),
    .in_i              (sample_i),
    .in_q              (sample_q),
    .in_frame_first    (sample_frame_first),
    .in_frame_last     (sample_frame_last),
    .in_enable         (sample_enable),
    .cfg_twiddle_loaded(cfg_twiddle_loaded),
    .sweep_done        (sweep_done),
    .tw_write_valid    (tw_write_valid),
    .tw_write_address  (tw_write_address),
    .tw_write_data     (tw_write_data),
    .tw_write_ready    (tw_write_ready),
    .frame_taken       (frame_taken),
    .frame_cut         (frame_cut),
    .frame_collecting  (frame_collecting),
    .fft_late          (fft_late),
    .power_valid       (power_valid),
    .power_address     (power_address),
    .power_even        (power_even),
    .power_odd         (power_odd),
    .power_last        (power_last)
  );

  carrier_det u_det (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .frame_taken      (frame_taken),
    .frame_cut        (frame_cut),
    .power_valid      (power_valid),
    .power_address    (power_address),
    .power_even       (power_even),
    .power_odd        (power_odd),
    .power_last       (power_last),
    .cfg_det_frames   (cfg_det_frames),
    .cfg_det_threshold(cfg_det_threshold),
    .cand_read_enable (cand_read_enable),
    .cand_read_address(cand_read_address),
    .sweep_done       (sweep_done),
    .group_last       (group_last),
    .search_done      (search_done),
    .cand_count       (cand_count),
    .peak_bin         (peak_bin),
    .peak_power       (peak_power),
    .cand_overflow    (cand_overflow),
    .cand_read_data   (cand_read_data)
  );

  burst_sched #(
    .LANES(LANES)
  ) u_sched (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .out_strobe       (sample_strobe),
    .out_frame_first  (sample_frame_first),
    .out_frame_last   (sample_frame_last),
    .frame_collecting (frame_collecting),
    .group_last       (group_last),
    .search_done      (search_done),
    .cand_count       (cand_count),
    .cand_read_data   (cand_read_data),
    .cfg_capture      (cfg_capture),
    .snap_busy        (snap_busy),
    .snap_ended       (snap_ended),
    .snap_record      (snap_record),
    .marker_snapshot  (marker_snapshot),
    .marker_apply     (marker_apply),
    .cand_read_enable (cand_read_enable),
    .cand_read_address(cand_read_address),
    .cmd_assign       (cmd_assign),
    .cmd_collide      (cmd_collide),
    .cmd_bin          (cmd_bin),
    .cmd_f8           (cmd_f8),
    .cmd_f8ref        (cmd_f8ref),
    .sched_late       (sched_late),
    .table_overflow   (table_overflow)
  );

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane #(
      .INDEX(index)
    ) u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .bus_strobe      (bus_strobe),
      .bus_i           (bus_i),
      .bus_q           (bus_q),
      .bus_time        (bus_time),
      .bus_decimate    (bus_decimate),
      .bus_snapshot    (bus_snapshot),
      .bus_apply       (bus_apply),
      .cmd_assign      (cmd_assign[index]),
      .cmd_collide     (cmd_collide[index]),
      .cmd_bin         (cmd_bin[index]),
      .cmd_f8          (cmd_f8[index]),
      .cmd_f8ref       (cmd_f8ref[index]),
      .replay_request  (replay_request[index]),
      .cfg_kp          (cfg_kp),
      .cfg_ki          (cfg_ki),
      .msg_ready       (msg_ready[index]),
      .snap_busy       (snap_busy[index]),
      .snap_ended      (snap_ended[index]),
      .snap_record     (snap_record[index]),
      .status_busy     (status_busy[index]),
      .status_locked   (status_locked[index]),
      .status_bitsync  (status_bitsync[index]),
      .status_frame    (status_frame[index]),
      .status_replaying(status_replaying[index]),
      .status_f8       (status_f8[index]),
      .reacq_valid     (reacq_valid[index]),
      .reacq_cycles    (reacq_cycles[index]),
      .msg_valid       (msg_valid[index]),
      .msg_bits        (msg_bits[index]),
      .msg_long        (msg_long[index]),
      .msg_selftest    (msg_selftest[index]),
      .msg_locked      (msg_locked[index]),
      .msg_replays     (msg_replays[index]),
      .msg_freq        (msg_freq[index]),
      .msg_toa         (msg_toa[index]),
      .msg_dropped     (msg_dropped[index])
    );
  end

  bch_dec #(
    .LANES(LANES)
  ) u_bch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .msg_valid    (msg_valid),
    .msg_bits     (msg_bits),
    .msg_long     (msg_long),
    .msg_selftest (msg_selftest),
    .msg_locked   (msg_locked),
    .msg_replays  (msg_replays),
    .msg_freq     (msg_freq),
    .msg_toa      (msg_toa),
    .rec_ready_in (record_ready),
    .msg_ready    (msg_ready),
    .rec_valid_out(record_valid),
    .rec_words    (record_words)
  );

  rec_out u_rec (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rec_valid_in      (record_valid),
    .rec_words         (record_words),
    .rec_ready_out     (record_ready),
    .hk_request        (hk_request),
    .hk_ready          (hk_ready),
    .hk_status         (hk_status),
    .hk_overrun        (overrun_count),
    .hk_records_dropped(hk_records_dropped),
    .hk_reacq_last     (hk_reacq_last),
    .time_count        (time_count),
    .rec_ready         (rec_ready),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_last          (rec_last),
    .records_sent      (records_sent)
  );

  ring_if #(
    .LANES(LANES)
  ) u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_sync_rst_n   (ring_sync_rst_n),
    .ring_in           (ring_in),
    .ring_in_frame     (ring_in_frame),
    .ring_out          (ring_out),
    .ring_out_frame    (ring_out_frame),
    .clk               (clk),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .cfg_enable        (cfg_enable),
    .cfg_twiddle_loaded(cfg_twiddle_loaded),
    .cfg_frame_period  (cfg_frame_period),
    .cfg_det_frames    (cfg_det_frames),
    .cfg_det_threshold (cfg_det_threshold),
    .cfg_capture       (cfg_capture),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .tw_write_valid    (tw_write_valid),
    .tw_write_address  (tw_write_address),
    .tw_write_data     (tw_write_data),
    .tw_write_ready    (tw_write_ready),
    .hk_ready          (hk_ready),
    .replay_request    (replay_request),
    .hk_request        (hk_request),
    .hk_status         (hk_status),
    .hk_records_dropped(hk_records_dropped),
    .hk_reacq_last     (hk_reacq_last),
    .sweep_done        (sweep_done),
    .fft_late          (fft_late),
    .sched_late        (sched_late),
    .cand_overflow     (cand_overflow),
    .table_overflow    (table_overflow),
    .search_done       (search_done),
    .cand_count        (cand_count),
    .peak_bin          (peak_bin),
    .peak_power        (peak_power),
    .overrun_count     (overrun_count),
    .records_sent      (records_sent),
    .lane_busy         (status_busy),
    .lane_locked       (status_locked),
    .lane_bitsync      (status_bitsync),
    .lane_frame        (status_frame),
    .lane_replaying    (status_replaying),
    .lane_f8           (status_f8),
    .lane_reacq_valid  (reacq_valid),
    .lane_reacq_cycles (reacq_cycles),
    .lane_msg_dropped  (msg_dropped)
  );

endmodule

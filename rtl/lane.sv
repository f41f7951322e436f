module lane #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bus_strobe,
  input  logic [15:0]  bus_i,
  input  logic [15:0]  bus_q,
  input  logic [39:0]  bus_time,
  input  logic         bus_decimate,
  input  logic         bus_snapshot,
  input  logic         bus_apply,
  input  logic         cmd_assign,
  input  logic         cmd_collide,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   cmd_bin,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]  cmd_f8,
  input  logic [12:0]  cmd_f8ref,
  input  logic         replay_request,
  input  logic [4:0]   cfg_kp,
  input  logic [4:0]   cfg_ki,
  input  logic         msg_ready,
  output logic         snap_busy,
  output logic         snap_ended,
  output logic         snap_record,
  output logic         status_busy,
  output logic         status_locked,
  output logic         status_bitsync,
  output logic         status_frame,
  output logic         status_replaying,
  output logic [12:0]  status_f8,
  output logic         reacq_valid,
  output logic [15:0]  reacq_cycles,
  output logic         msg_valid,
  output logic [119:0] msg_bits,
  output logic         msg_long,
  output logic         msg_selftest,
  output logic         msg_locked,
  output logic [2:0]   msg_replays,
  output logic [31:0]  msg_freq,
  output logic [39:0]  msg_toa,
  output logic         msg_dropped
);

  logic               gated_clk;
  logic               gate_enable;
  logic               assign_now;
  logic               replay_start;
  logic               replay_collide;
  logic [31:0]        collide_fwp;
  logic               busy;
  logic [12:0]        f8;
  logic [2:0]         replays;
  logic               end_event;
  logic               end_record;
  logic               loop_quiet;
  logic               sync_quiet;
  logic               replaying;
  logic               locked;
  logic               bit_sync;
  logic               frame_found;

  // local copy of the bus and the request, on the free clock
  logic               strobe;
  logic [15:0]        sample_i;
  logic [15:0]        sample_q;
  logic [39:0]        sample_time;
  logic               decimate;
  logic               snapshot;
  logic               apply;
  logic               request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe      <= 1'b0;
      sample_i    <= '0;
      sample_q    <= '0;
      sample_time <= '0;
      decimate    <= 1'b0;
      snapshot    <= 1'b0;
      apply       <= 1'b0;
      request     <= 1'b0;
    end else begin
      strobe   <= bus_strobe;
      snapshot <= bus_strobe & bus_snapshot;
      apply    <= bus_strobe & bus_apply;
      decimate <= bus_strobe & bus_decimate;
      request  <= replay_request;
      if (bus_strobe) begin
        sample_i    <= bus_i;
        sample_q    <= bus_q;
        sample_time <= bus_time;
      end
    end
  end

  // command and snapshot logic runs on the free clock so it sees markers while idle
  lane_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .bus_strobe    (strobe),
    .bus_snapshot  (snapshot),
    .bus_apply     (apply),
    .cmd_assign    (cmd_assign),
    .cmd_collide   (cmd_collide),
    .cmd_f8        (cmd_f8),
    .cmd_f8ref     (cmd_f8ref),
    .replay_request(request),
    .end_event     (end_event),
    .end_record    (end_record),
    .quiet         (loop_quiet & sync_quiet),
    .replaying     (replaying),
    .msg_valid     (msg_valid),
    .assign_now    (assign_now),
    .replay_start  (replay_start),
    .replay_collide(replay_collide),
    .collide_fwp   (collide_fwp),
    .busy          (busy),
    .f8            (f8),
    .replays       (replays),
    .snap_busy     (snap_busy),
    .snap_ended    (snap_ended),
    .snap_record   (snap_record),
    .gate_enable   (gate_enable)
  );

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // mixer and decimator
  logic               mixed_valid;
  logic               mixed_decimate;
  logic signed [17:0] mixed_real;
  logic signed [17:0] mixed_imag;
  logic               z_arrive;
  logic signed [15:0] z_real;
  logic signed [15:0] z_imag;

  lane_mixer u_mixer (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .start       (assign_now),
    .active      (busy),
    .start_f8    (cmd_f8),
    .f8          (f8),
    .in_strobe   (strobe),
    .in_real     (sample_i),
    .in_imag     (sample_q),
    .in_decimate (decimate),
    .out_valid   (mixed_valid),
    .out_decimate(mixed_decimate),
    .out_real    (mixed_real),
    .out_imag    (mixed_imag)
  );

  lane_cic u_cic (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .start      (assign_now),
    .in_valid   (mixed_valid),
    .in_decimate(mixed_decimate),
    .in_real    (mixed_real),
    .in_imag    (mixed_imag),
    .out_arrive (z_arrive),
    .out_real   (z_real),
    .out_imag   (z_imag)
  );

  // buffer, replay and carrier loop
  logic               live_valid;
  logic signed [15:0] live_real;
  logic signed [15:0] live_imag;
  logic signed [31:0] integ;
  logic [31:0]        fwp;

  lane_loop u_loop (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .clear         (assign_now),
    .replay_start  (replay_start),
    .replay_collide(replay_collide),
    .sample_strobe (strobe),
    .collide_fwp   (collide_fwp),
    .keep_estimate (bit_sync | frame_found),
    .cfg_kp        (cfg_kp),
    .cfg_ki        (cfg_ki),
    .z_arrive      (z_arrive),
    .z_real        (z_real),
    .z_imag        (z_imag),
    .live_valid    (live_valid),
    .live_real     (live_real),
    .live_imag     (live_imag),
    .integ         (integ),
    .fwp           (fwp),
    .locked        (locked),
    .replaying     (replaying),
    .quiet         (loop_quiet),
    .reacq_valid   (reacq_valid),
    .reacq_cycles  (reacq_cycles)
  );

  // bit sync, frame sync and message
  lane_sync u_sync (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .clear       (assign_now),
    .time_take   (decimate & (busy | assign_now)),
    .in_time     (sample_time),
    .live_valid  (live_valid),
    .live_real   (live_real),
    .live_imag   (live_imag),
    .integ       (integ),
    .fwp         (fwp),
    .f8          (f8),
    .locked      (locked),
    .replays     (replays),
    .msg_ready   (msg_ready),
    .end_event   (end_event),
    .end_record  (end_record),
    .quiet       (sync_quiet),
    .bit_sync    (bit_sync),
    .frame_found (frame_found),
    .msg_valid   (msg_valid),
    .msg_bits    (msg_bits),
    .msg_long    (msg_long),
    .msg_selftest(msg_selftest),
    .msg_locked  (msg_locked),
    .msg_replays (msg_replays),
    .msg_freq    (msg_freq),
    .msg_toa     (msg_toa),
    .msg_dropped (msg_dropped)
  );

  // a sample's bit decision and end event are out before the next sample reaches the lane, so the
  // snapshot and the commands on that sample see them
  assert property (@(posedge clk) disable iff (!rst_n) strobe |-> sync_quiet)
    else $error("sample still in bit sync at the next strobe");

  assign status_busy      = busy;
  assign status_locked    = busy & locked;
  assign status_bitsync   = busy & bit_sync;
  assign status_frame     = busy & frame_found;
  assign status_replaying = busy & replaying;
  assign status_f8        = f8;

endmodule

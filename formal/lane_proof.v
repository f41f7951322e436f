module lane_proof (
  input        bus_strobe,
  input [15:0] bus_i,
  input [15:0] bus_q,
  input [39:0] bus_time,
  input        bus_decimate,
  input        bus_snapshot,
  input        bus_apply,
  input        cmd_assign,
  input        cmd_collide,
  input [9:0]  cmd_bin,
  input [12:0] cmd_f8,
  input [12:0] cmd_f8ref,
  input        replay_request,
  input [4:0]  cfg_kp,
  input [4:0]  cfg_ki,
  input        msg_ready
);

  // the clock toggles on every step, so the gate's latch sees both phases
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  // one reset cycle at the start
  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  lane u_lane (
    .clk(clk), .rst_n(started), .scan_en(1'b0),
    .bus_strobe(bus_strobe), .bus_i(bus_i), .bus_q(bus_q), .bus_time(bus_time),
    .bus_decimate(bus_decimate), .bus_snapshot(bus_snapshot), .bus_apply(bus_apply),
    .cmd_assign(cmd_assign), .cmd_collide(cmd_collide), .cmd_bin(cmd_bin), .cmd_f8(cmd_f8),
    .cmd_f8ref(cmd_f8ref), .replay_request(replay_request), .cfg_kp(cfg_kp), .cfg_ki(cfg_ki),
    .msg_ready(msg_ready),
    .snap_busy(), .snap_ended(), .status_busy(), .status_locked(), .status_bitsync(),
    .status_frame(), .status_replaying(), .status_f8(), .reacq_valid(), .reacq_cycles(),
    .msg_valid(), .msg_bits(), .msg_long(), .msg_selftest(), .msg_locked(), .msg_replays(),
    .msg_freq(), .msg_toa(), .msg_dropped()
  );

endmodule

// buffer macro with free read data
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  assign A_DOUT = $anyseq;

endmodule

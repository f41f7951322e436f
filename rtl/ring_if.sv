module ring_if #(
  parameter int LANES = 8
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_sync_rst_n,
  input  logic [7:0]             ring_in,
  input  logic                   ring_in_frame,
  output logic [7:0]             ring_out,
  output logic                   ring_out_frame,

  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_rst_n,

  output logic                   cfg_enable,
  output logic                   cfg_twiddle_loaded,
  output logic [12:0]            cfg_frame_period,
  output logic [3:0]             cfg_det_frames,
  output logic [31:0]            cfg_det_threshold,
  output logic [3:0]             cfg_capture,
  output logic [4:0]             cfg_kp,
  output logic [4:0]             cfg_ki,

  output logic                   tw_write_valid,
  output logic [7:0]             tw_write_address,
  output logic [31:0]            tw_write_data,
  input  logic                   tw_write_ready,
  input  logic                   hk_ready,
  output logic [LANES-1:0]       replay_request,
  output logic                   hk_request,
  output logic [31:0]            hk_status,
  output logic [15:0]            hk_records_dropped,
  output logic [15:0]            hk_reacq_last,

  input  logic                   sweep_done,
  input  logic                   fft_late,
  input  logic                   sched_late,
  input  logic                   cand_overflow,
  input  logic                   table_overflow,
  input  logic                   search_done,
  input  logic [6:0]             cand_count,
  input  logic [12:0]            peak_bin,
  input  logic [31:0]            peak_power,
  input  logic [15:0]            overrun_count,
  input  logic [15:0]            records_sent,
  input  logic [LANES-1:0]       lane_busy,
  input  logic [LANES-1:0]       lane_locked,
  input  logic [LANES-1:0]       lane_bitsync,
  input  logic [LANES-1:0]       lane_frame,
  input  logic [LANES-1:0]       lane_replaying,
  input  logic [LANES-1:0][12:0] lane_f8,
  input  logic [LANES-1:0]       lane_reacq_valid,
  input  logic [LANES-1:0][15:0] lane_reacq_cycles,
  input  logic [LANES-1:0]       lane_msg_dropped
);

  logic        core_awake;
  logic        ring_awake;
  logic [31:0] read_data;
  logic        push;
  logic [40:0] push_entry;
  logic        pop;
  logic [40:0] head;
  logic        not_empty;
  logic [15:0] drops;
  logic        access_active;
  logic        access_read;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        access_done;
  logic [31:0] access_read_data;

  // each reset clears the other side of the crossing through a synchronizer in that side's clock,
  // so a toggle left odd by one side never meets a cleared partner and reads as a new request
  clear_sync u_core_to_ring_reset (
    .clk        (ring_clk),
    .rst_n_in   (rst_n),
    .clear_n_out(core_awake)
  );

  clear_sync u_ring_to_core_reset (
    .clk        (clk),
    .rst_n_in   (ring_rst_n),
    .clear_n_out(ring_awake)
  );

  ring_node u_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_sync_rst_n),
    .ring_in       (ring_in),
    .ring_in_frame (ring_in_frame),
    .ring_out      (ring_out),
    .ring_out_frame(ring_out_frame),
    .core_awake    (core_awake),
    .read_data     (read_data),
    .push          (push),
    .push_entry    (push_entry)
  );

  ring_queue #(
    .WIDTH(41),
    .DEPTH(4)
  ) u_queue (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_sync_rst_n),
    .flush      (!core_awake),
    .push       (push),
    .push_entry (push_entry),
    .pop        (pop),
    .head       (head),
    .not_empty  (not_empty),
    .drops      (drops)
  );

  ring_crossing u_crossing (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_sync_rst_n),
    .core_awake      (core_awake),
    .head            (head),
    .not_empty       (not_empty),
    .drops           (drops),
    .pop             (pop),
    .read_data       (read_data),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_awake      (ring_awake),
    .access_active   (access_active),
    .access_read     (access_read),
    .access_address  (access_address),
    .access_data     (access_data),
    .access_done     (access_done),
    .access_read_data(access_read_data)
  );

  ring_registers #(
    .LANES(LANES)
  ) u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_active     (access_active),
    .access_read       (access_read),
    .access_address    (access_address),
    .access_data       (access_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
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
    .lane_busy         (lane_busy),
    .lane_locked       (lane_locked),
    .lane_bitsync      (lane_bitsync),
    .lane_frame        (lane_frame),
    .lane_replaying    (lane_replaying),
    .lane_f8           (lane_f8),
    .lane_reacq_valid  (lane_reacq_valid),
    .lane_reacq_cycles (lane_reacq_cycles),
    .lane_msg_dropped  (lane_msg_dropped)
  );

endmodule

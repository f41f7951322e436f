module ring_registers #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   access_active,
  input  logic                   access_read,
  input  logic [7:0]             access_address,
  input  logic [31:0]            access_data,
  output logic                   access_done,
  output logic [31:0]            access_read_data,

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

  localparam logic [7:0] ID            = 8'h00;
  localparam logic [7:0] CONTROL       = 8'h01;
  localparam logic [7:0] STATUS        = 8'h02;
  localparam logic [7:0] TW_PTR        = 8'h03;
  localparam logic [7:0] TW_DATA       = 8'h04;
  localparam logic [7:0] FRAME_PERIOD  = 8'h05;
  localparam logic [7:0] DET_FRAMES    = 8'h06;
  localparam logic [7:0] DET_THRESHOLD = 8'h07;
  localparam logic [7:0] CAPTURE       = 8'h08;
  localparam logic [7:0] PLL_GAINS     = 8'h09;
  localparam logic [7:0] OVERRUN       = 8'h0a;
  localparam logic [7:0] RECORDS       = 8'h0b;
  localparam logic [7:0] REACQ         = 8'h0c;
  localparam logic [7:0] REPLAY        = 8'h0d;
  localparam logic [7:0] HOUSEKEEPING  = 8'h0e;
  localparam logic [7:0] CAND_COUNT    = 8'h0f;
  localparam logic [7:0] PEAK_BIN      = 8'h10;
  localparam logic [7:0] PEAK_POWER    = 8'h11;
  localparam logic [7:0] LANE_STATUS   = 8'h20;
  localparam logic [7:0] REVISION      = 8'h30;

  localparam logic [31:0] ID_VALUE = 32'h0a5a_0000 + 32'(LANES);
  localparam logic [31:0] REVISION_VALUE = 32'd3;

  logic        write;
  logic        commit;
  logic [8:0]  twiddle_pointer;
  logic        twiddle_waiting;
  logic        hk_waiting;
  logic        fft_late_seen;
  logic        sched_late_seen;
  logic        cand_overflow_seen;
  logic        table_overflow_seen;
  logic [5:2]  status_clear;
  logic [6:0]  search_count;
  logic [12:0] search_peak_bin;
  logic [31:0] search_peak_power;
  logic [15:0] messages_dropped;
  logic [LANES-1:0] dropped_pulses;
  logic [4:0]  dropped_now;
  logic [16:0] dropped_sum;
  logic        reacq_seen;
  logic [15:0] reacq_value;
  logic [15:0] reacq_last;
  logic [15:0] reacq_longest;
  logic [31:0] status_word;
  logic [9:0]  busy_field;

  // access execution
  assign write           = access_active && !access_read;
  assign twiddle_waiting = write && access_address == TW_DATA && !twiddle_pointer[8]
                           && !cfg_twiddle_loaded;
  assign hk_waiting      = write && access_address == HOUSEKEEPING;
  assign access_done     = !(twiddle_waiting && !tw_write_ready) && !(hk_waiting && !hk_ready);
  assign commit          = write && access_done;

  assign tw_write_valid   = twiddle_waiting;
  assign tw_write_address = twiddle_pointer[7:0];
  assign tw_write_data    = access_data;

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable         <= 1'b0;
      cfg_twiddle_loaded <= 1'b0;
      twiddle_pointer    <= '0;
      cfg_frame_period   <= 13'd1088;
      cfg_det_frames     <= 4'd4;
      cfg_det_threshold  <= 32'h0100_0000;
      cfg_capture        <= 4'd8;
      cfg_kp             <= 5'h0e;
      cfg_ki             <= 5'h08;
    end else if (commit) begin
      case (access_address)
        CONTROL: begin
          cfg_enable <= access_data[0];
          if (!access_data[1]) begin
            cfg_twiddle_loaded <= 1'b0;
          end else if (twiddle_pointer[8]) begin
            cfg_twiddle_loaded <= 1'b1;
          end
        end
        TW_PTR: begin
          twiddle_pointer    <= '0;
          cfg_twiddle_loaded <= 1'b0;
        end
        TW_DATA: begin
          if (twiddle_waiting) begin
            twiddle_pointer <= twiddle_pointer + 9'd1;
          end
        end
        FRAME_PERIOD: begin
          if (!cfg_enable && access_data[12:10] != 3'd0) begin
            cfg_frame_period <= access_data[12:0];
          end
        end
        DET_FRAMES: begin
          if (!cfg_enable) begin
            cfg_det_frames <= access_data[3:0];
          end
        end
        DET_THRESHOLD: begin
          cfg_det_threshold <= access_data;
        end
        CAPTURE: begin
          cfg_capture <= access_data[3:0];
        end
        PLL_GAINS: begin
          cfg_kp <= access_data[12:8];
          cfg_ki <= access_data[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // request pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_request <= '0;
      hk_request     <= 1'b0;
    end else begin
      replay_request <= '0;
      hk_request     <= 1'b0;
      if (commit && access_address == REPLAY) begin
        for (int lane = 0; lane < LANES; lane++) begin
          replay_request[lane] <= access_data[3:0] == 4'(lane);
        end
      end
      if (commit && access_address == HOUSEKEEPING) begin
        hk_request <= 1'b1;
      end
    end
  end

  // status flags and search results
  // a write to STATUS clears the flags written with a one, and an event in the same cycle wins
  assign status_clear = commit && access_address == STATUS ? access_data[5:2] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_late_seen       <= 1'b0;
      sched_late_seen     <= 1'b0;
      cand_overflow_seen  <= 1'b0;
      table_overflow_seen <= 1'b0;
      search_count        <= '0;
      search_peak_bin     <= '0;
      search_peak_power   <= '0;
    end else begin
      fft_late_seen       <= fft_late_seen && !status_clear[2] || fft_late;
      sched_late_seen     <= sched_late_seen && !status_clear[3] || sched_late;
      cand_overflow_seen  <= cand_overflow_seen && !status_clear[4] || cand_overflow;
      table_overflow_seen <= table_overflow_seen && !status_clear[5] || table_overflow;
      if (search_done) begin
        search_count      <= cand_count;
        search_peak_bin   <= peak_bin;
        search_peak_power <= peak_power;
      end
    end
  end

  // dropped messages
  always_comb begin
    dropped_now = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      dropped_now = dropped_now + 5'(dropped_pulses[lane]);
    end
  end

  assign dropped_sum = {1'b0, messages_dropped} + 17'(dropped_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_pulses   <= '0;
      messages_dropped <= '0;
    end else begin
      dropped_pulses   <= lane_msg_dropped;
      messages_dropped <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
    end
  end

  // re-acquisition times
  // lanes commanded on one apply marker that finish in the same cycle took the same time, so the
  // lowest one stands for all
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reacq_seen    <= 1'b0;
      reacq_value   <= '0;
      reacq_last    <= '0;
      reacq_longest <= '0;
    end else begin
      reacq_seen <= |lane_reacq_valid;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane_reacq_valid[lane]) begin
          reacq_value <= lane_reacq_cycles[lane];
        end
      end
      if (reacq_seen) begin
        reacq_last <= reacq_value;
        if (reacq_value > reacq_longest) begin
          reacq_longest <= reacq_value;
        end
      end
    end
  end

  // status word
  always_comb begin
    busy_field            = '0;
    busy_field[LANES-1:0] = lane_busy;
  end

  assign status_word = {6'd0, busy_field, 9'd0, cfg_enable, table_overflow_seen, cand_overflow_seen,
                        sched_late_seen, fft_late_seen, sweep_done, cfg_twiddle_loaded};

  assign hk_status          = status_word;
  assign hk_records_dropped = messages_dropped;
  assign hk_reacq_last      = reacq_last;

  // read data
  always_comb begin
    access_read_data = '0;
    case (access_address)
      ID:            access_read_data = ID_VALUE;
      CONTROL:       access_read_data = {30'd0, cfg_twiddle_loaded, cfg_enable};
      STATUS:        access_read_data = status_word;
      TW_PTR:        access_read_data = {23'd0, twiddle_pointer};
      FRAME_PERIOD:  access_read_data = {19'd0, cfg_frame_period};
      DET_FRAMES:    access_read_data = {28'd0, cfg_det_frames};
      DET_THRESHOLD: access_read_data = cfg_det_threshold;
      CAPTURE:       access_read_data = {28'd0, cfg_capture};
      PLL_GAINS:     access_read_data = {19'd0, cfg_kp, 3'd0, cfg_ki};
      OVERRUN:       access_read_data = {16'd0, overrun_count};
      RECORDS:       access_read_data = {messages_dropped, records_sent};
      REACQ:         access_read_data = {reacq_longest, reacq_last};
      CAND_COUNT:    access_read_data = {25'd0, search_count};
      PEAK_BIN:      access_read_data = {19'd0, search_peak_bin};
      PEAK_POWER:    access_read_data = search_peak_power;
      REVISION:      access_read_data = REVISION_VALUE;
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (access_address == LANE_STATUS + 8'(lane)) begin
            access_read_data = {3'd0, lane_f8[lane], 11'd0, lane_replaying[lane], lane_frame[lane],
                                lane_bitsync[lane], lane_locked[lane], lane_busy[lane]};
          end
        end
      end
    endcase
  end

  a_twiddle_held: assert property (@(posedge clk)
    $past(tw_write_valid && !tw_write_ready) && access_active |->
      tw_write_valid && $stable(tw_write_address) && $stable(tw_write_data));

  a_pointer_bound: assert property (@(posedge clk) twiddle_pointer <= 9'd256);

  a_loaded_full: assert property (@(posedge clk)
    $rose(cfg_twiddle_loaded) |-> twiddle_pointer == 9'd256);

  a_replay_onehot: assert property (@(posedge clk) $onehot0(replay_request));

endmodule

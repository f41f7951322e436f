module lane_sync (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               time_take,
  input  logic [39:0]        in_time,
  input  logic               live_valid,
  input  logic signed [15:0] live_real,
  input  logic signed [15:0] live_imag,
  input  logic signed [31:0] integ,
  input  logic [31:0]        fwp,
  input  logic [12:0]        f8,
  input  logic               locked,
  input  logic [2:0]         replays,
  input  logic               msg_ready,
  output logic               end_event,
  output logic               end_record,
  output logic               quiet,
  output logic               bit_sync,
  output logic               frame_found,
  output logic               msg_valid,
  output logic [119:0]       msg_bits,
  output logic               msg_long,
  output logic               msg_selftest,
  output logic               msg_locked,
  output logic [2:0]         msg_replays,
  output logic [31:0]        msg_freq,
  output logic [39:0]        msg_toa,
  output logic               msg_dropped
);

  localparam logic [8:0] PATTERN_NORMAL = 9'b000101111;
  localparam logic [8:0] PATTERN_TEST   = 9'b011010000;

  // time stamp of the decimated sample, kept until the next one
  logic [39:0] sample_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_time <= '0;
    end else if (time_take) begin
      sample_time <= in_time;
    end
  end

  // measured frequency, ready two cycles after the loop filter
  logic signed [31:0] loop_frequency;
  logic [31:0]        measured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_frequency <= '0;
      measured       <= '0;
    end else begin
      loop_frequency <= fwp + integ;
      measured       <= {f8, 19'd0} + 32'(loop_frequency >>> 6);
    end
  end

  // stage a: history and amplitude step
  logic signed [15:0] values [8];
  logic signed [16:0] rav_step;
  logic signed [15:0] rav;
  logic [9:0]         live_count;
  logic               a_valid;
  logic [9:0]         a_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        values[k] <= '0;
      end
      rav_step   <= '0;
      live_count <= '0;
      a_valid    <= 1'b0;
      a_index    <= '0;
    end else if (clear) begin
      for (int k = 0; k < 8; k++) begin
        values[k] <= '0;
      end
      live_count <= '0;
      a_valid    <= 1'b0;
    end else begin
      a_valid <= live_valid;
      if (live_valid) begin
        values[0] <= live_imag;
        for (int k = 1; k < 8; k++) begin
          values[k] <= values[k-1];
        end
        rav_step   <= 17'(live_real) - 17'(rav);
        a_index    <= live_count;
        live_count <= live_count + 10'd1;
      end
    end
  end

  // stage b: amplitude average and bit correlation
  logic signed [18:0] correlation;
  logic               b_valid;
  logic [9:0]         b_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rav         <= '0;
      correlation <= '0;
      b_valid     <= 1'b0;
      b_index     <= '0;
    end else if (clear) begin
      rav     <= '0;
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
      if (a_valid) begin
        rav         <= 16'(17'(rav) + (rav_step >>> 4));
        correlation <= 19'(values[7]) + 19'(values[6]) + 19'(values[5]) + 19'(values[4])
                     - 19'(values[3]) - 19'(values[2]) - 19'(values[1]) - 19'(values[0]);
        b_index     <= a_index;
      end
    end
  end

  // stage c: threshold and bit decision
  logic signed [20:0] threshold;
  logic               exceed;
  logic               bit_value;
  logic               c_valid;
  logic [9:0]         c_index;

  assign threshold = (21'(rav) <<< 3) + (21'(rav) <<< 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exceed    <= 1'b0;
      bit_value <= 1'b0;
      c_valid   <= 1'b0;
      c_index   <= '0;
    end else if (clear) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
      if (b_valid) begin
        exceed    <= (rav > 16'sd0) && (21'(correlation) >= threshold);
        bit_value <= correlation > 19'sd0;
        c_index   <= b_index;
      end
    end
  end

  // stage d: phase counts and bit collection
  logic [3:0]   counts [8];
  logic [2:0]   phase;
  logic [2:0]   bit_phase;
  logic [4:0]   decided;
  logic [8:0]   sync_bits;
  logic [119:0] message;
  logic [6:0]   message_count;
  logic         long_format;
  logic         check_sync;
  logic         check_message;
  logic         d_valid;
  logic [9:0]   d_index;
  logic         done;
  logic         pattern_normal;
  logic         pattern_test;
  logic         frame_now;
  logic         end_search;
  logic         message_end;
  logic         timeout;
  logic [39:0]  found_toa;
  logic [31:0]  found_freq;
  logic         found_selftest;
  logic         found_locked;

  assign phase = c_index[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        counts[k] <= '0;
      end
      bit_sync      <= 1'b0;
      bit_phase     <= '0;
      decided       <= '0;
      sync_bits     <= '0;
      message       <= '0;
      message_count <= '0;
      long_format   <= 1'b0;
      check_sync    <= 1'b0;
      check_message <= 1'b0;
      d_valid       <= 1'b0;
      d_index       <= '0;
    end else if (clear) begin
      for (int k = 0; k < 8; k++) begin
        counts[k] <= '0;
      end
      bit_sync      <= 1'b0;
      decided       <= '0;
      message_count <= '0;
      long_format   <= 1'b0;
      check_sync    <= 1'b0;
      check_message <= 1'b0;
      d_valid       <= 1'b0;
    end else begin
      d_valid       <= c_valid & ~done;
      check_sync    <= 1'b0;
      check_message <= 1'b0;
      if (c_valid && !done) begin
        d_index <= c_index;
        if (!bit_sync && !frame_found) begin
          if (!exceed) begin
            counts[phase] <= '0;
          end else if (counts[phase] == 4'd7) begin
            for (int k = 0; k < 8; k++) begin
              counts[k] <= '0;
            end
            bit_sync  <= 1'b1;
            bit_phase <= phase;
            decided   <= '0;
          end else if (counts[phase] != 4'd15) begin
            counts[phase] <= counts[phase] + 4'd1;
          end
        end else if (phase == bit_phase) begin
          if (!frame_found) begin
            sync_bits  <= {sync_bits[7:0], bit_value};
            decided    <= decided + 5'd1;
            check_sync <= 1'b1;
          end else begin
            message       <= {message[118:0], bit_value};
            message_count <= message_count + 7'd1;
            check_message <= 1'b1;
            if (message_count == 7'd0) begin
              long_format <= bit_value;
            end
          end
        end
      end
      if (end_search) begin
        bit_sync <= 1'b0;
      end
    end
  end

  // stage e: frame sync, message end and time-out
  assign pattern_normal = sync_bits == PATTERN_NORMAL;
  assign pattern_test   = sync_bits == PATTERN_TEST;
  assign frame_now      = d_valid & check_sync & (decided >= 5'd9) & (pattern_normal | pattern_test);
  assign end_search     = d_valid & check_sync & ~frame_now & (decided == 5'd24);
  assign message_end    = d_valid & check_message & (message_count == (long_format ? 7'd120 : 7'd88));
  assign timeout        = d_valid & ~frame_found & ~frame_now & (d_index == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_found    <= 1'b0;
      found_toa      <= '0;
      found_freq     <= '0;
      found_selftest <= 1'b0;
      found_locked   <= 1'b0;
      done           <= 1'b0;
      end_event      <= 1'b0;
      end_record     <= 1'b0;
    end else if (clear) begin
      frame_found <= 1'b0;
      done        <= 1'b0;
      end_event   <= 1'b0;
      end_record  <= 1'b0;
    end else begin
      end_event  <= message_end | timeout;
      end_record <= message_end;
      if (message_end || timeout) begin
        done <= 1'b1;
      end
      if (frame_now) begin
        frame_found    <= 1'b1;
        found_toa      <= sample_time;
        found_freq     <= measured;
        found_selftest <= pattern_test;
        found_locked   <= locked;
      end
    end
  end

  assign quiet = ~a_valid & ~b_valid & ~c_valid & ~d_valid;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_valid    <= 1'b0;
      msg_bits     <= '0;
      msg_long     <= 1'b0;
      msg_selftest <= 1'b0;
      msg_locked   <= 1'b0;
      msg_replays  <= '0;
      msg_freq     <= '0;
      msg_toa      <= '0;
      msg_dropped  <= 1'b0;
    end else begin
      msg_dropped <= message_end & msg_valid & ~msg_ready;
      if (message_end && (!msg_valid || msg_ready)) begin
        msg_valid    <= 1'b1;
        msg_bits     <= long_format ? message : {message[87:0], 32'd0};
        msg_long     <= long_format;
        msg_selftest <= found_selftest;
        msg_locked   <= found_locked;
        msg_replays  <= replays;
        msg_freq     <= found_freq;
        msg_toa      <= found_toa;
      end else if (msg_ready) begin
        msg_valid <= 1'b0;
      end
    end
  end

endmodule

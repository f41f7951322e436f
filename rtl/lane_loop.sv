module lane_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               replay_start,
  input  logic               replay_collide,
  input  logic               sample_strobe,
  input  logic [31:0]        collide_fwp,
  input  logic               keep_estimate,
  input  logic [4:0]         cfg_kp,
  input  logic [4:0]         cfg_ki,
  input  logic               z_arrive,
  input  logic signed [15:0] z_real,
  input  logic signed [15:0] z_imag,
  output logic               live_valid,
  output logic signed [15:0] live_real,
  output logic signed [15:0] live_imag,
  output logic signed [31:0] integ,
  output logic [31:0]        fwp,
  output logic               locked,
  output logic               replaying,
  output logic               quiet,
  output logic               reacq_valid,
  output logic [15:0]        reacq_cycles
);

  // buffer port
  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [31:0] read_data;
  logic [8:0]  write_pointer;
  logic [9:0]  fill;
  logic        write_pending;
  logic        held;
  logic [9:0]  reads_left;
  logic [8:0]  read_address;
  logic        read_issue;
  logic        write_issue;

  sram_512x32 u_buffer (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data({z_real, z_imag}),
    .read_data (read_data)
  );

  // loop pipeline flags
  logic        data_ready;
  logic [31:0] capture;
  logic        capture_valid;
  logic        live_enter;
  logic        in_valid;
  logic        pp_valid;
  logic        pp_live;
  logic        sum_valid;
  logic        sum_live;
  logic        err_valid;
  logic        err_live;
  logic        integ_valid;
  logic        ready;
  logic        replay_hold;
  logic        held_launch;
  logic        live_launch;
  logic        loop_clear;
  logic [9:0]  reacq_count;
  logic [31:0] phi;

  assign read_issue  = ~replay_start & (reads_left != 10'd0);
  assign write_issue = ~replay_start & (reads_left == 10'd0) & write_pending;
  assign loop_clear  = clear | replay_start;

  assign ready = replaying & ~replay_start & (reads_left == 10'd0) & ~(ram_enable & ~ram_write)
               & ~data_ready & ~capture_valid & ~pp_valid & ~sum_valid & ~err_valid & ~integ_valid;

  // a sample that arrives while a replay runs or drains waits in the holding register
  // after the drain it goes in on a bus strobe, so its bit sync ends before the next strobe
  assign replay_hold = replay_start | (replaying & ~ready);
  assign held_launch = held & sample_strobe;
  assign live_launch = ~clear & (z_arrive | held_launch) & ~replay_hold;

  // buffer control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable    <= 1'b0;
      ram_write     <= 1'b0;
      ram_address   <= '0;
      write_pointer <= '0;
      fill          <= '0;
      write_pending <= 1'b0;
      held          <= 1'b0;
      reads_left    <= '0;
      read_address  <= '0;
      replaying     <= 1'b0;
      reacq_count   <= '0;
      reacq_valid   <= 1'b0;
      reacq_cycles  <= '0;
    end else if (clear) begin
      ram_enable    <= 1'b0;
      ram_write     <= 1'b0;
      fill          <= '0;
      write_pending <= 1'b0;
      held          <= 1'b0;
      reads_left    <= '0;
      replaying     <= 1'b0;
      reacq_valid   <= 1'b0;
    end else begin
      ram_enable  <= read_issue | write_issue;
      ram_write   <= write_issue;
      reacq_valid <= ready;
      held        <= (held | z_arrive) & ~live_launch;

      if (read_issue) begin
        ram_address  <= read_address;
        read_address <= read_address + 9'd1;
        reads_left   <= reads_left - 10'd1;
      end else if (write_issue) begin
        ram_address   <= write_pointer;
        write_pointer <= write_pointer + 9'd1;
        if (fill != 10'd512) begin
          fill <= fill + 10'd1;
        end
      end

      if (z_arrive) begin
        write_pending <= 1'b1;
      end else if (write_issue) begin
        write_pending <= 1'b0;
      end

      if (replay_start) begin
        replaying    <= 1'b1;
        reads_left   <= fill;
        read_address <= write_pointer - fill[8:0];
        reacq_count  <= '0;
      end else if (ready) begin
        replaying    <= 1'b0;
        reacq_cycles <= {6'd0, reacq_count} + 16'd1;
      end else if (replaying && reacq_count != 10'd1023) begin
        reacq_count <= reacq_count + 10'd1;
      end
    end
  end

  // read capture, straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_ready    <= 1'b0;
      capture_valid <= 1'b0;
      live_enter    <= 1'b0;
    end else if (loop_clear) begin
      data_ready    <= 1'b0;
      capture_valid <= 1'b0;
      live_enter    <= 1'b0;
    end else begin
      data_ready    <= ram_enable & ~ram_write;
      capture_valid <= data_ready;
      live_enter    <= live_launch;
    end
  end

  // derotator
  logic signed [15:0] in_real;
  logic signed [15:0] in_imag;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [17:0] sum_real;
  logic signed [17:0] sum_imag;

  assign in_valid = capture_valid | live_enter;
  assign in_real  = live_enter ? z_real : capture[31:16];
  assign in_imag  = live_enter ? z_imag : capture[15:0];

  lane_rotator u_rotator (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (in_valid),
    .in_real (in_real),
    .in_imag (in_imag),
    .cosine  (cosine),
    .sine    (sine),
    .out_real(sum_real),
    .out_imag(sum_imag)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_valid    <= 1'b0;
      pp_live     <= 1'b0;
      sum_valid   <= 1'b0;
      sum_live    <= 1'b0;
      err_valid   <= 1'b0;
      err_live    <= 1'b0;
      integ_valid <= 1'b0;
    end else if (loop_clear) begin
      pp_valid    <= 1'b0;
      pp_live     <= 1'b0;
      sum_valid   <= 1'b0;
      sum_live    <= 1'b0;
      err_valid   <= 1'b0;
      err_live    <= 1'b0;
      integ_valid <= 1'b0;
    end else begin
      pp_valid    <= in_valid;
      pp_live     <= live_enter;
      sum_valid   <= pp_valid;
      sum_live    <= pp_live;
      err_valid   <= sum_valid;
      err_live    <= sum_live;
      integ_valid <= err_valid;
    end
  end

  // phase detector and gain shifts
  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end else if (value[17]) begin
      return 16'sh8000;
    end else begin
      return 16'sh7fff;
    end
  endfunction

  logic signed [15:0] detect_real;
  logic signed [15:0] detect_imag;
  logic [31:0]        proportional;
  logic [47:0]        integral_step;
  logic [31:0]        proportional_delayed;

  assign detect_real = saturate(sum_real);
  assign detect_imag = saturate(sum_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_real     <= '0;
      live_imag     <= '0;
      proportional  <= '0;
      integral_step <= '0;
    end else if (sum_valid) begin
      live_real     <= detect_real;
      live_imag     <= detect_imag;
      proportional  <= {{16{detect_imag[15]}}, detect_imag} << cfg_kp;
      integral_step <= {{32{detect_imag[15]}}, detect_imag} << cfg_ki;
    end
  end

  assign live_valid = err_valid & err_live;

  // loop filter and lock count
  logic [47:0] integ_sum;
  logic [5:0]  lock_count;

  assign integ_sum = {{16{integ[31]}}, integ} + integral_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ                <= '0;
      proportional_delayed <= '0;
      lock_count           <= '0;
    end else if (loop_clear) begin
      integ                <= '0;
      proportional_delayed <= '0;
      lock_count           <= '0;
    end else if (err_valid) begin
      proportional_delayed <= proportional;
      if (integ_sum[47:31] == {17{integ_sum[47]}}) begin
        integ <= integ_sum[31:0];
      end else if (integ_sum[47]) begin
        integ <= 32'sh80000000;
      end else begin
        integ <= 32'sh7fffffff;
      end
      if (live_real > 16'sd0) begin
        if (lock_count != 6'd63) begin
          lock_count <= lock_count + 6'd1;
        end
      end else if (lock_count >= 6'd4) begin
        lock_count <= lock_count - 6'd4;
      end else begin
        lock_count <= '0;
      end
    end
  end

  assign locked = lock_count >= 6'd48;

  // phase update, the frequency step goes in as each sample's sine and cosine are taken
  // clear and replay start override the sum, so the advance leaves them out to shorten the path
  logic        advance;
  logic        correction_arrive;
  logic [31:0] advance_term;
  logic [31:0] proportional_term;
  logic [31:0] integ_term;

  assign advance           = data_ready | ((z_arrive | held_launch) & ~(replaying & ~ready));
  assign correction_arrive = integ_valid;
  assign advance_term      = advance ? fwp : 32'd0;
  assign proportional_term = correction_arrive ? proportional_delayed : 32'd0;
  assign integ_term        = correction_arrive ? integ : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi <= '0;
      fwp <= '0;
    end else if (clear) begin
      phi <= '0;
      fwp <= '0;
    end else if (replay_start) begin
      phi <= '0;
      // once bit sync is found the loop's own estimate beats the refined bin, which can be a line
      if (replay_collide && keep_estimate) begin
        fwp <= fwp + integ;
      end else if (replay_collide) begin
        fwp <= collide_fwp;
      end
    end else begin
      phi <= phi + advance_term + proportional_term + integ_term;
    end
  end

  sincos_table u_table (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(1'b1),
    .angle (phi[31:22]),
    .cosine(cosine),
    .sine  (sine)
  );

  assign quiet = ~replaying & ~write_pending & ~held & ~live_enter
               & ~pp_valid & ~sum_valid & ~err_valid & ~integ_valid;

  // checks
  logic [15:0] decimated_count;
  logic [15:0] written_count;
  logic [8:0]  issue_index;
  logic [8:0]  ram_index;
  logic [8:0]  data_index;
  logic [8:0]  capture_index;
  logic [8:0]  pp_index;
  logic [8:0]  sum_index;
  logic [8:0]  err_index;
  logic [8:0]  integ_index;
  logic        phi_source_valid;
  logic [8:0]  phi_source;
  logic        sincos_source_valid;
  logic [8:0]  sincos_source;
  logic        correction_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decimated_count     <= '0;
      written_count       <= '0;
      issue_index         <= '0;
      ram_index           <= '0;
      data_index          <= '0;
      capture_index       <= '0;
      pp_index            <= '0;
      sum_index           <= '0;
      err_index           <= '0;
      integ_index         <= '0;
      phi_source_valid    <= 1'b0;
      phi_source          <= '0;
      sincos_source_valid <= 1'b0;
      sincos_source       <= '0;
      correction_delayed  <= 1'b0;
    end else begin
      correction_delayed <= correction_arrive;
      if (clear) begin
        decimated_count <= '0;
        written_count   <= '0;
      end else begin
        decimated_count <= decimated_count + 16'(z_arrive);
        written_count   <= written_count + 16'(write_issue);
      end
      if (replay_start) begin
        issue_index <= '0;
      end else if (read_issue) begin
        issue_index <= issue_index + 9'd1;
      end
      ram_index     <= issue_index;
      data_index    <= ram_index;
      capture_index <= data_index;
      pp_index      <= capture_index;
      sum_index     <= pp_index;
      err_index     <= sum_index;
      integ_index   <= err_index;
      if (loop_clear) begin
        phi_source_valid <= 1'b0;
      end else if (correction_arrive) begin
        phi_source_valid <= 1'b1;
        phi_source       <= integ_index;
      end
      sincos_source_valid <= phi_source_valid & ~loop_clear;
      sincos_source       <= phi_source;
    end
  end

  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
      if (checking) begin
        // no decimated sample lost or written twice
        if (!clear) begin
          assert (written_count + 16'(write_pending) == decimated_count)
            else $error("buffer writes do not match decimated samples");
        end

        // at most one sample held during a replay
        if (z_arrive && !clear) begin
          assert (!write_pending && !held)
            else $error("second decimated sample during a replay");
        end

        // replayed sample n carries the corrections up to sample n-6 and none later
        if (capture_valid) begin
          if (capture_index < 9'd6) begin
            assert (!sincos_source_valid)
              else $error("replay correction arrived early");
          end else begin
            assert (sincos_source_valid && sincos_source == capture_index - 9'd6)
              else $error("replay loop delay is not six samples");
          end
        end

        // live samples see every earlier correction
        if (live_enter) begin
          assert (!correction_delayed && !pp_valid && !sum_valid && !err_valid && !integ_valid)
            else $error("live sample entered with corrections in flight");
        end

        if (reacq_valid) begin
          assert (reacq_cycles <= 16'd700)
            else $error("re-acquisition longer than 700 cycles");
        end

        if (replaying) begin
          assert (reacq_count < 10'd700)
            else $error("re-acquisition longer than 700 cycles");
        end
      end
    end
  end

endmodule

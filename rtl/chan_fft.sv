module chan_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_strobe,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_frame_first,
  // a frame ends on its own count of 1,024 samples
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        in_frame_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        in_enable,
  input  logic        cfg_twiddle_loaded,
  input  logic        sweep_done,
  input  logic        tw_write_valid,
  input  logic [7:0]  tw_write_address,
  input  logic [31:0] tw_write_data,
  output logic        tw_write_ready,
  output logic        frame_taken,
  output logic        frame_cut,
  output logic        frame_collecting,
  output logic        fft_late,
  output logic        power_valid,
  output logic [8:0]  power_address,
  output logic [31:0] power_even,
  output logic [31:0] power_odd,
  output logic        power_last
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    HOLD,
    TRANSFORM,
    UNLOAD
  } state_t;

  // a stage is 512 butterflies two cycles apart plus the drain, so its last write lands
  // in the cycle before the next stage's first read
  localparam logic [10:0] LAST_STEP = 11'd1031;

  state_t      state;
  logic [9:0]  sample_count;
  logic [3:0]  stage;
  logic [10:0] step;
  logic [8:0]  live;

  logic gated_clk;
  logic clock_enable;

  // port registers
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [8:0]  bank0_address;
  logic [8:0]  bank1_address;
  logic [31:0] bank0_write_data;
  logic [31:0] bank1_write_data;
  logic        twiddle_enable;
  logic        twiddle_write;
  logic [7:0]  twiddle_address;
  logic [31:0] twiddle_write_data;

  // read data registers
  logic [31:0] bank0_read_data;
  logic [31:0] bank1_read_data;
  logic [31:0] twiddle_read_data;
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;
  logic [31:0] twiddle_data;

  // frame collection
  logic       frame_start;
  logic       take;
  logic       cut;
  logic       sample_write;
  logic [9:0] sample_index;
  logic       sample_bank;
  logic [8:0] sample_address;

  assign clock_enable = in_strobe | tw_write_valid | frame_taken | fft_late | power_valid
                      | cut | frame_cut | (|bank_enable) | twiddle_enable
                      | (state == HOLD) | (state == TRANSFORM) | (state == UNLOAD);

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  assign frame_start = in_strobe & in_frame_first;
  assign take = frame_start & (state == IDLE) & cfg_twiddle_loaded & sweep_done;
  // a disable drops a frame still short of its 1,024 samples, because the next enable restarts the
  // sample index. A complete frame waiting for the table is kept.
  assign cut = (state == COLLECT) & !in_enable;
  assign sample_write = take | (in_strobe & (state == COLLECT));
  assign sample_index = take ? 10'd0 : sample_count;
  assign sample_bank = ^sample_index;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++)
      sample_address[8 - bit_index] = sample_index[bit_index];
  end

  assign frame_collecting = (state == COLLECT);
  // a write is also refused in the cycle a transform starts, so it reads the table it started with
  assign tw_write_ready = (state != TRANSFORM) & !((state == HOLD) & cfg_twiddle_loaded);

  // sequencer
  logic unloading;
  logic issue;

  assign issue = ((state == TRANSFORM) | unloading) & !step[0] & !step[10];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      unloading <= 1'b0;
      sample_count <= '0;
      stage <= '0;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= COLLECT;
            sample_count <= 10'd1;
          end
        end
        COLLECT: begin
          if (cut) begin
            state <= IDLE;
          end else if (in_strobe) begin
            sample_count <= sample_count + 10'd1;
            if (sample_count == 10'd1023)
              state <= HOLD;
          end
        end
        HOLD: begin
          if (cfg_twiddle_loaded) begin
            state <= TRANSFORM;
            stage <= '0;
            step <= '0;
          end
        end
        TRANSFORM: begin
          step <= step + 11'd1;
          if (step == LAST_STEP) begin
            step <= '0;
            if (stage == 4'd9) begin
              state <= UNLOAD;
              unloading <= 1'b1;
            end else
              stage <= stage + 4'd1;
          end
        end
        UNLOAD: begin
          step <= step + 11'd1;
          if (step == LAST_STEP) begin
            state <= IDLE;
            unloading <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // butterfly and pair addresses
  logic [9:0] pair_index;
  logic [9:0] low_mask;
  logic [9:0] a_index;
  logic [9:0] b_index;
  logic [8:0] exponent;
  logic       a_bank;
  logic [8:0] a_address;
  logic [8:0] b_address;

  assign pair_index = {1'b0, step[9:1]};
  assign low_mask = (10'd1 << stage) - 10'd1;
  assign a_index = ((pair_index & ~low_mask) << 1) | (pair_index & low_mask);
  assign b_index = a_index | (10'd1 << stage);
  assign exponent = 9'((pair_index & low_mask) << (4'd9 - stage));
  assign a_bank = ^pair_index;
  assign a_address = unloading ? pair_index[8:0] : a_index[9:1];
  assign b_address = unloading ? pair_index[8:0] : b_index[9:1];

  // per-butterfly information along the pipeline
  typedef struct packed {
    logic       last;
    logic       a_bank;
    logic [8:0] b_address;
    logic [8:0] a_address;
  } info_t;

  info_t issue_info;
  info_t info0;
  logic  upper0;
  logic  upper1;
  info_t info1;
  info_t info2;
  info_t info3;
  logic       write_a_bank;
  logic [8:0] write_a_address;
  logic [8:0] write_b_address;

  assign issue_info = '{
    last:      unloading & (pair_index[8:0] == 9'd511),
    a_bank:    a_bank,
    b_address: b_address,
    a_address: a_address
  };

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      info0 <= '0;
      upper0 <= 1'b0;
      upper1 <= 1'b0;
      info1 <= '0;
      info2 <= '0;
      info3 <= '0;
      write_a_bank <= 1'b0;
      write_a_address <= '0;
      write_b_address <= '0;
    end else begin
      live <= {live[7:0], issue};
      if (issue) begin
        info0 <= issue_info;
        upper0 <= exponent[8];
      end
      if (live[1]) begin
        info1 <= info0;
        upper1 <= upper0;
      end
      if (live[3])
        info2 <= info1;
      if (live[5])
        info3 <= info2;
      if (live[7]) begin
        write_a_bank <= info3.a_bank;
        write_a_address <= info3.a_address;
        write_b_address <= info3.b_address;
      end
    end
  end

  // bank ports
  logic [31:0] result0;
  logic [31:0] result1;
  logic [31:0] sum_first;
  logic [31:0] sum_second;
  logic        result_write;

  assign result_write = live[8] & !unloading;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank0_address <= '0;
      bank1_address <= '0;
      bank0_write_data <= '0;
      bank1_write_data <= '0;
    end else begin
      bank_enable <= '0;
      bank_write <= '0;
      if (issue) begin
        bank_enable <= 2'b11;
        bank0_address <= a_bank ? b_address : a_address;
        bank1_address <= a_bank ? a_address : b_address;
      end else if (result_write) begin
        bank_enable <= 2'b11;
        bank_write <= 2'b11;
        bank0_address <= write_a_bank ? write_b_address : write_a_address;
        bank1_address <= write_a_bank ? write_a_address : write_b_address;
      end else if (sample_write) begin
        bank_enable <= sample_bank ? 2'b10 : 2'b01;
        bank_write <= sample_bank ? 2'b10 : 2'b01;
        bank0_address <= sample_address;
        bank1_address <= sample_address;
      end
      if (live[7] & !unloading) begin
        bank0_write_data <= result0;
        bank1_write_data <= result1;
      end else if (sample_write) begin
        bank0_write_data <= {in_i, in_q};
        bank1_write_data <= {in_i, in_q};
      end
    end
  end

  // twiddle port
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_enable <= 1'b0;
      twiddle_write <= 1'b0;
      twiddle_address <= '0;
      twiddle_write_data <= '0;
    end else begin
      twiddle_enable <= 1'b0;
      twiddle_write <= 1'b0;
      if (issue & !unloading) begin
        twiddle_enable <= 1'b1;
        twiddle_address <= exponent[7:0];
      end else if (tw_write_valid & tw_write_ready) begin
        twiddle_enable <= 1'b1;
        twiddle_write <= 1'b1;
        twiddle_address <= tw_write_address;
        twiddle_write_data <= tw_write_data;
      end
    end
  end

  // memories
  sram_512x32 u_bank0 (
    .clk       (gated_clk),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .address   (bank0_address),
    .write_data(bank0_write_data),
    .read_data (bank0_read_data)
  );

  sram_512x32 u_bank1 (
    .clk       (gated_clk),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .address   (bank1_address),
    .write_data(bank1_write_data),
    .read_data (bank1_read_data)
  );

  sram_256x32 u_twiddle (
    .clk       (gated_clk),
    .enable    (twiddle_enable),
    .write     (twiddle_write),
    .address   (twiddle_address),
    .write_data(twiddle_write_data),
    .read_data (twiddle_read_data)
  );

  // read data is taken every cycle, with no enable between the macro and the flip-flop
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_data <= '0;
      bank1_data <= '0;
      twiddle_data <= '0;
    end else begin
      bank0_data <= bank0_read_data;
      bank1_data <= bank1_read_data;
      twiddle_data <= twiddle_read_data;
    end
  end

  chan_butterfly u_butterfly (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .operand_load   (live[2]),
    .second_phase   (live[4]),
    .first_sum_load (live[5]),
    .second_sum_load(live[6]),
    .unloading      (unloading),
    .operand_bank   (info1.a_bank),
    .operand_upper  (upper1),
    .result_bank    (info3.a_bank),
    .bank0_data     (bank0_data),
    .bank1_data     (bank1_data),
    .twiddle_data   (twiddle_data),
    .result0        (result0),
    .result1        (result1),
    .sum_first      (sum_first),
    .sum_second     (sum_second)
  );

  // outputs
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_taken <= 1'b0;
      frame_cut <= 1'b0;
      fft_late <= 1'b0;
      power_valid <= 1'b0;
      power_last <= 1'b0;
    end else begin
      frame_taken <= take;
      frame_cut <= cut;
      fft_late <= frame_start & (state != IDLE);
      power_valid <= live[6] & unloading;
      power_last <= live[6] & unloading & info3.last;
    end
  end

  assign power_address = info3.a_address;
  assign power_even = sum_first;
  assign power_odd = sum_second;

  // the assertions sample the reset pin, which lint takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */

  // a read and a write never share a bank cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !(issue & (result_write | sample_write)));

  // the two operands of a butterfly lie in different banks
  assert property (@(posedge clk) disable iff (!rst_n)
    !(issue & !unloading) || (^a_index != ^b_index));

  // a stage starts only after the previous stage has drained
  assert property (@(posedge clk) disable iff (!rst_n)
    !(issue & (step == 11'd0)) || (live == 9'd0));

  // mode flag follows the state
  assert property (@(posedge clk) disable iff (!rst_n)
    unloading == (state == UNLOAD));

  // samples arrive only while enabled
  assert property (@(posedge clk) disable iff (!rst_n)
    !(in_strobe & !in_enable));

  // the table is never written while it is read
  assert property (@(posedge clk) disable iff (!rst_n)
    !(tw_write_valid & tw_write_ready) || (state != TRANSFORM));

  // pairs leave in order, one every second cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !power_valid || !$past(power_valid));
  assert property (@(posedge clk) disable iff (!rst_n)
    !power_valid || (power_last == (power_address == 9'd511)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(power_valid & (power_address != 9'd0))
      || ($past(power_valid, 2) & (power_address == $past(power_address, 2) + 9'd1)));

  /* verilator lint_on SYNCASYNCNET */

endmodule

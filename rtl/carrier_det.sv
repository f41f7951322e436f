module carrier_det (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_taken,
  input  logic        frame_cut,
  input  logic        power_valid,
  input  logic [8:0]  power_address,
  input  logic [31:0] power_even,
  input  logic [31:0] power_odd,
  input  logic        power_last,
  input  logic [3:0]  cfg_det_frames,
  input  logic [31:0] cfg_det_threshold,
  input  logic        cand_read_enable,
  input  logic [5:0]  cand_read_address,
  output logic        sweep_done,
  output logic        group_last,
  output logic        search_done,
  output logic [6:0]  cand_count,
  output logic [12:0] peak_bin,
  output logic [31:0] peak_power,
  output logic        cand_overflow,
  output logic [63:0] cand_read_data
);

  typedef enum logic [1:0] {
    SWEEP,
    IDLE,
    SEARCH
  } state_t;

  localparam logic [9:0]  SWEEP_LAST = 10'd575;
  localparam logic [10:0] SEARCH_LAST_PUSH = 11'd1029;

  state_t      state;
  logic [9:0]  sweep_step;
  logic [10:0] search_step;
  logic        search_request;
  logic        finishing;
  logic        cand_read_pending;
  logic [2:0]  accumulate_live;

  logic gated_clk;
  logic clock_enable;

  // port registers
  logic        power_enable;
  logic        power_write;
  logic [8:0]  power_port_address;
  logic [63:0] power_write_data;
  logic        cand_enable;
  logic [5:0]  cand_port_address;
  logic [63:0] cand_write_data;

  logic [63:0] power_read_data;
  logic [63:0] cand_sram_read_data;
  logic [63:0] power_data;

  assign clock_enable = (state != IDLE) | frame_taken | frame_cut | power_valid | (|accumulate_live)
                      | search_request | search_done | cand_overflow
                      | cand_read_enable | cand_read_pending | power_enable | cand_enable;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  assign sweep_done = (state != SWEEP);

  // search group
  logic [3:0] frames_in_group;
  logic [3:0] group_length;
  logic [3:0] frames_next;

  assign group_length = (cfg_det_frames == 4'd0) ? 4'd1 : cfg_det_frames;
  assign frames_next = group_last ? 4'd1 : frames_in_group + 4'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_in_group <= '0;
      group_last <= 1'b0;
    end else if (frame_taken) begin
      frames_in_group <= frames_next;
      group_last <= (frames_next >= group_length);
    end else if (frame_cut) begin
      // a cut frame gives no powers and leaves the group as it was before its take. A take from
      // a finished group and one from a count of 0 act alike, so 0 stands for both.
      frames_in_group <= frames_in_group - 4'd1;
      group_last <= 1'b0;
    end
  end

  // search sequence
  logic        search_start;
  logic [9:0]  search_word_index;
  logic        search_read;
  logic        search_clear;
  logic [8:0]  search_read_word;
  logic [8:0]  search_clear_word;
  logic        push;
  logic [31:0] push_value;
  logic [31:0] first_value;

  assign search_start = (state == IDLE) & search_request & (accumulate_live == 3'd0);
  assign search_word_index = search_step[10:1];
  assign search_read = (state == SEARCH) & !search_step[0] & (search_word_index <= 10'd512);
  assign search_clear = (state == SEARCH) & search_step[0]
                      & (search_word_index >= 10'd1) & (search_word_index <= 10'd512);
  // word 511 is read first for the left neighbour of bin 0
  assign search_read_word = (search_word_index == 10'd0) ? 9'd511 : 9'(search_word_index - 10'd1);
  assign search_clear_word = 9'(search_word_index - 10'd1);

  // the wrap-around bin 0 value is kept because word 0 is cleared before the stream ends
  assign push = (state == SEARCH) & (search_step >= 11'd3) & (search_step <= SEARCH_LAST_PUSH);
  assign push_value = (search_step == SEARCH_LAST_PUSH) ? first_value
                    : search_step[0] ? power_data[31:0] : power_data[63:32];

  logic        result_valid;
  logic        result_candidate;
  logic [9:0]  result_bin;
  logic [2:0]  result_refinement;
  logic [31:0] result_power;
  logic        result_last;

  det_search u_search (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .start            (search_start),
    .push             (push),
    .value            (push_value),
    .threshold        (cfg_det_threshold),
    .result_valid     (result_valid),
    .result_candidate (result_candidate),
    .result_bin       (result_bin),
    .result_refinement(result_refinement),
    .result_power     (result_power),
    .result_last      (result_last)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWEEP;
      sweep_step <= '0;
      search_step <= '0;
      search_request <= 1'b0;
      finishing <= 1'b0;
      first_value <= '0;
    end else begin
      finishing <= result_valid & result_last;
      if (power_valid & power_last & group_last)
        search_request <= 1'b1;
      if ((state == SEARCH) & (search_step == 11'd5))
        first_value <= power_data[31:0];
      case (state)
        SWEEP: begin
          sweep_step <= sweep_step + 10'd1;
          if (sweep_step == SWEEP_LAST)
            state <= IDLE;
        end
        IDLE: begin
          if (search_start) begin
            state <= SEARCH;
            search_request <= 1'b0;
            search_step <= '0;
          end
        end
        SEARCH: begin
          if (search_step != 11'h7ff)
            search_step <= search_step + 11'd1;
          if (finishing)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // accumulation, read-modify-write of one pair
  logic [8:0]  held_address;
  logic [31:0] held_even;
  logic [31:0] held_odd;
  logic [8:0]  add_address;
  logic [31:0] add_even;
  logic [31:0] add_odd;
  logic [32:0] total_even;
  logic [32:0] total_odd;
  logic [63:0] accumulated;

  assign total_even = {1'b0, power_data[31:0]} + {1'b0, add_even};
  assign total_odd = {1'b0, power_data[63:32]} + {1'b0, add_odd};
  assign accumulated = {total_odd[32] ? 32'hffff_ffff : total_odd[31:0],
                        total_even[32] ? 32'hffff_ffff : total_even[31:0]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_live <= '0;
      held_address <= '0;
      held_even <= '0;
      held_odd <= '0;
      add_address <= '0;
      add_even <= '0;
      add_odd <= '0;
    end else begin
      accumulate_live <= {accumulate_live[1:0], power_valid};
      if (power_valid) begin
        held_address <= power_address;
        held_even <= power_even;
        held_odd <= power_odd;
      end
      if (accumulate_live[1]) begin
        add_address <= held_address;
        add_even <= held_even;
        add_odd <= held_odd;
      end
    end
  end

  // power memory port
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_enable <= 1'b0;
      power_write <= 1'b0;
      power_port_address <= '0;
      power_write_data <= '0;
    end else begin
      power_enable <= 1'b0;
      power_write <= 1'b0;
      if (state == SWEEP) begin
        if (!sweep_step[9]) begin
          power_enable <= 1'b1;
          power_write <= 1'b1;
          power_port_address <= sweep_step[8:0];
          power_write_data <= '0;
        end
      end else if (search_read) begin
        power_enable <= 1'b1;
        power_port_address <= search_read_word;
      end else if (search_clear) begin
        power_enable <= 1'b1;
        power_write <= 1'b1;
        power_port_address <= search_clear_word;
        power_write_data <= '0;
      end else if (accumulate_live[2]) begin
        power_enable <= 1'b1;
        power_write <= 1'b1;
        power_port_address <= add_address;
        power_write_data <= accumulated;
      end else if (power_valid) begin
        power_enable <= 1'b1;
        power_port_address <= power_address;
      end
    end
  end

  // candidate list and peak
  logic [6:0]  found_count;
  logic [12:0] best_bin;
  logic [31:0] best_power;
  logic        accept;

  assign accept = result_valid & result_candidate;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      found_count <= '0;
      best_bin <= '0;
      best_power <= '0;
      cand_enable <= 1'b0;
      cand_port_address <= '0;
      cand_write_data <= '0;
      cand_overflow <= 1'b0;
      cand_count <= '0;
      peak_bin <= '0;
      peak_power <= '0;
      search_done <= 1'b0;
    end else begin
      cand_enable <= 1'b0;
      cand_overflow <= 1'b0;
      search_done <= 1'b0;
      if (state == SWEEP) begin
        if (sweep_step[9]) begin
          cand_enable <= 1'b1;
          cand_port_address <= sweep_step[5:0];
          cand_write_data <= '0;
        end
      end
      if (search_start) begin
        found_count <= '0;
        best_bin <= '0;
        best_power <= '0;
      end
      if (accept) begin
        if (found_count[6]) begin
          cand_overflow <= 1'b1;
        end else begin
          cand_enable <= 1'b1;
          cand_port_address <= found_count[5:0];
          cand_write_data <= {16'd0, result_power, 3'd0, result_refinement, result_bin};
          found_count <= found_count + 7'd1;
        end
        if (result_power > best_power) begin
          best_power <= result_power;
          best_bin <= {result_refinement, result_bin};
        end
      end
      if (finishing) begin
        cand_count <= found_count;
        peak_bin <= best_bin;
        peak_power <= best_power;
        search_done <= 1'b1;
      end
    end
  end

  // memories
  logic       cand_sram_enable;
  logic [5:0] cand_sram_address;

  assign cand_sram_enable = cand_enable | cand_read_enable;
  assign cand_sram_address = cand_enable ? cand_port_address : cand_read_address;

  sram_512x64 u_power (
    .clk       (gated_clk),
    .enable    (power_enable),
    .write     (power_write),
    .address   (power_port_address),
    .write_data(power_write_data),
    .read_data (power_read_data)
  );

  sram_64x64 u_cand (
    .clk       (gated_clk),
    .enable    (cand_sram_enable),
    .write     (cand_enable),
    .address   (cand_sram_address),
    .write_data(cand_write_data),
    .read_data (cand_sram_read_data)
  );

  // read data is taken every cycle, with no enable between the macro and the flip-flop
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_data <= '0;
      cand_read_data <= '0;
      cand_read_pending <= 1'b0;
    end else begin
      power_data <= power_read_data;
      cand_read_data <= cand_sram_read_data;
      cand_read_pending <= cand_read_enable;
    end
  end

  // the assertions sample the reset pin, which lint takes for a synchronous use
  /* verilator lint_off SYNCASYNCNET */

  // pairs arrive only while the detector is idle, and never three cycles apart
  assert property (@(posedge clk) disable iff (!rst_n)
    !power_valid || (state == IDLE));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(power_valid & accumulate_live[2]));

  // the scheduler reads candidates only while the detector leaves the memory alone
  assert property (@(posedge clk) disable iff (!rst_n)
    !(cand_enable & cand_read_enable));

  // every bin is searched once, in ascending order
  assert property (@(posedge clk) disable iff (!rst_n)
    !(result_valid & (result_bin != 10'd0))
      || ($past(result_valid) & (result_bin == $past(result_bin) + 10'd1)));

  // candidates fill the list from slot 0 and never beyond it
  assert property (@(posedge clk) disable iff (!rst_n)
    !(cand_enable & (state == SEARCH)) || (cand_port_address == 6'(found_count - 7'd1)));

  /* verilator lint_on SYNCASYNCNET */

endmodule

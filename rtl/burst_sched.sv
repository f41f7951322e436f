module burst_sched #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   out_strobe,
  input  logic                   out_frame_first,
  input  logic                   out_frame_last,
  input  logic                   frame_collecting,
  input  logic                   group_last,
  input  logic                   search_done,
  input  logic [6:0]             cand_count,
  input  logic [63:0]            cand_read_data,
  input  logic [3:0]             cfg_capture,
  input  logic [LANES-1:0]       snap_busy,
  input  logic [LANES-1:0]       snap_ended,
  input  logic [LANES-1:0]       snap_record,
  output logic                   marker_snapshot,
  output logic                   marker_apply,
  output logic                   cand_read_enable,
  output logic [5:0]             cand_read_address,
  output logic [LANES-1:0]       cmd_assign,
  output logic [LANES-1:0]       cmd_collide,
  output logic [LANES-1:0][9:0]  cmd_bin,
  output logic [LANES-1:0][12:0] cmd_f8,
  output logic [LANES-1:0][12:0] cmd_f8ref,
  output logic                   sched_late,
  output logic                   table_overflow
);

  localparam int ENTRIES = 16;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int ITEM_BITS = 7;
  localparam logic [4:0] MASK_REACH = 5'd3;
  localparam logic [4:0] LINE_REACH = 5'd23;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_SEARCH,
    START,
    SUMS,
    ITEMS,
    FINISH,
    READY
  } state_t;

  function automatic logic close_to(input logic [9:0] difference, input logic [4:0] limit);
    logic [9:0] offset;
    offset = difference + {5'd0, limit};
    return offset <= {4'd0, limit, 1'b0};
  endfunction

  // a power times the line factor of a distance within LINE_REACH: 4 up to 7 bins, 8 up to 11,
  // 16 up to 15, 32 up to 19 and 64 up to 23
  function automatic logic [37:0] line_scaled(input logic [31:0] power, input logic [9:0] difference);
    if (close_to(difference, 5'd7)) begin
      return {4'd0, power, 2'd0};
    end else if (close_to(difference, 5'd11)) begin
      return {3'd0, power, 3'd0};
    end else if (close_to(difference, 5'd15)) begin
      return {2'd0, power, 4'd0};
    end else if (close_to(difference, 5'd19)) begin
      return {1'd0, power, 5'd0};
    end
    return {power, 6'd0};
  endfunction

  state_t state;
  logic late;
  logic deciding;
  logic frame_start;

  assign marker_snapshot = out_strobe && out_frame_last && frame_collecting && group_last;
  assign frame_start = out_strobe && out_frame_first;
  assign marker_apply = frame_start && (state == READY);
  assign deciding = (state == START) || (state == SUMS) || (state == ITEMS) || (state == FINISH);

  // lanes as the scheduler assigned them
  logic [LANES-1:0][9:0] lane_bin;
  logic [LANES-1:0][12:0] lane_f8;

  // carrier table, kept in insertion order from entry 0
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_barred;
  logic [ENTRIES-1:0] entry_seen;
  logic [ENTRIES-1:0] entry_record;
  logic [9:0] entry_bin [ENTRIES];

  // power within each lane's mask: summed over every candidate for lanes busy at the snapshot,
  // from its own candidate on for a lane assigned in this search
  logic [LANES-1:0][33:0] lane_power;
  logic [LANES-1:0][31:0] taken_power;

  // power pass over the candidates, one read per cycle
  logic [6:0] sum_item;
  logic [6:0] sum_total;
  logic [2:0] sum_delay;
  logic sum_issue;

  assign sum_issue = (state == SUMS) && (sum_item != sum_total);

  // item sequencer: end events of every lane, then the candidates
  logic [ITEM_BITS-1:0] issue_item;
  logic [ITEM_BITS-1:0] item_total;
  logic issue_slot;
  logic issue_done;
  logic [2:0] issue_valid_delay;
  logic [2:0] issue_end_delay;
  logic [LANE_BITS-1:0] issue_lane_delay [3];
  logic issue_valid;
  logic issue_end;

  assign issue_valid = (state == ITEMS) && !issue_done && !issue_slot;
  assign issue_end = (int'(issue_item) < LANES);

  // captured item
  logic probe_valid;
  logic probe_sum;
  logic probe_end;
  logic [LANE_BITS-1:0] probe_lane;
  logic [9:0] probe_bin;
  logic [12:0] probe_f8;
  logic [31:0] probe_power;

  // compare stage
  logic compare_valid;
  logic compare_sum;
  logic compare_end;
  logic [LANE_BITS-1:0] compare_lane;
  logic compare_busy_mask;
  logic compare_fresh_mask;
  logic [LANES-1:0] compare_near;
  logic [LANES-1:0] compare_takeover;
  logic compare_takeover_any;
  // a copy of the item's power for the sums, away from the compare stage's fanout
  logic [31:0] compare_power;
  logic [LANES-1:0] compare_capture;
  logic [LANES-1:0] compare_stronger;
  logic [ENTRIES-1:0] compare_match;

  logic [LANES-1:0] working_busy;
  logic [LANES-1:0][9:0] working_bin;
  logic [LANES-1:0] has_best;
  logic [31:0] best_power [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      working_bin[lane] = cmd_assign[lane] ? cmd_bin[lane] : lane_bin[lane];
    end
  end

  assign working_busy = snap_busy | cmd_assign;

  logic [9:0] lane_difference [LANES];
  logic [LANES-1:0] near_mask;
  logic [LANES-1:0] near_line;
  logic [LANES-1:0] near_capture;
  logic [LANES-1:0] near_carrier;
  logic [LANES-1:0] stronger;
  logic [LANES-1:0] line_weak;
  logic [LANES-1:0] mask_hit;
  logic [LANES-1:0] takeover;
  logic [LANES-1:0] takeover_line;
  logic [ENTRIES-1:0] near_entry;
  logic [4:0] entry_reach [ENTRIES];

  always_comb begin
    // capture and carrier use the working bin too, because they only count for lanes busy at the snapshot
    for (int lane = 0; lane < LANES; lane++) begin
      lane_difference[lane] = probe_bin - working_bin[lane];
      near_mask[lane] = close_to(lane_difference[lane], MASK_REACH);
      near_line[lane] = close_to(lane_difference[lane], LINE_REACH);
      near_capture[lane] = close_to(lane_difference[lane], {1'b0, cfg_capture});
      near_carrier[lane] = close_to(lane_difference[lane], 5'd1);
      stronger[lane] = !has_best[lane] || (probe_power > best_power[lane]);

      // lines: factor*C <= S, the factor growing with the distance
      line_weak[lane] = line_scaled(probe_power, lane_difference[lane]) <= {4'd0, lane_power[lane]};
      mask_hit[lane] = near_mask[lane] || (near_line[lane] && line_weak[lane]);

      // the lane's own candidate would be a line of this one, or is its weaker neighbour
      takeover_line[lane] = line_scaled(taken_power[lane], lane_difference[lane]) <= {6'd0, probe_power};
      takeover[lane] = cmd_assign[lane] && (near_mask[lane] ? (probe_power > taken_power[lane])
                                                            : (near_line[lane] && takeover_line[lane]));
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      // a record's entry also covers the ended burst's lines, for candidates only
      if (entry_record[entry] && !probe_end) begin
        entry_reach[entry] = LINE_REACH;
      end else begin
        entry_reach[entry] = entry_barred[entry] ? MASK_REACH : 5'd1;
      end
      near_entry[entry] = entry_valid[entry] && close_to(probe_bin - entry_bin[entry], entry_reach[entry]);
    end
  end

  // decide stage
  logic [LANES-1:0] free_lanes;
  logic [LANE_BITS-1:0] free_lane;
  logic [LANE_BITS-1:0] capture_lane;
  logic [LANE_BITS-1:0] takeover_lane;
  logic [LANE_BITS-1:0] assign_lane;
  logic assigning;
  logic [3:0] empty_entry;
  logic [3:0] earliest_match;
  logic [3:0] earliest_pending;
  logic [3:0] earliest_stale;
  logic stale;
  logic table_full;
  logic barred_hit;
  logic entry_hit;
  logic passed;

  assign free_lanes = ~working_busy;
  assign barred_hit = |(compare_match & entry_barred);
  assign entry_hit = |compare_match;
  // a lane assigned in this search masks the candidate only when the candidate does not take one over
  assign passed = compare_busy_mask || (compare_fresh_mask && !compare_takeover_any) || barred_hit;
  assign table_full = &entry_valid;
  assign stale = |(entry_valid & (~entry_seen | entry_record));
  assign assigning = compare_takeover_any || |free_lanes;
  assign assign_lane = compare_takeover_any ? takeover_lane : free_lane;

  always_comb begin
    free_lane = '0;
    capture_lane = '0;
    takeover_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (free_lanes[lane]) begin
        free_lane = LANE_BITS'(lane);
      end
      if (compare_capture[lane]) begin
        capture_lane = LANE_BITS'(lane);
      end
      if (compare_takeover[lane]) begin
        takeover_lane = LANE_BITS'(lane);
      end
    end
    empty_entry = '0;
    earliest_match = '0;
    earliest_pending = '0;
    earliest_stale = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        empty_entry = 4'(entry);
      end
      if (compare_match[entry]) begin
        earliest_match = 4'(entry);
      end
      if (compare_match[entry] && !entry_barred[entry]) begin
        earliest_pending = 4'(entry);
      end
      if (entry_valid[entry] && (!entry_seen[entry] || entry_record[entry])) begin
        earliest_stale = 4'(entry);
      end
    end
  end

  // entry insertion of this item
  logic insert;
  logic insert_barred;
  logic insert_record;

  always_comb begin
    insert = 1'b0;
    insert_barred = 1'b0;
    insert_record = 1'b0;
    if (compare_valid) begin
      if (compare_end) begin
        insert = snap_ended[compare_lane] && !entry_hit;
        insert_barred = 1'b1;
        insert_record = snap_record[compare_lane];
      end else begin
        insert = !passed && !assigning && !entry_hit;
      end
    end
  end

  // table update: one bar, insertion or removal per cycle
  logic remove;
  logic [3:0] remove_index;
  logic [ENTRIES-1:0] next_valid;
  logic [ENTRIES-1:0] next_barred;
  logic [ENTRIES-1:0] next_seen;
  logic [ENTRIES-1:0] next_record;
  logic [9:0] next_bin [ENTRIES];

  always_comb begin
    remove = 1'b0;
    remove_index = earliest_pending;
    if (state == FINISH) begin
      remove = stale;
      remove_index = earliest_stale;
    end else if (compare_valid && !compare_end && !passed && assigning) begin
      remove = |(compare_match & ~entry_barred);
    end

    next_valid = entry_valid;
    next_barred = entry_barred;
    next_seen = entry_seen;
    next_record = entry_record;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      next_bin[entry] = entry_bin[entry];
    end
    if (state == START) begin
      next_seen = '0;
    end
    if (compare_valid && !compare_end) begin
      next_seen = entry_seen | compare_match;
    end
    if (compare_valid && compare_end && snap_ended[compare_lane] && entry_hit) begin
      next_barred[earliest_match] = 1'b1;
      next_record[earliest_match] = snap_record[compare_lane];
    end
    if (insert && !table_full) begin
      next_valid[empty_entry] = 1'b1;
      next_barred[empty_entry] = insert_barred;
      next_seen[empty_entry] = !insert_barred;
      next_record[empty_entry] = insert_record;
      next_bin[empty_entry] = probe_bin;
    end
    if (remove) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry >= int'(remove_index)) begin
          if (entry < ENTRIES - 1) begin
            next_valid[entry] = next_valid[entry+1];
            next_barred[entry] = next_barred[entry+1];
            next_seen[entry] = next_seen[entry+1];
            next_record[entry] = next_record[entry+1];
            next_bin[entry] = next_bin[entry+1];
          end else begin
            next_valid[entry] = 1'b0;
            next_barred[entry] = 1'b0;
            next_seen[entry] = 1'b0;
            next_record[entry] = 1'b0;
            next_bin[entry] = '0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      late <= 1'b0;
      sched_late <= 1'b0;
      table_overflow <= 1'b0;
      cand_read_enable <= 1'b0;
      cand_read_address <= '0;
      issue_item <= '0;
      item_total <= '0;
      issue_slot <= 1'b0;
      issue_done <= 1'b0;
      issue_valid_delay <= '0;
      issue_end_delay <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        issue_lane_delay[stage] <= '0;
      end
      sum_item <= '0;
      sum_total <= '0;
      sum_delay <= '0;
      probe_valid <= 1'b0;
      probe_sum <= 1'b0;
      probe_end <= 1'b0;
      probe_lane <= '0;
      probe_bin <= '0;
      probe_f8 <= '0;
      probe_power <= '0;
      compare_valid <= 1'b0;
      compare_sum <= 1'b0;
      compare_end <= 1'b0;
      compare_lane <= '0;
      compare_busy_mask <= 1'b0;
      compare_fresh_mask <= 1'b0;
      compare_near <= '0;
      compare_takeover <= '0;
      compare_takeover_any <= 1'b0;
      compare_power <= '0;
      compare_capture <= '0;
      compare_stronger <= '0;
      compare_match <= '0;
      entry_valid <= '0;
      entry_barred <= '0;
      entry_seen <= '0;
      entry_record <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_bin[entry] <= '0;
      end
      lane_power <= '0;
      taken_power <= '0;
      lane_bin <= '0;
      lane_f8 <= '0;
      cmd_assign <= '0;
      cmd_collide <= '0;
      cmd_bin <= '0;
      cmd_f8 <= '0;
      cmd_f8ref <= '0;
      has_best <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        best_power[lane] <= '0;
      end
    end else begin
      sched_late <= 1'b0;
      table_overflow <= 1'b0;
      cand_read_enable <= 1'b0;

      // a late decision still updates the table, but its commands are dropped
      if (frame_start && (state == WAIT_SEARCH || deciding) && !late) begin
        late <= 1'b1;
        sched_late <= 1'b1;
      end

      case (state)
        IDLE: begin
          late <= 1'b0;
        end

        WAIT_SEARCH: begin
          if (search_done) begin
            state <= START;
            sum_total <= (cand_count > 7'd64) ? 7'd64 : cand_count;
            item_total <= ITEM_BITS'(LANES) + ((cand_count > 7'd64) ? ITEM_BITS'(64) : cand_count);
          end
        end

        START: begin
          cmd_assign <= '0;
          cmd_collide <= '0;
          has_best <= '0;
          lane_power <= '0;
          sum_item <= '0;
          state <= SUMS;
        end

        SUMS: begin
          if (sum_item == sum_total && sum_delay == '0 && !probe_valid && !compare_sum) begin
            issue_item <= '0;
            issue_slot <= 1'b0;
            issue_done <= 1'b0;
            state <= ITEMS;
          end
        end

        ITEMS: begin
          if (issue_done && issue_valid_delay == '0 && !probe_valid && !compare_valid) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (!has_best[lane]) begin
              cmd_f8ref[lane] <= lane_f8[lane];
            end
          end
          // unmatched entries leave one per cycle
          if (!stale) begin
            state <= (late || frame_start) ? IDLE : READY;
          end
        end

        READY: begin
          if (frame_start) begin
            state <= IDLE;
            for (int lane = 0; lane < LANES; lane++) begin
              if (cmd_assign[lane]) begin
                lane_bin[lane] <= cmd_bin[lane];
                lane_f8[lane] <= cmd_f8[lane];
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (marker_snapshot) begin
        state <= WAIT_SEARCH;
        late <= 1'b0;
      end

      // power pass: one candidate read per cycle
      if (sum_issue) begin
        sum_item <= sum_item + 1'b1;
        cand_read_enable <= 1'b1;
        cand_read_address <= sum_item[5:0];
      end
      sum_delay <= {sum_delay[1:0], sum_issue};

      // issue one item every other cycle
      if (state == ITEMS && !issue_done) begin
        issue_slot <= !issue_slot;
        if (issue_item == item_total) begin
          issue_done <= 1'b1;
        end else if (!issue_slot) begin
          issue_item <= issue_item + 1'b1;
          if (!issue_end) begin
            cand_read_enable <= 1'b1;
            cand_read_address <= 6'(issue_item - ITEM_BITS'(LANES));
          end
        end
      end
      // the read enable is registered, so its data arrives three cycles after the issue
      issue_valid_delay <= {issue_valid_delay[1:0], issue_valid && issue_item != item_total};
      issue_end_delay <= {issue_end_delay[1:0], issue_end};
      issue_lane_delay[0] <= LANE_BITS'(issue_item);
      issue_lane_delay[1] <= issue_lane_delay[0];
      issue_lane_delay[2] <= issue_lane_delay[1];

      // capture: candidate word from the read port, or the ended lane's bin
      probe_valid <= issue_valid_delay[2] || sum_delay[2];
      probe_sum <= sum_delay[2];
      if (sum_delay[2]) begin
        probe_end <= 1'b0;
        probe_bin <= cand_read_data[9:0];
        probe_power <= cand_read_data[47:16];
      end else if (issue_valid_delay[2]) begin
        probe_end <= issue_end_delay[2];
        probe_lane <= issue_lane_delay[2];
        if (issue_end_delay[2]) begin
          probe_bin <= lane_bin[issue_lane_delay[2]];
          probe_f8 <= '0;
          probe_power <= '0;
        end else begin
          probe_bin <= cand_read_data[9:0];
          probe_f8 <= {cand_read_data[9:0], 3'd0} + {{10{cand_read_data[12]}}, cand_read_data[12:10]};
          probe_power <= cand_read_data[47:16];
        end
      end

      // compare against every lane and entry
      compare_valid <= probe_valid && !probe_sum;
      compare_sum <= probe_valid && probe_sum;
      compare_end <= probe_end;
      compare_lane <= probe_lane;
      compare_busy_mask <= |(mask_hit & snap_busy);
      compare_fresh_mask <= |(mask_hit & cmd_assign);
      compare_near <= near_mask;
      compare_takeover <= takeover;
      compare_takeover_any <= |takeover;
      compare_power <= probe_power;
      compare_capture <= near_capture & snap_busy;
      compare_stronger <= near_carrier & snap_busy & stronger;
      compare_match <= near_entry;

      // sum the power pass
      if (compare_sum) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (compare_near[lane] && snap_busy[lane]) begin
            lane_power[lane] <= lane_power[lane] + 34'(compare_power);
          end
        end
      end

      // decide
      if (compare_valid) begin
        if (!compare_end) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (compare_stronger[lane]) begin
              has_best[lane] <= 1'b1;
              best_power[lane] <= probe_power;
              cmd_f8ref[lane] <= probe_f8;
            end
            if (compare_near[lane] && cmd_assign[lane]) begin
              lane_power[lane] <= lane_power[lane] + 34'(compare_power);
            end
          end
          if (!passed) begin
            if (!entry_hit && |compare_capture) begin
              cmd_collide[capture_lane] <= 1'b1;
            end
            if (assigning) begin
              cmd_assign[assign_lane] <= 1'b1;
              cmd_bin[assign_lane] <= probe_bin;
              cmd_f8[assign_lane] <= probe_f8;
              lane_power[assign_lane] <= 34'(compare_power);
              taken_power[assign_lane] <= compare_power;
            end
          end
        end
        if (insert && table_full) begin
          table_overflow <= 1'b1;
        end
      end

      entry_valid <= next_valid;
      entry_barred <= next_barred;
      entry_seen <= next_seen;
      entry_record <= next_record;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_bin[entry] <= next_bin[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      // a lane busy at the snapshot is never assigned, so its working bin is its own
      assert (state != ITEMS || (cmd_assign & snap_busy) == '0);
      // items are two cycles apart, so a decision never overlaps the next comparison
      assert (!(compare_valid && probe_valid));
      // the power pass has drained before the first item
      assert (!(compare_sum && (probe_valid && !probe_sum)));
      assert ((entry_record & ~entry_barred) == '0);
      assert (state != READY || entry_record == '0);
      assert (!compare_valid || (compare_takeover & ~cmd_assign) == '0);
      assert (!marker_snapshot || !deciding);
      assert (state != READY || !late);
      assert ((entry_valid & (entry_valid + 1'b1)) == '0);
      assert (!(remove && insert));
      assert (!issue_valid_delay[2] || issue_end_delay[2] || (cand_read_data[63:48] == '0 && cand_read_data[15:13] == '0));
    end
  end

endmodule

// included at the end of a copy of lane.sv, so every name is the lane's own

`ifndef PROOF_SPACING
`define PROOF_SPACING 16
`endif
`ifndef PROOF_DECIMATION
`define PROOF_DECIMATION 64
`endif

// cycles since the last strobe and the last decimation strobe, strobes since the last
// decimation strobe; each rests at its top value
logic [4:0]  since_strobe = 5'd16;
logic [10:0] since_decimation = 11'd2047;
logic [5:0]  strobes_since_decimation = 6'd0;

always_ff @(posedge clk) begin
  if (bus_strobe) begin
    since_strobe <= 5'd1;
    if (bus_decimate) begin
      strobes_since_decimation <= 6'd0;
    end else if (strobes_since_decimation != 6'd63) begin
      strobes_since_decimation <= strobes_since_decimation + 6'd1;
    end
  end else if (since_strobe != 5'd16) begin
    since_strobe <= since_strobe + 5'd1;
  end
  if (bus_strobe && bus_decimate) begin
    since_decimation <= 11'd1;
  end else if (since_decimation != 11'd2047) begin
    since_decimation <= since_decimation + 11'd1;
  end
end

// input stage guarantees
always_comb begin
  if (bus_strobe) begin
    assume (rst_n && since_strobe >= `PROOF_SPACING);
  end
  if (bus_strobe && bus_decimate) begin
    assume (strobes_since_decimation >= `PROOF_DECIMATION - 1);
  end
end

// the flag matters only on an edge with a sample in stage c after an end and before the clear
always_ff @(posedge gated_clk) begin
  if (rst_n && !assign_now) begin
    assert (!(u_sync.c_valid && u_sync.done));
  end
end

// the two concurrent assertions of lane.sv and lane_cic.sv, which the reader cannot take
always_ff @(posedge clk) begin
  if (rst_n && strobe) begin
    assert (sync_quiet);
  end
end

always_ff @(posedge gated_clk) begin
  if (rst_n && u_cic.in_valid) begin
    assert (u_cic.step == 2'b00 && !u_cic.comb_run);
  end
end

// loop stages still to drain after the last replay read
logic [3:0] drain;
assign drain = (u_loop.ram_enable & ~u_loop.ram_write) ? 4'd7 : u_loop.data_ready ? 4'd6
             : u_loop.capture_valid ? 4'd5 : u_loop.pp_valid ? 4'd4 : u_loop.sum_valid ? 4'd3
             : u_loop.err_valid ? 4'd2 : u_loop.integ_valid ? 4'd1 : 4'd0;

logic live_path;
logic loop_live;
logic sync_any;
assign live_path = strobes_since_decimation == 6'd0;
assign loop_live = u_loop.live_enter | u_loop.pp_live | u_loop.sum_live | u_loop.err_live;
assign sync_any  = u_sync.a_valid | u_sync.b_valid | u_sync.c_valid | u_sync.d_valid;

// a stage holds a live sample on the first cycle count, or a held one on the second
function automatic logic at_step(input logic [4:0] live_step, input logic [4:0] held_step);
  return live_path ? since_strobe == live_step : since_strobe == held_step;
endfunction

// pipeline against the cycle count
always_ff @(posedge clk) begin
  if (rst_n) begin
    assert (since_strobe >= 5'd1 && since_strobe <= 5'd16);
    assert (since_decimation == 11'd2047 || 16 * strobes_since_decimation + since_strobe <= since_decimation);
    assert (!(live_path && since_strobe < 5'd16 && since_decimation != 11'd2047)
            || since_decimation == 11'(since_strobe));
    assert (strobe == (since_strobe == 5'd1));
    assert (!decimate || (since_strobe == 5'd1 && live_path));
    for (int k = 0; k < 4; k++) begin
      assert (!u_mixer.valid_pipe[k] || since_strobe == 5'(k + 2));
      assert (!u_mixer.decimate_pipe[k] || (since_strobe == 5'(k + 2) && live_path));
    end
    assert (!u_cic.out_arrive || (since_strobe == 5'd6 && live_path && since_decimation == 11'd6));
    assert (!u_loop.live_enter || at_step(5'd7, 5'd2));
    assert (!u_loop.pp_live || at_step(5'd8, 5'd3));
    assert (!u_loop.sum_live || at_step(5'd9, 5'd4));
    assert (!u_loop.err_live || at_step(5'd10, 5'd5));
    assert (!u_sync.a_valid || at_step(5'd11, 5'd6));
    assert (!u_sync.b_valid || at_step(5'd12, 5'd7));
    assert (!u_sync.c_valid || at_step(5'd13, 5'd8));
    assert (!u_sync.d_valid || at_step(5'd14, 5'd9));
    assert (!end_event || at_step(5'd15, 5'd10));
  end
end

// end flag, replay and held sample
always_ff @(posedge clk) begin
  if (rst_n) begin
    assert (!u_sync.done || end_event
            || (!busy && !u_loop.held && !loop_live && !sync_any && u_mixer.valid_pipe == '0));
    assert (!replaying || (!loop_live && !sync_any));
    assert (!u_loop.held || (!loop_live && !sync_any && strobes_since_decimation <= 6'd33
                             && (!live_path || since_strobe >= 5'd6)));
    assert (replaying || u_loop.reads_left == 10'd0);
    assert (!(u_loop.held && !replaying && since_strobe != 5'd1) || strobes_since_decimation <= 6'd32);
    assert (u_loop.fill <= 10'd512 && u_loop.reads_left <= 10'd512);
    assert (!(u_loop.held && u_loop.reads_left != 10'd0)
            || 12'(since_decimation) + 12'(u_loop.reads_left) <= 12'd519);
    assert (!(u_loop.held && replaying && u_loop.reads_left == 10'd0)
            || 12'(since_decimation) + 12'(drain) <= 12'd527);
    assert (!replaying || busy);
    assert (!u_loop.held || busy);
  end
end

// replay pipeline and the shadow indices of the checks in lane_loop.sv
logic read_stage;
assign read_stage = u_loop.ram_enable & ~u_loop.ram_write;

always_ff @(posedge clk) begin
  if (rst_n) begin
    assert (replaying || (!read_stage && !u_loop.data_ready && !u_loop.capture_valid));
    assert (replaying || (u_loop.pp_valid == u_loop.pp_live && u_loop.sum_valid == u_loop.sum_live
                          && u_loop.err_valid == u_loop.err_live));
    assert (replaying || !u_loop.integ_valid || at_step(5'd11, 5'd6));
    assert (!(replaying && u_loop.reads_left != 10'd0) || 11'(u_loop.reacq_count) + 11'(u_loop.reads_left) <= 11'd512);
    assert (!(replaying && u_loop.reads_left == 10'd0) || 11'(u_loop.reacq_count) + 11'(drain) <= 11'd519);
    assert (u_loop.reacq_cycles <= 16'd520);
    assert (!u_loop.write_pending || 12'(since_decimation) + 12'(u_loop.reads_left) <= 12'd519);
    assert (!(u_loop.write_pending && live_path) || since_strobe >= 5'd7);
    assert (!u_loop.write_pending || busy);
    if (replaying) begin
      assert (11'(u_loop.issue_index) + 11'(u_loop.reads_left) <= 11'd512);
      assert (!(u_loop.reads_left != 10'd0 && u_loop.issue_index != 9'd0)
              || (read_stage && u_loop.ram_index == u_loop.issue_index - 9'd1));
      assert (!(read_stage && u_loop.ram_index != 9'd0)
              || (u_loop.data_ready && u_loop.data_index == u_loop.ram_index - 9'd1));
      assert (!(u_loop.data_ready && u_loop.data_index != 9'd0)
              || (u_loop.capture_valid && u_loop.capture_index == u_loop.data_index - 9'd1));
      assert (!(u_loop.capture_valid && u_loop.capture_index != 9'd0)
              || (u_loop.pp_valid && u_loop.pp_index == u_loop.capture_index - 9'd1));
      assert (!(u_loop.pp_valid && u_loop.pp_index != 9'd0)
              || (u_loop.sum_valid && u_loop.sum_index == u_loop.pp_index - 9'd1));
      assert (!(u_loop.sum_valid && u_loop.sum_index != 9'd0)
              || (u_loop.err_valid && u_loop.err_index == u_loop.sum_index - 9'd1));
      assert (!(u_loop.err_valid && u_loop.err_index != 9'd0)
              || (u_loop.integ_valid && u_loop.integ_index == u_loop.err_index - 9'd1));
      assert (!(u_loop.integ_valid && u_loop.integ_index != 9'd0)
              || (u_loop.phi_source_valid && u_loop.phi_source == u_loop.integ_index - 9'd1));
      assert (!(u_loop.integ_valid && u_loop.integ_index >= 9'd2)
              || (u_loop.sincos_source_valid && u_loop.sincos_source == u_loop.integ_index - 9'd2));
    end
  end
end

module lane_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_strobe,
  input  logic        bus_snapshot,
  input  logic        bus_apply,
  input  logic        cmd_assign,
  input  logic        cmd_collide,
  input  logic [12:0] cmd_f8,
  input  logic [12:0] cmd_f8ref,
  input  logic        replay_request,
  input  logic        end_event,
  input  logic        end_record,
  input  logic        quiet,
  input  logic        replaying,
  input  logic        msg_valid,
  output logic        assign_now,
  output logic        replay_start,
  output logic        replay_collide,
  output logic [31:0] collide_fwp,
  output logic        busy,
  output logic [12:0] f8,
  output logic [2:0]  replays,
  output logic        snap_busy,
  output logic        snap_ended,
  output logic        snap_record,
  output logic        gate_enable
);

  logic        busy_now;
  logic        collide_now;
  logic        request_now;
  logic        want_collide;
  logic        want_request;
  logic        pending_collide;
  logic        pending_request;
  logic [12:0] pending_f8ref;
  logic [12:0] f8ref;
  logic        ended;
  logic        ended_record;

  // commands act before the lane processes the apply sample
  assign assign_now  = bus_strobe & bus_apply & cmd_assign;
  assign busy_now    = busy & ~end_event;
  assign collide_now = bus_strobe & bus_apply & cmd_collide & ~cmd_assign & busy_now;
  assign request_now = replay_request & busy_now;

  // a command that meets a replay or a live sample in the pipeline waits until the lane is quiet
  assign want_collide   = collide_now | pending_collide;
  assign want_request   = (request_now & ~replaying) | pending_request;
  assign replay_start   = (want_collide | want_request) & quiet & busy_now & ~assign_now;
  assign replay_collide = replay_start & want_collide;

  assign f8ref       = collide_now ? cmd_f8ref : pending_f8ref;
  assign collide_fwp = 32'({13'(f8ref - f8), 25'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      f8              <= '0;
      replays         <= '0;
      pending_collide <= 1'b0;
      pending_request <= 1'b0;
      pending_f8ref   <= '0;
    end else if (assign_now) begin
      busy            <= 1'b1;
      f8              <= cmd_f8;
      replays         <= '0;
      pending_collide <= 1'b0;
      pending_request <= 1'b0;
    end else begin
      if (end_event) begin
        busy <= 1'b0;
      end
      if (collide_now) begin
        pending_f8ref <= cmd_f8ref;
      end
      pending_collide <= want_collide & ~replay_start & busy_now;
      pending_request <= want_request & ~want_collide & ~replay_start & busy_now;
      if (replay_start && replays != 3'd7) begin
        replays <= replays + 3'd1;
      end
    end
  end

  // snapshot for the scheduler, the state after this sample's edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_busy    <= 1'b0;
      snap_ended   <= 1'b0;
      snap_record  <= 1'b0;
      ended        <= 1'b0;
      ended_record <= 1'b0;
    end else if (bus_strobe && bus_snapshot) begin
      snap_busy    <= busy_now;
      snap_ended   <= ended | end_event;
      snap_record  <= end_event ? end_record : ended_record;
      ended        <= 1'b0;
      ended_record <= 1'b0;
    end else if (end_event) begin
      ended        <= 1'b1;
      ended_record <= end_record;
    end
  end

  assign gate_enable = busy | assign_now | msg_valid;

endmodule

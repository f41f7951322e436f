module smp_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [39:0] time_count,
  input  logic        cfg_enable,
  input  logic [12:0] cfg_frame_period,
  output logic        out_strobe,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [39:0] out_time,
  output logic        out_decimate,
  output logic        out_frame_first,
  output logic        out_frame_last,
  output logic        out_enable,
  output logic [15:0] overrun_count
);

  localparam logic [4:0]  SPACING    = 5'd16;
  localparam logic [12:0] FRAME_LAST = 13'd1023;

  logic        port_valid;
  logic [15:0] port_i;
  logic [15:0] port_q;
  logic [39:0] port_time;
  logic [4:0]  gap;
  logic        accept;
  logic        overrun;
  logic [5:0]  sample_index;
  logic [12:0] position;
  logic [12:0] position_next;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_i     <= '0;
      port_q     <= '0;
      port_time  <= '0;
    end else begin
      port_valid <= smp_valid;
      port_i     <= smp_i;
      port_q     <= smp_q;
      port_time  <= time_count;
    end
  end

  // acceptance
  assign accept        = port_valid && cfg_enable && gap == SPACING;
  assign overrun       = port_valid && cfg_enable && gap != SPACING;
  assign position_next = position + 13'd1;

  // gap counts cycles since the last accepted sample and rests at 16, where the next one may pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap           <= SPACING;
      sample_index  <= '0;
      position      <= '0;
      overrun_count <= '0;
    end else begin
      if (!cfg_enable) begin
        gap          <= SPACING;
        sample_index <= '0;
        position     <= '0;
      end else if (accept) begin
        gap          <= 5'd1;
        sample_index <= sample_index + 6'd1;
        position     <= position_next == cfg_frame_period ? '0 : position_next;
      end else if (gap != SPACING) begin
        gap <= gap + 5'd1;
      end
      if (overrun && overrun_count != 16'hffff) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_strobe      <= 1'b0;
      out_i           <= '0;
      out_q           <= '0;
      out_time        <= '0;
      out_decimate    <= 1'b0;
      out_frame_first <= 1'b0;
      out_frame_last  <= 1'b0;
      out_enable      <= 1'b0;
    end else begin
      out_strobe      <= accept;
      out_decimate    <= accept && sample_index == 6'd63;
      out_frame_first <= accept && position == '0;
      out_frame_last  <= accept && position == FRAME_LAST;
      // the enable of the accepting cycle, so a sample accepted just before a disable still
      // leaves with enable set
      out_enable      <= cfg_enable;
      if (accept) begin
        out_i    <= port_i;
        out_q    <= port_q;
        out_time <= port_time;
      end
    end
  end

  a_gap_restarts: assert property (@(posedge clk) out_strobe && cfg_enable |-> gap == 5'd1);

  a_accept_rested: assert property (@(posedge clk) accept |-> $past(gap) >= 5'd15 || !$past(cfg_enable));

  a_overrun_counted: assert property (@(posedge clk)
    $past(overrun) && $past(overrun_count) != 16'hffff && overrun_count != '0 |->
      overrun_count == $past(overrun_count) + 16'd1);

  a_position_bound: assert property (@(posedge clk)
    cfg_enable && cfg_frame_period > FRAME_LAST |-> position < cfg_frame_period);

endmodule

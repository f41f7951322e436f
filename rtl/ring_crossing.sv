module ring_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_awake,
  input  logic [40:0] head,
  input  logic        not_empty,
  input  logic [15:0] drops,
  output logic        pop,
  output logic [31:0] read_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_awake,
  output logic        access_active,
  output logic        access_read,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  localparam logic [7:0] RING_DROPS = 8'h12;

  logic        request;
  logic        pending;
  logic        acknowledge_sync;
  logic        answered;
  logic        request_sync;
  logic        acknowledge;
  logic        detect;
  logic [31:0] read_value;

  // ring side
  sync_2ff u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // the core reset clears acknowledge at once, which can pass for the answer to a pending toggle.
  // with r1 the first ring_clk edge that can see the cleared acknowledge, acknowledge_sync shows it
  // at r2 at the earliest. the pin clears core_awake's first stage before r2 (the reset inputs'
  // one-cycle bound), and the output stage takes it at r1 or, resolving the other way, at r2, so
  // answered is held low before a false answer can reach read_data, pop or drops
  assign answered = core_awake && pending && acknowledge_sync == request;
  assign pop      = answered;

  // the request toggles a cycle after the head settles, never with it
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (!core_awake) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (answered) begin
        pending <= 1'b0;
      end else if (!pending && not_empty) begin
        request <= ~request;
        pending <= 1'b1;
      end
    end
  end

  // posted read data
  // the drop count lives in the ring domain, so its read is answered here and the core's value is unused
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_data <= '0;
    end else if (answered && head[40]) begin
      if (head[39:32] == RING_DROPS) begin
        read_data <= {16'h0000, drops};
      end else begin
        read_data <= read_value;
      end
    end
  end

  // core side
  sync_2ff u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  assign detect = !access_active && request_sync != acknowledge;

  // the ring reset clears request at once, which can pass for a new toggle. with e1 the first clk
  // edge that can see the cleared request, request_sync shows it at e2 at the earliest, so detect
  // could take it at e3. the pin clears ring_awake's first stage before e2 (the reset inputs'
  // one-cycle bound), and the output stage takes it at e1 or, resolving the other way, at e2, so
  // the clear, which wins over detect, owns e3. an access taken at e1 or e2 from an earlier toggle
  // reads a head that the ring reset leaves unchanged, and commits whole
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge    <= 1'b0;
      access_active  <= 1'b0;
      access_read    <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else if (!ring_awake) begin
      acknowledge   <= 1'b0;
      access_active <= 1'b0;
    end else if (detect) begin
      access_active  <= 1'b1;
      access_read    <= head[40];
      access_address <= head[39:32];
      access_data    <= head[31:0];
    end else if (access_active && access_done) begin
      access_active <= 1'b0;
      acknowledge   <= ~acknowledge;
    end
  end

  // no reset, so that a core reset leaves the value that the ring side may be taking unchanged
  always_ff @(posedge clk) begin
    if (access_active && access_done) begin
      read_value <= access_read_data;
    end
  end

  a_idle_answered: assert property (@(posedge ring_clk)
    core_awake && !pending |-> request == acknowledge_sync);

  a_request_held: assert property (@(posedge ring_clk)
    $past(pending) && pending |-> $stable(request) && $stable(head));

  a_access_requested: assert property (@(posedge clk)
    ring_awake && access_active |-> request_sync != acknowledge);

  a_access_held: assert property (@(posedge clk)
    $past(access_active) && access_active |-> $stable(access_address) && $stable(access_data));

endmodule

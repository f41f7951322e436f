`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 14;
  localparam realtime CLK_HALF = 3.9215;
  localparam realtime RING_HALF = 20.0;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;
  logic rec_valid;
  logic [63:0] rec_data;
  logic rec_last;
  logic [7:0] ring_out;
  logic ring_out_frame;

  // test mode with shift enabled and both resets held inactive
  otranto dut (
    .clk(clk),
    .rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_i(16'd0),
    .smp_q(16'd0),
    .time_count(40'd0),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in(8'd0),
    .ring_in_frame(1'b0),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // chain lengths and clocks from the stitching report
  int length [CHAINS];
  bit on_ring [CHAINS];
  int passed = 0;
  int failed = 0;

  initial begin
    string clock_name;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan: no length given for chain %0d", chain);
      if (!$value$plusargs($sformatf("clock_%0d=%%s", chain), clock_name))
        $fatal(1, "scan: no clock given for chain %0d", chain);
      if (clock_name == "ring_clk")
        on_ring[chain] = 1'b1;
      else if (clock_name == "clk")
        on_ring[chain] = 1'b0;
      else
        $fatal(1, "scan: chain %0d is on unknown clock %s", chain, clock_name);
    end
  end

  // 0101... for one chain length, then zeros for one length, then 0101... again
  function automatic logic pattern_bit(input int index, input int chain_length);
    if (index >= chain_length && index < 2 * chain_length)
      return 1'b0;
    return 1'(index % 2);
  endfunction

  task automatic next_shift(input int chain);
    if (on_ring[chain])
      @(negedge ring_clk);
    else
      @(negedge clk);
  endtask

  // scan_in changes on the falling edge; by then scan_out shows the bit shifted in length edges ago
  task automatic shift_chain(input int chain);
    int chain_length;
    int mismatches;
    int first_shift;
    logic first_seen;
    logic first_expected;
    logic expected;
    chain_length = length[chain];
    mismatches = 0;
    first_shift = -1;
    for (int shift = 0; shift <= 3 * chain_length; shift++) begin
      next_shift(chain);
      if (shift >= chain_length) begin
        expected = pattern_bit(shift - chain_length, chain_length);
        if (scan_out[chain] !== expected) begin
          if (mismatches == 0) begin
            first_shift = shift;
            first_seen = scan_out[chain];
            first_expected = expected;
          end
          mismatches++;
        end
      end
      scan_in[chain] = pattern_bit(shift, chain_length);
    end
    if (mismatches == 0) begin
      passed++;
      $display("scan: chain %0d on %s, %0d flip-flops: pass", chain, on_ring[chain] ? "ring_clk" : "clk",
               chain_length);
    end else begin
      failed++;
      $error("scan: chain %0d on %s, %0d flip-flops: %0d mismatches, first at shift %0d (bit %0d), scan_out %b, expected %b",
             chain, on_ring[chain] ? "ring_clk" : "clk", chain_length, mismatches, first_shift,
             first_shift - chain_length, first_seen, first_expected);
    end
  endtask

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    wait fork;
    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed > 0 || passed != CHAINS)
      $error("scan: shift check failed");
    $finish;
  end

endmodule

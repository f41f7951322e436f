module mixer_tb;

  localparam int LATENCY_LIMIT = 5;
  localparam int REFERENCE_LATENCY = 4;

  typedef struct {
    int                 cycle;
    logic               decimate;
    logic signed [17:0] real_part;
    logic signed [17:0] imag_part;
  } output_t;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic               active = 1'b0;
  logic [12:0]        start_f8 = '0;
  logic [12:0]        f8 = '0;
  logic               in_strobe = 1'b0;
  logic signed [15:0] in_real = '0;
  logic signed [15:0] in_imag = '0;
  logic               in_decimate = 1'b0;

  logic               mixer_valid;
  logic               mixer_decimate;
  logic signed [17:0] mixer_real;
  logic signed [17:0] mixer_imag;
  logic               reference_valid;
  logic               reference_decimate;
  logic signed [17:0] reference_real;
  logic signed [17:0] reference_imag;

  lane_mixer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .active      (active),
    .start_f8    (start_f8),
    .f8          (f8),
    .in_strobe   (in_strobe),
    .in_real     (in_real),
    .in_imag     (in_imag),
    .in_decimate (in_decimate),
    .out_valid   (mixer_valid),
    .out_decimate(mixer_decimate),
    .out_real    (mixer_real),
    .out_imag    (mixer_imag)
  );

  lane_mixer_reference reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .active      (active),
    .start_f8    (start_f8),
    .f8          (f8),
    .in_strobe   (in_strobe),
    .in_real     (in_real),
    .in_imag     (in_imag),
    .in_decimate (in_decimate),
    .out_valid   (reference_valid),
    .out_decimate(reference_decimate),
    .out_real    (reference_real),
    .out_imag    (reference_imag)
  );

  always #4 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // scoreboard
  output_t expected[$];
  output_t received[$];
  int      compared = 0;
  int      decimated = 0;
  int      errors = 0;
  int      takes = 0;
  int      worst_latency = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $error("cycle %0d: %s", cycle, text);
    end
  endtask

  always @(negedge clk) begin
    if (reference_valid) begin
      expected.push_back('{cycle, reference_decimate, reference_real, reference_imag});
    end
    if (mixer_valid) begin
      received.push_back('{cycle, mixer_decimate, mixer_real, mixer_imag});
    end
    if (mixer_decimate && !mixer_valid) begin
      fail("decimate flag without an output");
    end

    while (expected.size() > 0 && received.size() > 0) begin
      output_t want;
      output_t got;
      int      latency;
      want    = expected.pop_front();
      got     = received.pop_front();
      latency = got.cycle - (want.cycle - REFERENCE_LATENCY);
      compared++;
      if (want.decimate) begin
        decimated++;
      end
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (got.real_part !== want.real_part || got.imag_part !== want.imag_part || got.decimate !== want.decimate) begin
        fail($sformatf("output %0d is (%0d, %0d, decimate %b), the reference gave (%0d, %0d, decimate %b)",
                       compared, got.real_part, got.imag_part, got.decimate,
                       want.real_part, want.imag_part, want.decimate));
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("output %0d came %0d cycles after its strobe", compared, latency));
      end
    end

    // an output later than the limit, or one the reference never gave
    if (expected.size() > 0 && cycle - (expected[0].cycle - REFERENCE_LATENCY) > LATENCY_LIMIT) begin
      fail($sformatf("no output %0d cycles after the strobe of reference output %0d",
                     LATENCY_LIMIT, compared + 1));
      void'(expected.pop_front());
    end
    if (received.size() > 0 && cycle - received[0].cycle > LATENCY_LIMIT) begin
      fail($sformatf("output %0d has no match in the reference", compared + 1));
      void'(received.pop_front());
    end
  end

  // stimulus
  int operand_mode = 0;
  int phase_mode = 0;
  int pair = 0;

  // full scale of both signs, and half scale, which puts sums on the rounding boundary at the
  // quarter turns of the table
  logic signed [15:0] corners[4] = '{-16'sd32768, -16'sd16384, 16'sd16384, 16'sd32767};

  function automatic logic signed [15:0] operand();
    if ($urandom % 2) begin
      return corners[$urandom % 4];
    end
    return 16'($urandom);
  endfunction

  // inputs change every cycle, so the mixer must keep the strobe's values itself
  task automatic drive(input logic strobe_now, input logic start_now);
    @(negedge clk);
    in_strobe   = strobe_now;
    start       = start_now;
    in_decimate = ($urandom % 4) == 0;
    if (strobe_now && operand_mode == 1) begin
      in_real = corners[pair / 4];
      in_imag = corners[pair % 4];
    end else if (strobe_now) begin
      in_real = operand();
      in_imag = operand();
    end else begin
      in_real = 16'($urandom);
      in_imag = 16'($urandom);
    end
    if (phase_mode == 0) begin
      f8       = 13'($urandom);
      start_f8 = 13'($urandom);
    end else begin
      f8       = 13'(phase_mode);
      start_f8 = 13'(phase_mode);
    end
    if (strobe_now && (active || start_now)) begin
      takes++;
    end
  endtask

  // the lane's busy flag rises on the cycle after the start
  task automatic sample(input int spacing, input logic start_now);
    drive(1'b1, start_now);
    repeat (spacing - 1) begin
      drive(1'b0, 1'b0);
      if (start_now) begin
        active = 1'b1;
      end
    end
  endtask

  // a start, with or without a strobe, in the given cycle of a product
  task automatic start_in_product(input int offset, input logic with_strobe, input int spacing);
    drive(1'b1, 1'b0);
    repeat (offset - 1) begin
      drive(1'b0, 1'b0);
    end
    drive(with_strobe, 1'b1);
    repeat (spacing - 1) begin
      drive(1'b0, 1'b0);
      active = 1'b1;
    end
  endtask

  // an asynchronous reset between two edges of a product
  task automatic reset_in_product(input int offset, input int spacing);
    drive(1'b1, 1'b0);
    repeat (offset - 1) begin
      drive(1'b0, 1'b0);
    end
    #2;
    rst_n = 1'b0;
    #1;
    active = 1'b0;
    repeat (2) begin
      drive(1'b0, 1'b0);
    end
    #1;
    rst_n = 1'b1;
    repeat (spacing) begin
      drive(1'b0, 1'b0);
    end
  endtask

  int seed = 1;
  int spacings[3] = '{16, 17, 622};
  int counts[3] = '{1500, 1500, 80};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (3) begin
      drive(1'b0, 1'b0);
    end
    rst_n = 1'b1;
    repeat (3) begin
      drive(1'b0, 1'b0);
    end

    // every pair of corner operands at every quarter and eighth turn of the table
    operand_mode = 1;
    foreach (spacings[index]) begin
      phase_mode = 2048;
      for (int n = 0; n < 64; n++) begin
        pair = n / 4;
        sample(spacings[index], n == 0);
      end
      phase_mode = 1024;
      for (int n = 0; n < 128; n++) begin
        pair = n / 8;
        sample(spacings[index], n == 0);
      end
    end

    // random operands and phases, starts, ends and strobes while idle
    operand_mode = 0;
    phase_mode = 0;
    foreach (spacings[index]) begin
      sample(spacings[index], 1'b1);
      for (int n = 0; n < counts[index]; n++) begin
        case ($urandom % 40)
          0: sample(spacings[index], 1'b1);
          1: active = 1'b0;
          default: sample(spacings[index], 1'b0);
        endcase
      end
    end

    // a start in each cycle of a product, with and without a strobe
    sample(16, 1'b1);
    foreach (spacings[index]) begin
      for (int offset = 1; offset <= 6; offset++) begin
        start_in_product(offset, 1'b1, spacings[index]);
        sample(spacings[index], 1'b0);
        start_in_product(offset, 1'b0, spacings[index]);
        sample(spacings[index], 1'b0);
      end
    end

    // a reset in the strobe's cycle and the three after it, where a product is in flight in both
    for (int offset = 1; offset <= 4; offset++) begin
      reset_in_product(offset, 16);
      sample(16, 1'b1);
      sample(16, 1'b0);
    end

    repeat (2 * LATENCY_LIMIT) begin
      drive(1'b0, 1'b0);
    end

    if (expected.size() != 0 || received.size() != 0) begin
      fail($sformatf("%0d reference and %0d mixer outputs left unmatched", expected.size(), received.size()));
    end
    if (compared < takes / 2) begin
      fail($sformatf("only %0d outputs for %0d strobes taken", compared, takes));
    end

    if (errors == 0) begin
      $display("mixer-test: PASS, %0d outputs (%0d decimated) equal to the reference, %0d strobes (%0d cut off by a start or reset), the latest output %0d cycles after its strobe",
               compared, decimated, takes, takes - compared, worst_latency);
      $finish;
    end else begin
      $display("mixer-test: FAIL, %0d errors in %0d outputs compared", errors, compared);
      $fatal(1, "mixer outputs differ from the reference");
    end
  end

endmodule

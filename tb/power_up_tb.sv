`timescale 1ns/1ps

module power_up_tb;

  localparam int CHAINS = 14;
  localparam realtime CLK_HALF = 3.9215;
  localparam realtime RING_HALF = 20.0;
  localparam realtime RESET_NS = 160.0;
  localparam int SPACING = 16;
  localparam int FRAME_PERIOD = 1088;

  localparam logic [7:0] OP_WRITE = 8'h40;
  localparam logic [7:0] OP_READ = 8'h80;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_TW_PTR = 8'h03;
  localparam logic [7:0] ADDR_TW_DATA = 8'h04;
  localparam logic [7:0] ADDR_DET_FRAMES = 8'h06;
  localparam logic [7:0] ADDR_DET_THRESHOLD = 8'h07;
  localparam logic [7:0] ADDR_HOUSEKEEPING = 8'h0E;

  // every input starts unknown
  logic clk = 1'bx;
  logic rst_n = 1'bx;
  logic smp_valid = 1'bx;
  logic [15:0] smp_i = 'x;
  logic [15:0] smp_q = 'x;
  logic [39:0] time_count = 'x;
  logic rec_ready = 1'bx;
  logic ring_clk = 1'bx;
  logic ring_rst_n = 1'bx;
  logic [7:0] ring_in = 'x;
  logic ring_in_frame = 1'bx;
  logic scan_en = 1'bx;
  logic test_mode = 1'bx;
  logic [CHAINS-1:0] scan_in = 'x;

  logic rec_valid;
  logic [63:0] rec_data;
  logic rec_last;
  logic [7:0] ring_out;
  logic ring_out_frame;
  logic [CHAINS-1:0] scan_out;

  otranto dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .time_count(time_count),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last(rec_last),
    .rec_ready(rec_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int unsigned random_state = 32'h2468_ace1;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // clocks
  realtime clock_start = 40.0;

  initial begin
    #(clock_start);
    clk = 1'b0;
    ring_clk = 1'b0;
    fork
      forever #(CLK_HALF) clk = ~clk;
      forever #(RING_HALF) ring_clk = ~ring_clk;
    join_none
  end

  // unknown control outputs at any edge once the reset has acted
  bit checking = 1'b0;
  int unknowns = 0;
  longint unsigned core_edges = 0;
  longint unsigned ring_edges = 0;
  int records = 0;

  task automatic unknown(input string what);
    unknowns++;
    if (unknowns <= 10)
      $error("power-up: %s unknown at %0.3f ns", what, $realtime);
  endtask

  always @(posedge clk) begin
    if (checking) begin
      core_edges++;
      if ($isunknown(rec_valid))
        unknown("rec_valid");
      if ($isunknown(rec_last))
        unknown("rec_last");
      if (rec_valid === 1'b1 && $isunknown(rec_data))
        unknown("rec_data of an offered word");
      if (rec_valid === 1'b1 && rec_ready === 1'b1 && rec_last === 1'b1)
        records++;
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_edges++;
      if ($isunknown(ring_out_frame))
        unknown("ring_out_frame");
      if ($isunknown(ring_out))
        unknown("ring_out");
    end
  end

  // downstream consumer with some back-pressure
  always @(negedge clk)
    if (checking)
      rec_ready = (random32() % 4) != 0;

  // sample stream, one every SPACING cycles, also while the core ignores it
  bit sampling = 1'b0;

  initial begin
    wait (sampling);
    forever begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_i = 16'(random32() % 1024 - 512);
      smp_q = 16'(random32() % 1024 - 512);
      repeat (SPACING - 1) begin
        @(negedge clk);
        smp_valid = 1'b0;
      end
    end
  end

  always @(negedge clk)
    if (sampling)
      time_count = time_count + 40'd1;

  // ring driver
  task automatic ring_byte(input logic [7:0] value, input logic frame);
    @(negedge ring_clk);
    ring_in = value;
    ring_in_frame = frame;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles)
      ring_byte(8'h00, 1'b0);
  endtask

  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data);
    ring_byte(command, 1'b1);
    ring_byte(address, 1'b0);
    for (int index = 3; index >= 0; index--)
      ring_byte(data[8 * index +: 8], 1'b0);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_frame(OP_WRITE, address, data);
  endtask

  // a read returns the previous read's value, so the address is read twice
  logic [31:0] read_value;
  int frame_byte = 6;

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    repeat (2) begin
      ring_frame(OP_READ, address, 32'h0);
      ring_idle(24);
    end
    value = read_value;
  endtask

  // every readable register passes ring_out, where an unknown bit is caught
  task automatic read_registers();
    for (int address = 8'h00; address <= 8'h23; address++)
      if (address <= 8'h12 || address >= 8'h20) begin
        ring_frame(OP_READ, 8'(address), 32'h0);
        ring_idle(24);
      end
    ring_frame(OP_READ, ADDR_STATUS, 32'h0);
    ring_idle(24);
  endtask

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1)
      frame_byte = 0;
    else if (frame_byte < 6)
      frame_byte++;
    if (frame_byte >= 2 && frame_byte <= 5)
      read_value = {read_value[23:0], ring_out};
  end

  function automatic realtime frame_time();
    return FRAME_PERIOD * SPACING * 2.0 * CLK_HALF;
  endfunction

  // a ring frame that carries an unknown flag, to see the check fail
  realtime inject_ns = 0.0;

  initial begin
    if ($value$plusargs("inject_x_ns=%f", inject_ns)) begin
      #(inject_ns);
      @(negedge ring_clk);
      #1;
      ring_in_frame = 1'bx;
      $display("power-up: ring_in_frame driven unknown at %0.3f ns", $realtime);
    end
  end

  logic [31:0] twiddle [256];
  logic [31:0] status;
  string twiddle_file;

  // the design's assertions mean nothing before the reset has reached every register
  initial
    $assertoff(0, dut);

  initial begin
    if (!$value$plusargs("twiddle=%s", twiddle_file))
      $fatal(1, "power-up: no twiddle file given");
    $readmemh(twiddle_file, twiddle);
    if ($isunknown(twiddle[255]))
      $fatal(1, "power-up: %s holds fewer than 256 words", twiddle_file);

    // both resets at their minimum length, from an unknown state
    #100.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    time_count = '0;
    rec_ready = 1'b1;
    ring_in = '0;
    ring_in_frame = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    checking = 1'b1;
    $asserton(0, dut);
    #(RESET_NS - 1.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    sampling = 1'b1;
    $display("power-up: resets released at %0.3f ns", $realtime);

    // the ring stays silent past the first frame's time
    #(frame_time() + 1000.0);
    ring_write(ADDR_DET_FRAMES, 32'd1);
    ring_write(ADDR_DET_THRESHOLD, 32'd1);
    ring_write(ADDR_CONTROL, 32'h1);
    ring_write(ADDR_HOUSEKEEPING, 32'h0);
    ring_idle(8);
    $display("power-up: enabled without twiddle table at %0.3f ns", $realtime);
    #(frame_time() + 1000.0);
    read_registers();

    // twiddle load, then frames are transformed
    ring_write(ADDR_CONTROL, 32'h0);
    ring_write(ADDR_TW_PTR, 32'h0);
    foreach (twiddle[index])
      ring_write(ADDR_TW_DATA, twiddle[index]);
    ring_write(ADDR_CONTROL, 32'h3);
    ring_write(ADDR_HOUSEKEEPING, 32'h0);
    ring_idle(8);
    $display("power-up: twiddle table loaded at %0.3f ns", $realtime);
    #(2 * frame_time() + 12000 * 2.0 * CLK_HALF);
    ring_write(ADDR_HOUSEKEEPING, 32'h0);
    ring_idle(8);
    read_registers();
    ring_read(ADDR_STATUS, status);
    ring_idle(200);

    $display("power-up: STATUS %08h, %0d records, %0d clk and %0d ring_clk edges checked", status, records,
             core_edges, ring_edges);
    if (status[6] !== 1'b1 || status[1:0] !== 2'b11)
      $error("power-up: STATUS %08h, expected enable, the twiddle table loaded and the sweep done", status);
    if (records < 3)
      $error("power-up: %0d housekeeping records seen, expected 3", records);
    if (unknowns > 0)
      $error("power-up: %0d unknown control outputs", unknowns);
    else
      $display("power-up: no unknown control output");
    $finish;
  end

endmodule

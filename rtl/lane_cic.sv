module lane_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               in_valid,
  input  logic               in_decimate,
  input  logic signed [17:0] in_real,
  input  logic signed [17:0] in_imag,
  output logic               out_arrive,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  // saturate to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end else if (value[17]) begin
      return 16'sh8000;
    end else begin
      return 16'sh7fff;
    end
  endfunction

  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic [33:0]        wide_real;
  logic [33:0]        wide_imag;

  assign sample_real = saturate(in_real);
  assign sample_imag = saturate(in_imag);
  assign wide_real   = {{18{sample_real[15]}}, sample_real};
  assign wide_imag   = {{18{sample_imag[15]}}, sample_imag};

  logic [33:0] integ1_real;
  logic [33:0] integ2_real;
  logic [33:0] integ3_real;
  logic [33:0] integ1_imag;
  logic [33:0] integ2_imag;
  logic [33:0] integ3_imag;
  logic [33:0] last3_real;
  logic [33:0] last3_imag;
  logic [33:0] comb1_real;
  logic [33:0] comb1_imag;
  logic [33:0] comb2_real;
  logic [33:0] comb2_imag;
  logic [33:0] base_real;
  logic [33:0] base_imag;
  logic [1:0]  step;
  logic        comb_run;
  logic        decimate_held;

  // integrators on successive cycles, samples are far enough apart for that
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ1_real <= '0;
      integ2_real <= '0;
      integ3_real <= '0;
      integ1_imag <= '0;
      integ2_imag <= '0;
      integ3_imag <= '0;
      step        <= '0;
      comb_run    <= 1'b0;
    end else if (start) begin
      integ1_real <= '0;
      integ2_real <= '0;
      integ3_real <= '0;
      integ1_imag <= '0;
      integ2_imag <= '0;
      integ3_imag <= '0;
      step        <= '0;
      comb_run    <= 1'b0;
    end else begin
      step     <= {step[0], in_valid};
      comb_run <= step[1] & decimate_held;
      if (in_valid) begin
        integ1_real <= integ1_real + wide_real;
        integ1_imag <= integ1_imag + wide_imag;
      end
      if (step[0]) begin
        integ2_real <= integ2_real + integ1_real;
        integ2_imag <= integ2_imag + integ1_imag;
      end
      if (step[1]) begin
        integ3_real <= integ3_real + integ2_real;
        integ3_imag <= integ3_imag + integ2_imag;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decimate_held <= 1'b0;
    end else if (in_valid) begin
      decimate_held <= in_decimate;
    end
  end

  // combs after the third integrator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last3_real <= '0;
      last3_imag <= '0;
      comb1_real <= '0;
      comb1_imag <= '0;
      comb2_real <= '0;
      comb2_imag <= '0;
    end else if (start) begin
      last3_real <= '0;
      last3_imag <= '0;
      comb1_real <= '0;
      comb1_imag <= '0;
      comb2_real <= '0;
      comb2_imag <= '0;
    end else if (comb_run) begin
      last3_real <= integ3_real;
      last3_imag <= integ3_imag;
      comb1_real <= integ3_real - last3_real;
      comb1_imag <= integ3_imag - last3_imag;
      comb2_real <= integ3_real - last3_real - comb1_real;
      comb2_imag <= integ3_imag - last3_imag - comb1_imag;
    end
  end

  // the output for the next strobe, less its own sample, is summed ahead in two steps while the
  // decimator waits, so the decimated sample leaves in the cycle its sample arrives
  logic [33:0] ahead_real;
  logic [33:0] ahead_imag;
  logic [33:0] behind_real;
  logic [33:0] behind_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_real  <= '0;
      ahead_imag  <= '0;
      behind_real <= '0;
      behind_imag <= '0;
      base_real   <= '0;
      base_imag   <= '0;
    end else begin
      ahead_real  <= integ3_real + integ2_real + integ1_real;
      ahead_imag  <= integ3_imag + integ2_imag + integ1_imag;
      behind_real <= last3_real + comb1_real + comb2_real;
      behind_imag <= last3_imag + comb1_imag + comb2_imag;
      base_real   <= ahead_real - behind_real + 34'd131072;
      base_imag   <= ahead_imag - behind_imag + 34'd131072;
    end
  end

  // the previous sample has left the integrators and combs
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> (step == 2'b00 && !comb_run))
    else $error("decimator sample while the previous one is in flight");

  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] sum_real;
  logic [33:0] sum_imag;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_real = base_real + wide_real;
  assign sum_imag = base_imag + wide_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_arrive <= 1'b0;
      out_real   <= '0;
      out_imag   <= '0;
    end else if (start) begin
      out_arrive <= 1'b0;
    end else begin
      out_arrive <= in_valid & in_decimate;
      if (in_valid && in_decimate) begin
        out_real <= sum_real[33:18];
        out_imag <= sum_imag[33:18];
      end
    end
  end

endmodule

module lane_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               in_valid,
  input  logic               in_decimate,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  output logic               out_arrive,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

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
  logic [33:0] wide_real;
  logic [33:0] wide_imag;

  assign wide_real = {{18{in_real[15]}}, in_real};
  assign wide_imag = {{18{in_imag[15]}}, in_imag};

  // integrators, all three in one cycle from the previous values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ1_real <= '0;
      integ2_real <= '0;
      integ3_real <= '0;
      integ1_imag <= '0;
      integ2_imag <= '0;
      integ3_imag <= '0;
      out_arrive  <= 1'b0;
    end else if (start) begin
      integ1_real <= '0;
      integ2_real <= '0;
      integ3_real <= '0;
      integ1_imag <= '0;
      integ2_imag <= '0;
      integ3_imag <= '0;
      out_arrive  <= 1'b0;
    end else begin
      out_arrive <= in_valid & in_decimate;
      if (in_valid) begin
        integ1_real <= integ1_real + wide_real;
        integ2_real <= integ2_real + integ1_real + wide_real;
        integ3_real <= integ3_real + integ2_real + integ1_real + wide_real;
        integ1_imag <= integ1_imag + wide_imag;
        integ2_imag <= integ2_imag + integ1_imag + wide_imag;
        integ3_imag <= integ3_imag + integ2_imag + integ1_imag + wide_imag;
      end
    end
  end

  // combs, all three in one cycle from the primed values
  logic [33:0] next_comb1_real;
  logic [33:0] next_comb1_imag;
  logic [33:0] next_comb2_real;
  logic [33:0] next_comb2_imag;
  logic [15:0] rounded_real;
  logic [15:0] rounded_imag;

  assign next_comb1_real = integ3_real - last3_real;
  assign next_comb1_imag = integ3_imag - last3_imag;
  assign next_comb2_real = integ3_real - last3_real - comb1_real;
  assign next_comb2_imag = integ3_imag - last3_imag - comb1_imag;
  assign rounded_real    = 16'((integ3_real - last3_real - comb1_real - comb2_real + 34'd131072) >> 18);
  assign rounded_imag    = 16'((integ3_imag - last3_imag - comb1_imag - comb2_imag + 34'd131072) >> 18);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last3_real <= '0;
      last3_imag <= '0;
      comb1_real <= '0;
      comb1_imag <= '0;
      comb2_real <= '0;
      comb2_imag <= '0;
      out_real   <= '0;
      out_imag   <= '0;
    end else if (start) begin
      last3_real <= '0;
      last3_imag <= '0;
      comb1_real <= '0;
      comb1_imag <= '0;
      comb2_real <= '0;
      comb2_imag <= '0;
    end else if (out_arrive) begin
      last3_real <= integ3_real;
      last3_imag <= integ3_imag;
      comb1_real <= next_comb1_real;
      comb1_imag <= next_comb1_imag;
      comb2_real <= next_comb2_real;
      comb2_imag <= next_comb2_imag;
      out_real   <= rounded_real;
      out_imag   <= rounded_imag;
    end
  end

endmodule

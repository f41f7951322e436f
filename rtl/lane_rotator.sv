module lane_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  output logic signed [17:0] out_real,
  output logic signed [17:0] out_imag
);

  logic signed [24:0] real_cos_low;
  logic signed [23:0] real_cos_high;
  logic signed [24:0] imag_sin_low;
  logic signed [23:0] imag_sin_high;
  logic signed [24:0] imag_cos_low;
  logic signed [23:0] imag_cos_high;
  logic signed [24:0] real_sin_low;
  logic signed [23:0] real_sin_high;
  logic               enable_delayed;

  // partial products on the two bytes of the sine and cosine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_cos_low   <= '0;
      real_cos_high  <= '0;
      imag_sin_low   <= '0;
      imag_sin_high  <= '0;
      imag_cos_low   <= '0;
      imag_cos_high  <= '0;
      real_sin_low   <= '0;
      real_sin_high  <= '0;
      enable_delayed <= 1'b0;
    end else begin
      enable_delayed <= enable;
      if (enable) begin
        real_cos_low  <= in_real * $signed({1'b0, cosine[7:0]});
        real_cos_high <= in_real * $signed(cosine[15:8]);
        imag_sin_low  <= in_imag * $signed({1'b0, sine[7:0]});
        imag_sin_high <= in_imag * $signed(sine[15:8]);
        imag_cos_low  <= in_imag * $signed({1'b0, cosine[7:0]});
        imag_cos_high <= in_imag * $signed(cosine[15:8]);
        real_sin_low  <= in_real * $signed({1'b0, sine[7:0]});
        real_sin_high <= in_real * $signed(sine[15:8]);
      end
    end
  end

  // sums with rounding, the high bytes weigh 256
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;

  assign sum_real = 33'($signed({real_cos_high, 8'd0})) + 33'(real_cos_low)
                  + 33'($signed({imag_sin_high, 8'd0})) + 33'(imag_sin_low) + 33'sd16384;
  assign sum_imag = 33'($signed({imag_cos_high, 8'd0})) + 33'(imag_cos_low)
                  - 33'($signed({real_sin_high, 8'd0})) - 33'(real_sin_low) + 33'sd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_real <= '0;
      out_imag <= '0;
    end else if (enable_delayed) begin
      out_real <= 18'(sum_real >>> 15);
      out_imag <= 18'(sum_imag >>> 15);
    end
  end

endmodule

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

  // each 16x16 product is split on the coefficient byte so the multiply spans two stages
  logic signed [23:0] real_cos_high;
  logic signed [23:0] real_cos_low;
  logic signed [23:0] imag_sin_high;
  logic signed [23:0] imag_sin_low;
  logic signed [23:0] imag_cos_high;
  logic signed [23:0] imag_cos_low;
  logic signed [23:0] real_sin_high;
  logic signed [23:0] real_sin_low;
  logic               enable_delayed;

  logic signed [8:0]  cos_low_byte;
  logic signed [8:0]  sin_low_byte;
  logic signed [7:0]  cos_high_byte;
  logic signed [7:0]  sin_high_byte;

  assign cos_high_byte = cosine[15:8];
  assign sin_high_byte = sine[15:8];
  assign cos_low_byte  = {1'b0, cosine[7:0]};
  assign sin_low_byte  = {1'b0, sine[7:0]};

  // partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_cos_high  <= '0;
      real_cos_low   <= '0;
      imag_sin_high  <= '0;
      imag_sin_low   <= '0;
      imag_cos_high  <= '0;
      imag_cos_low   <= '0;
      real_sin_high  <= '0;
      real_sin_low   <= '0;
      enable_delayed <= 1'b0;
    end else begin
      enable_delayed <= enable;
      if (enable) begin
        real_cos_high <= 24'(in_real * cos_high_byte);
        real_cos_low  <= 24'(in_real * cos_low_byte);
        imag_sin_high <= 24'(in_imag * sin_high_byte);
        imag_sin_low  <= 24'(in_imag * sin_low_byte);
        imag_cos_high <= 24'(in_imag * cos_high_byte);
        imag_cos_low  <= 24'(in_imag * cos_low_byte);
        real_sin_high <= 24'(in_real * sin_high_byte);
        real_sin_low  <= 24'(in_real * sin_low_byte);
      end
    end
  end

  // sums with rounding
  logic signed [17:0] sum_real;
  logic signed [17:0] sum_imag;

  assign sum_real = 18'(((33'(real_cos_high) <<< 8) + 33'(real_cos_low)
                       + (33'(imag_sin_high) <<< 8) + 33'(imag_sin_low) + 33'sd16384) >>> 15);
  assign sum_imag = 18'(((33'(imag_cos_high) <<< 8) + 33'(imag_cos_low)
                       - (33'(real_sin_high) <<< 8) - 33'(real_sin_low) + 33'sd16384) >>> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_real <= '0;
      out_imag <= '0;
    end else if (enable_delayed) begin
      out_real <= sum_real;
      out_imag <= sum_imag;
    end
  end

endmodule

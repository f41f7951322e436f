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

  logic signed [31:0] real_cos;
  logic signed [31:0] imag_sin;
  logic signed [31:0] imag_cos;
  logic signed [31:0] real_sin;
  logic               enable_delayed;

  // products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_cos       <= '0;
      imag_sin       <= '0;
      imag_cos       <= '0;
      real_sin       <= '0;
      enable_delayed <= 1'b0;
    end else begin
      enable_delayed <= enable;
      if (enable) begin
        real_cos <= in_real * cosine;
        imag_sin <= in_imag * sine;
        imag_cos <= in_imag * cosine;
        real_sin <= in_real * sine;
      end
    end
  end

  // sums with rounding
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;

  assign sum_real = 33'(real_cos) + 33'(imag_sin) + 33'sd16384;
  assign sum_imag = 33'(imag_cos) - 33'(real_sin) + 33'sd16384;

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

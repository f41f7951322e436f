module chan_butterfly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        operand_load,
  input  logic        second_phase,
  input  logic        first_sum_load,
  input  logic        second_sum_load,
  input  logic        unloading,
  input  logic        operand_bank,
  input  logic        operand_upper,
  input  logic        result_bank,
  input  logic [31:0] bank0_data,
  input  logic [31:0] bank1_data,
  input  logic [31:0] twiddle_data,
  output logic [31:0] result0,
  output logic [31:0] result1,
  output logic [31:0] sum_first,
  output logic [31:0] sum_second
);

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767)
      return 16'sh7fff;
    else if (value < -17'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // operand stage
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] sine_negated;

  logic [31:0]        a_word;
  logic [31:0]        b_word;
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;

  assign a_word = operand_bank ? bank1_data : bank0_data;
  assign b_word = operand_bank ? bank0_data : bank1_data;
  assign table_cosine = twiddle_data[31:16];
  assign table_sine = twiddle_data[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_real <= '0;
      a_imag <= '0;
      b_real <= '0;
      b_imag <= '0;
      cosine <= '0;
      sine <= '0;
      sine_negated <= '0;
    end else if (operand_load) begin
      a_real <= a_word[31:16];
      a_imag <= a_word[15:0];
      b_real <= b_word[31:16];
      b_imag <= b_word[15:0];
      if (operand_upper) begin
        cosine <= -table_sine;
        sine <= table_cosine;
        sine_negated <= -table_cosine;
      end else begin
        cosine <= table_cosine;
        sine <= table_sine;
        sine_negated <= -table_sine;
      end
    end
  end

  // multiplier inputs, two products per cycle
  logic signed [15:0] multiplicand1;
  logic signed [15:0] multiplier1;
  logic signed [15:0] multiplicand2;
  logic signed [15:0] multiplier2;

  always_comb begin
    if (unloading) begin
      multiplicand1 = second_phase ? b_real : a_real;
      multiplicand2 = second_phase ? b_imag : a_imag;
      multiplier1 = multiplicand1;
      multiplier2 = multiplicand2;
    end else begin
      multiplicand1 = second_phase ? b_imag : b_real;
      multiplicand2 = second_phase ? b_real : b_imag;
      multiplier1 = cosine;
      multiplier2 = second_phase ? sine_negated : sine;
    end
  end

  // partial products on the two bytes of the multiplier
  logic signed [24:0] low1;
  logic signed [23:0] high1;
  logic signed [24:0] low2;
  logic signed [23:0] high2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low1 <= '0;
      high1 <= '0;
      low2 <= '0;
      high2 <= '0;
    end else begin
      low1 <= multiplicand1 * $signed({1'b0, multiplier1[7:0]});
      high1 <= multiplicand1 * $signed(multiplier1[15:8]);
      low2 <= multiplicand2 * $signed({1'b0, multiplier2[7:0]});
      high2 <= multiplicand2 * $signed(multiplier2[15:8]);
    end
  end

  // byte sums, with the rounding constant taken in the low one
  logic signed [25:0] low_sum;
  logic signed [24:0] high_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum <= '0;
      high_sum <= '0;
    end else begin
      low_sum <= 26'(low1) + 26'(low2) + (unloading ? 26'd0 : 26'd16384);
      high_sum <= 25'(high1) + 25'(high2);
    end
  end

  // sum of products, rounded in the transform and exact for the power
  logic [31:0] sum;

  assign sum = 32'({high_sum, 8'd0}) + 32'(low_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_first <= '0;
      sum_second <= '0;
    end else begin
      if (first_sum_load)
        sum_first <= sum;
      if (second_sum_load)
        sum_second <= sum;
    end
  end

  // a operand delayed to the output stage
  logic signed [15:0] a_real_delay1;
  logic signed [15:0] a_imag_delay1;
  logic signed [15:0] a_real_delay2;
  logic signed [15:0] a_imag_delay2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_real_delay1 <= '0;
      a_imag_delay1 <= '0;
      a_real_delay2 <= '0;
      a_imag_delay2 <= '0;
    end else begin
      if (second_phase) begin
        a_real_delay1 <= a_real;
        a_imag_delay1 <= a_imag;
      end
      if (second_sum_load) begin
        a_real_delay2 <= a_real_delay1;
        a_imag_delay2 <= a_imag_delay1;
      end
    end
  end

  // output stage
  function automatic logic signed [15:0] half_sum(input logic signed [15:0] a, input logic signed [16:0] t);
    logic signed [16:0] half;
    half = 17'((18'(a) + 18'(t)) >>> 1);
    return sat16(half);
  endfunction

  function automatic logic signed [15:0] half_difference(input logic signed [15:0] a,
                                                         input logic signed [16:0] t);
    logic signed [16:0] half;
    half = 17'((18'(a) - 18'(t)) >>> 1);
    return sat16(half);
  endfunction

  logic signed [16:0] t_real;
  logic signed [16:0] t_imag;
  logic [31:0]        a_result;
  logic [31:0]        b_result;

  assign t_real = sum_first[31:15];
  assign t_imag = sum_second[31:15];
  assign a_result = {half_sum(a_real_delay2, t_real), half_sum(a_imag_delay2, t_imag)};
  assign b_result = {half_difference(a_real_delay2, t_real), half_difference(a_imag_delay2, t_imag)};
  assign result0 = result_bank ? b_result : a_result;
  assign result1 = result_bank ? a_result : b_result;

endmodule

module lane_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               active,
  input  logic [12:0]        start_f8,
  input  logic [12:0]        f8,
  input  logic               in_strobe,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  input  logic               in_decimate,
  output logic               out_valid,
  output logic               out_decimate,
  output logic signed [17:0] out_real,
  output logic signed [17:0] out_imag
);

  logic               take;
  logic [31:0]        theta;
  logic [3:0]         valid_pipe;
  logic [3:0]         decimate_pipe;

  assign take = in_strobe & (active | start);

  // phase of the next sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
    end else if (take) begin
      theta <= start ? {start_f8, 19'd0} : theta + {f8, 19'd0};
    end
  end

  // sample flags, cleared by a start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe    <= '0;
      decimate_pipe <= '0;
    end else if (start) begin
      valid_pipe    <= {3'b000, take};
      decimate_pipe <= {3'b000, in_decimate & take};
    end else begin
      valid_pipe    <= {valid_pipe[2:0], take};
      decimate_pipe <= {decimate_pipe[2:0], in_decimate & take};
    end
  end

  // sine and cosine read one sample ahead, or at phase zero on a start; the table holds in a
  // product's first cycle because the second multiplies by the same values
  logic               lookup;
  logic [9:0]         angle;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign lookup = start | ~valid_pipe[0];
  assign angle  = start ? 10'd0 : theta[31:22];

  sincos_table u_table (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(lookup),
    .angle (angle),
    .cosine(cosine),
    .sine  (sine)
  );

  // two multipliers, real part first
  // the sample's halves swap after the first cycle, to keep a multiplexer out of the multipliers'
  // path
  logic signed [15:0] cosine_factor;
  logic signed [15:0] sine_factor;
  logic signed [24:0] cosine_low_product;
  logic signed [23:0] cosine_high_product;
  logic signed [24:0] sine_low_product;
  logic signed [23:0] sine_high_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_factor <= '0;
      sine_factor   <= '0;
    end else if (take) begin
      cosine_factor <= in_real;
      sine_factor   <= in_imag;
    end else if (valid_pipe[0]) begin
      cosine_factor <= sine_factor;
      sine_factor   <= cosine_factor;
    end
  end

  // partial products on the two bytes of the sine and cosine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_low_product  <= '0;
      cosine_high_product <= '0;
      sine_low_product    <= '0;
      sine_high_product   <= '0;
    end else if (valid_pipe[0] || valid_pipe[1]) begin
      cosine_low_product  <= cosine_factor * $signed({1'b0, cosine[7:0]});
      cosine_high_product <= cosine_factor * $signed(cosine[15:8]);
      sine_low_product    <= sine_factor * $signed({1'b0, sine[7:0]});
      sine_high_product   <= sine_factor * $signed(sine[15:8]);
    end
  end

  // rounded sum, the high bytes weigh 256
  logic signed [32:0] cosine_product;
  logic signed [32:0] sine_product;
  logic signed [32:0] sum;

  assign cosine_product = 33'($signed({cosine_high_product, 8'd0})) + 33'(cosine_low_product);
  assign sine_product   = 33'($signed({sine_high_product, 8'd0})) + 33'(sine_low_product);
  assign sum            = cosine_product + (valid_pipe[2] ? -sine_product : sine_product) + 33'sd16384;

  // rounded sums leave unsaturated, the decimator saturates them as it takes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_real <= '0;
      out_imag <= '0;
    end else begin
      if (valid_pipe[1]) begin
        out_real <= 18'(sum >>> 15);
      end
      if (valid_pipe[2]) begin
        out_imag <= 18'(sum >>> 15);
      end
    end
  end

  assign out_valid    = valid_pipe[3];
  assign out_decimate = decimate_pipe[3];

endmodule

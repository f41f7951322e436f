module lane_mixer_reference (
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
  logic [9:0]         angle;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic [3:0]         valid_pipe;
  logic [3:0]         decimate_pipe;

  // the start sample is mixed with phase zero
  assign take = in_strobe & (active | start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta       <= '0;
      angle       <= '0;
      sample_real <= '0;
      sample_imag <= '0;
    end else if (take) begin
      theta       <= start ? {start_f8, 19'd0} : theta + {f8, 19'd0};
      angle       <= start ? 10'd0 : theta[31:22];
      sample_real <= in_real;
      sample_imag <= in_imag;
    end
  end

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

  sincos_table u_table (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(valid_pipe[0]),
    .angle (angle),
    .cosine(cosine),
    .sine  (sine)
  );

  // rounded sums leave unsaturated, the decimator saturates them as it takes them
  lane_rotator u_rotator (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (valid_pipe[1]),
    .in_real (sample_real),
    .in_imag (sample_imag),
    .cosine  (cosine),
    .sine    (sine),
    .out_real(out_real),
    .out_imag(out_imag)
  );

  assign out_valid    = valid_pipe[3];
  assign out_decimate = decimate_pipe[3];

endmodule

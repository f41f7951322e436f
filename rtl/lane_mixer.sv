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
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  logic               take;
  logic [31:0]        theta;
  logic [9:0]         angle;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic [2:0]         valid_pipe;
  logic [2:0]         decimate_pipe;
  logic signed [17:0] sum_real;
  logic signed [17:0] sum_imag;

  // the start sample is mixed with phase zero
  assign take  = in_strobe & (active | start);
  assign angle = start ? 10'd0 : theta[31:22];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
    end else if (take) begin
      theta <= start ? {start_f8, 19'd0} : theta + {f8, 19'd0};
    end
  end

  sincos_table u_table (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(take),
    .angle (angle),
    .cosine(cosine),
    .sine  (sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_real   <= '0;
      sample_imag   <= '0;
      valid_pipe    <= '0;
      decimate_pipe <= '0;
    end else begin
      if (take) begin
        sample_real <= in_real;
        sample_imag <= in_imag;
      end
      if (start) begin
        valid_pipe    <= {2'b00, take};
        decimate_pipe <= {2'b00, in_decimate & take};
      end else begin
        valid_pipe    <= {valid_pipe[1:0], take};
        decimate_pipe <= {decimate_pipe[1:0], in_decimate & take};
      end
    end
  end

  lane_rotator u_rotator (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (valid_pipe[0]),
    .in_real (sample_real),
    .in_imag (sample_imag),
    .cosine  (cosine),
    .sine    (sine),
    .out_real(sum_real),
    .out_imag(sum_imag)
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_decimate <= 1'b0;
      out_real     <= '0;
      out_imag     <= '0;
    end else begin
      out_valid    <= valid_pipe[2] & ~start;
      out_decimate <= decimate_pipe[2] & ~start;
      if (valid_pipe[2]) begin
        out_real <= saturate(sum_real);
        out_imag <= saturate(sum_imag);
      end
    end
  end

endmodule

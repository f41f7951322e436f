module det_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        push,
  input  logic [31:0] value,
  input  logic [31:0] threshold,
  output logic        result_valid,
  output logic        result_candidate,
  output logic [9:0]  result_bin,
  output logic [2:0]  result_refinement,
  output logic [31:0] result_power,
  output logic        result_last
);

  // window over the accumulator stream
  logic [31:0] window0;
  logic [31:0] window1;
  logic [31:0] window2;
  logic [1:0]  fill;
  logic        evaluate;
  logic [9:0]  bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window0 <= '0;
      window1 <= '0;
      window2 <= '0;
      fill <= '0;
      evaluate <= 1'b0;
      bin <= '0;
    end else if (start) begin
      fill <= '0;
      evaluate <= 1'b0;
      bin <= '0;
    end else begin
      evaluate <= push & (fill == 2'd3);
      if (evaluate)
        bin <= bin + 10'd1;
      if (push) begin
        window0 <= value;
        window1 <= window0;
        window2 <= window1;
        if (fill != 2'd3)
          fill <= fill + 2'd1;
      end
    end
  end

  // neighbour tests and differences
  logic [31:0] left;
  logic [31:0] centre;
  logic [31:0] right;

  assign left = window2;
  assign centre = window1;
  assign right = window0;

  logic        valid1;
  logic        peak1;
  logic [9:0]  bin1;
  logic [31:0] centre1;
  logic        negative1;
  logic [31:0] rising1;
  logic [31:0] falling1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      peak1 <= 1'b0;
      bin1 <= '0;
      centre1 <= '0;
      negative1 <= 1'b0;
      rising1 <= '0;
      falling1 <= '0;
    end else begin
      valid1 <= evaluate & !start;
      if (evaluate) begin
        peak1 <= (centre >= threshold) & (centre > left) & (centre >= right);
        bin1 <= bin;
        centre1 <= centre;
        negative1 <= right < left;
        rising1 <= right - left;
        falling1 <= left - right;
      end
    end
  end

  // magnitude of the difference and 3C
  logic        valid2;
  logic        peak2;
  logic [9:0]  bin2;
  logic [31:0] centre2;
  logic [33:0] centre_triple2;
  logic [31:0] magnitude2;
  logic        negative2;

  // 3C in two kept halves with a carry select, so that synthesis does not join them into one slow chain
  (* keep *) logic [17:0] triple_low;
  (* keep *) logic [16:0] triple_high;
  (* keep *) logic [16:0] triple_high_carry;

  assign triple_low = {1'b0, centre1[15:0], 1'b0} + {1'b0, centre1[16:0]};
  assign triple_high = {1'b0, centre1[31:16]} + {2'b00, centre1[31:17]};
  assign triple_high_carry = {1'b0, centre1[31:16]} + {2'b00, centre1[31:17]} + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      peak2 <= 1'b0;
      bin2 <= '0;
      centre2 <= '0;
      centre_triple2 <= '0;
      magnitude2 <= '0;
      negative2 <= 1'b0;
    end else begin
      valid2 <= valid1 & !start;
      if (valid1) begin
        peak2 <= peak1;
        bin2 <= bin1;
        centre2 <= centre1;
        centre_triple2 <= {triple_low[17] ? triple_high_carry : triple_high, triple_low[16:0]};
        magnitude2 <= negative1 ? falling1 : rising1;
        negative2 <= negative1;
      end
    end
  end

  // refinement from 8|D| against C, 2C and 3C
  logic [34:0] magnitude_eight;
  logic [1:0]  step_count;

  assign magnitude_eight = {magnitude2, 3'b000};

  always_comb begin
    if (magnitude_eight >= {1'b0, centre_triple2})
      step_count = 2'd3;
    else if (magnitude_eight >= {2'b00, centre2, 1'b0})
      step_count = 2'd2;
    else if (magnitude_eight >= {3'b000, centre2})
      step_count = 2'd1;
    else
      step_count = 2'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_candidate <= 1'b0;
      result_bin <= '0;
      result_refinement <= '0;
      result_power <= '0;
      result_last <= 1'b0;
    end else begin
      result_valid <= valid2 & !start;
      if (valid2) begin
        result_candidate <= peak2;
        result_bin <= bin2;
        result_refinement <= negative2 ? -{1'b0, step_count} : {1'b0, step_count};
        result_power <= centre2;
        result_last <= (bin2 == 10'd1023);
      end
    end
  end

endmodule

module clear_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic clear_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // no reset on the output stage, so that the clear it drives changes only at clk edges
  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  assign clear_n_out = stage2;

endmodule

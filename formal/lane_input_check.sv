// the proof's two assumptions, checked on every lane of a testbench run
module lane_input_check (
  input logic clk,
  input logic rst_n,
  input logic bus_strobe,
  input logic bus_decimate
);

  int unsigned cycles_since_strobe;
  int unsigned strobes_since_decimation;
  int unsigned strobes;
  int unsigned decimations;
  int unsigned shortest;
  bit          seen;

  initial begin
    seen = 1'b0;
    strobes = 0;
    decimations = 0;
    shortest = 0;
    strobes_since_decimation = 0;
  end

  // counted from the lane's own reset, as in the proof
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      strobes_since_decimation <= 0;
    end else if (bus_strobe) begin
      if (seen && cycles_since_strobe < 16)
        $error("%m: strobes %0d cycles apart", cycles_since_strobe);
      if (bus_decimate && strobes_since_decimation < 63)
        $error("%m: decimation after %0d strobes without one", strobes_since_decimation);
      if (seen && (shortest == 0 || cycles_since_strobe < shortest))
        shortest = cycles_since_strobe;
      seen <= 1'b1;
      cycles_since_strobe <= 1;
      strobes_since_decimation <= bus_decimate ? 0 : strobes_since_decimation + 1;
      strobes = strobes + 1;
      if (bus_decimate)
        decimations = decimations + 1;
    end else begin
      cycles_since_strobe <= cycles_since_strobe + 1;
    end
  end

  final
    $display("lane-input: %m %0d strobes, %0d decimation strobes, shortest spacing %0d cycles",
             strobes, decimations, shortest);

endmodule

bind lane lane_input_check u_input_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .bus_strobe  (bus_strobe),
  .bus_decimate(bus_decimate)
);

module lane_bus #(
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_strobe,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [39:0] in_time,
  input  logic        in_decimate,
  input  logic        in_snapshot,
  input  logic        in_apply,
  output logic        bus_strobe,
  output logic [15:0] bus_i,
  output logic [15:0] bus_q,
  output logic [39:0] bus_time,
  output logic        bus_decimate,
  output logic        bus_snapshot,
  output logic        bus_apply
);

  localparam int WIDTH = 1 + 16 + 16 + 40 + 3;

  logic [WIDTH-1:0] stage [STAGES+1];

  assign stage[0] = {in_strobe, in_i, in_q, in_time, in_decimate, in_snapshot, in_apply};

  for (genvar index = 1; index <= STAGES; index++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage[index] <= '0;
      end else begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign {bus_strobe, bus_i, bus_q, bus_time, bus_decimate, bus_snapshot, bus_apply} = stage[STAGES];

endmodule

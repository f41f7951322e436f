module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out,
  output logic        ring_out_frame,
  input  logic        core_awake,
  input  logic [31:0] read_data,
  output logic        push,
  output logic [40:0] push_entry
);

  localparam logic [2:0] LAST_BYTE = 3'd5;
  localparam logic [2:0] OUTSIDE   = 3'd7;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  logic [2:0]  last_position;
  logic [2:0]  position;
  logic [1:0]  operation;
  logic [5:0]  hop;
  logic        take;
  logic        taken;
  logic        taken_read;
  logic        queued;
  logic [7:0]  address;
  logic [31:0] data;
  logic [31:0] read_shift;
  logic        complete;
  logic [7:0]  next_out;

  // byte position of ring_in in its frame
  always_comb begin
    if (ring_in_frame) begin
      position = 3'd0;
    end else if (last_position < LAST_BYTE) begin
      position = last_position + 3'd1;
    end else begin
      position = OUTSIDE;
    end
  end

  assign operation = ring_in[7:6];
  assign hop       = ring_in[5:0];
  assign take      = hop == 6'd0 && (operation == OP_WRITE || operation == OP_READ);

  // forwarded byte
  always_comb begin
    next_out = ring_in;
    if (position == 3'd0) begin
      next_out = {operation, hop - 6'd1};
    end else if (position >= 3'd2 && position <= LAST_BYTE && taken && taken_read) begin
      next_out = read_shift[31:24];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out       <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out       <= next_out;
      ring_out_frame <= ring_in_frame;
    end
  end

  // frame capture
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      last_position <= OUTSIDE;
      taken         <= 1'b0;
      taken_read    <= 1'b0;
      queued        <= 1'b0;
      address       <= '0;
      data          <= '0;
      read_shift    <= '0;
      complete      <= 1'b0;
    end else begin
      last_position <= position;
      complete      <= 1'b0;
      case (position)
        3'd0: begin
          taken      <= take;
          taken_read <= operation == OP_READ;
          queued     <= take && core_awake;
          read_shift <= read_data;
        end
        3'd1: begin
          address <= ring_in;
        end
        3'd2, 3'd3, 3'd4, 3'd5: begin
          data       <= {data[23:0], ring_in};
          read_shift <= {read_shift[23:0], 8'h00};
          complete   <= position == LAST_BYTE && queued;
        end
        default: begin
          taken <= 1'b0;
        end
      endcase
    end
  end

  assign push       = complete;
  assign push_entry = {taken_read, address, data};

  a_complete_taken: assert property (@(posedge ring_clk) complete |-> taken);

endmodule

module ring_queue #(
  parameter int WIDTH = 41,
  parameter int DEPTH = 4
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic [15:0]      drops
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]       slot [DEPTH];
  logic [COUNT_WIDTH-1:0] count;
  logic                   full;
  logic                   accept;
  logic                   drop;
  logic [COUNT_WIDTH-1:0] write_index;

  assign full        = count == COUNT_WIDTH'(DEPTH);
  assign not_empty   = count != '0;
  assign accept      = push && !flush && (!full || pop);
  assign drop        = push && !flush && full && !pop;
  assign write_index = pop ? count - 1'b1 : count;
  assign head        = slot[0];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      count <= '0;
    end else if (flush) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(accept) - COUNT_WIDTH'(pop);
    end
  end

  // slot 0 is the head, so the entry offered to the core is a plain register. the slots have no
  // reset, so that a ring reset cannot change the head while the core may be taking it
  always_ff @(posedge ring_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (accept && write_index == COUNT_WIDTH'(index)) begin
        slot[index] <= push_entry;
      end else if (pop && index < DEPTH - 1) begin
        slot[index] <= slot[index+1];
      end
    end
  end

  // drop count
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      drops <= '0;
    end else if (drop && drops != 16'hffff) begin
      drops <= drops + 16'd1;
    end
  end

  a_pop_not_empty: assert property (@(posedge ring_clk) pop |-> not_empty);

  a_count_bound: assert property (@(posedge ring_clk) count <= COUNT_WIDTH'(DEPTH));

  a_drop_keeps_queue: assert property (@(posedge ring_clk)
    $past(drop) && count != '0 |-> count == $past(count) && $stable(slot[DEPTH-1]));

  a_drop_counted: assert property (@(posedge ring_clk)
    $past(drop) && $past(drops) != 16'hffff && drops != '0 |-> drops == $past(drops) + 16'd1);

endmodule

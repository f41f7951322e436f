module rec_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rec_valid_in,
  input  logic [255:0] rec_words,
  output logic         rec_ready_out,
  input  logic         hk_request,
  output logic         hk_ready,
  input  logic [31:0]  hk_status,
  input  logic [15:0]  hk_overrun,
  input  logic [15:0]  hk_records_dropped,
  input  logic [15:0]  hk_reacq_last,
  input  logic [39:0]  time_count,
  input  logic         rec_ready,
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  output logic         rec_last,
  output logic [15:0]  records_sent
);

  // housekeeping fields, taken in the request's cycle
  logic hk_pending;
  logic [31:0] hk_status_held;
  logic [15:0] hk_overrun_held;
  logic [15:0] hk_sent_held;
  logic [15:0] hk_dropped_held;
  logic [15:0] hk_reacq_held;
  logic [39:0] hk_time_held;

  // two-record queue
  logic [255:0] slot [2];
  logic head;
  logic [1:0] count;
  logic [1:0] word_index;
  logic space;
  logic hk_enqueue;
  logic decoder_enqueue;
  logic enqueue;
  logic tail;
  logic [255:0] hk_record;

  assign space = (count != 2'd2);
  assign hk_enqueue = hk_pending && space;
  assign rec_ready_out = space && !hk_pending;
  // the register write waits while this is low, so the request that follows it always finds the
  // pending register free
  assign hk_ready = !hk_pending || space;
  assign decoder_enqueue = rec_valid_in && rec_ready_out;
  assign enqueue = hk_enqueue || decoder_enqueue;
  assign tail = head ^ (count == 2'd1);
  assign hk_record = {8'hA5, 4'd4, 4'd15, 16'd0, hk_status_held,
                      hk_overrun_held, hk_sent_held, hk_dropped_held, hk_reacq_held,
                      hk_time_held, 24'd0,
                      64'd0};

  // output word
  logic transfer;
  logic advance;
  logic pop;
  logic [255:0] head_record;
  logic [63:0] head_word;

  assign transfer = rec_valid && rec_ready;
  assign advance = (!rec_valid || rec_ready) && (count != 2'd0);
  assign pop = advance && (word_index == 2'd3);
  assign head_record = slot[head];
  assign head_word = head_record[255 - 64 * word_index -: 64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hk_pending <= 1'b0;
      hk_status_held <= '0;
      hk_overrun_held <= '0;
      hk_sent_held <= '0;
      hk_dropped_held <= '0;
      hk_reacq_held <= '0;
      hk_time_held <= '0;
    end else begin
      if (hk_request) begin
        hk_pending <= 1'b1;
        hk_status_held <= hk_status;
        hk_overrun_held <= hk_overrun;
        hk_sent_held <= records_sent;
        hk_dropped_held <= hk_records_dropped;
        hk_reacq_held <= hk_reacq_last;
        hk_time_held <= time_count;
      end else if (hk_enqueue) begin
        hk_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot[0] <= '0;
      slot[1] <= '0;
      head <= 1'b0;
      count <= '0;
      word_index <= '0;
      rec_valid <= 1'b0;
      rec_data <= '0;
      rec_last <= 1'b0;
      records_sent <= '0;
    end else begin
      if (enqueue) begin
        slot[tail] <= hk_enqueue ? hk_record : rec_words;
      end

      if (advance) begin
        rec_valid <= 1'b1;
        rec_data <= head_word;
        rec_last <= (word_index == 2'd3);
        word_index <= word_index + 1'b1;
      end else if (transfer) begin
        rec_valid <= 1'b0;
        rec_last <= 1'b0;
      end

      if (pop) begin
        head <= !head;
      end
      count <= count + {1'b0, enqueue} - {1'b0, pop};

      if (transfer && rec_last && records_sent != 16'hFFFF) begin
        records_sent <= records_sent + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(hk_enqueue && decoder_enqueue));
      assert (!(hk_request && hk_pending));
      assert (count <= 2'd2);
      // a held word is never replaced
      assert (!(rec_valid && !rec_ready) || !advance);
      assert (count != 2'd0 || word_index == 2'd0);
    end
  end

endmodule

module bch_dec #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [LANES-1:0]        msg_valid,
  input  logic [LANES-1:0][119:0] msg_bits,
  input  logic [LANES-1:0]        msg_long,
  input  logic [LANES-1:0]        msg_selftest,
  input  logic [LANES-1:0]        msg_locked,
  input  logic [LANES-1:0][2:0]   msg_replays,
  input  logic [LANES-1:0][31:0]  msg_freq,
  input  logic [LANES-1:0][39:0]  msg_toa,
  input  logic                    rec_ready_in,
  output logic [LANES-1:0]        msg_ready,
  output logic                    rec_valid_out,
  output logic [255:0]            rec_words
);

  localparam int LANE_BITS = $clog2(LANES);

  typedef enum logic [1:0] {
    IDLE,
    SELECT,
    DECODE,
    OFFER
  } state_t;

  state_t state;
  logic gated_clk;
  logic gate_enable;
  logic pdf1_busy;
  logic pdf2_busy;

  // clock runs while a message is in hand or offered to a ready queue
  always_comb begin
    case (state)
      IDLE: gate_enable = |msg_valid;
      OFFER: gate_enable = rec_ready_in;
      default: gate_enable = 1'b1;
    endcase
  end

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // round robin from the lane after the last one served
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] next_lane;
  logic [LANE_BITS-1:0] grant_lane;
  logic [LANES-1:0] grant;

  always_comb begin
    logic [LANE_BITS-1:0] candidate;
    next_lane = last_lane;
    for (int offset = LANES; offset >= 1; offset--) begin
      candidate = LANE_BITS'((int'(last_lane) + offset) % LANES);
      if (msg_valid[candidate]) begin
        next_lane = candidate;
      end
    end
  end

  // message in hand
  logic [3:0] source;
  logic is_long;
  logic selftest;
  logic locked;
  logic [2:0] replays;
  logic [31:0] frequency;
  logic [39:0] arrival;
  logic [81:0] pdf1_word;
  logic [37:0] pdf2_word;
  logic [2:0] pdf1_errors;
  logic [2:0] pdf2_errors;
  logic load;

  assign load = (state == SELECT);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      last_lane <= LANE_BITS'(LANES - 1);
      grant_lane <= '0;
      grant <= '0;
      msg_ready <= '0;
      source <= '0;
      is_long <= 1'b0;
      selftest <= 1'b0;
      locked <= 1'b0;
      replays <= '0;
      frequency <= '0;
      arrival <= '0;
    end else begin
      msg_ready <= '0;
      case (state)
        IDLE: begin
          if (|msg_valid) begin
            grant_lane <= next_lane;
            grant <= LANES'(1) << next_lane;
            state <= SELECT;
          end
        end

        SELECT: begin
          source <= 4'(grant_lane);
          is_long <= msg_long[grant_lane];
          selftest <= msg_selftest[grant_lane];
          locked <= msg_locked[grant_lane];
          replays <= msg_replays[grant_lane];
          frequency <= msg_freq[grant_lane];
          arrival <= msg_toa[grant_lane];
          msg_ready <= grant;
          last_lane <= grant_lane;
          state <= DECODE;
        end

        DECODE: begin
          if (!pdf1_busy && !pdf2_busy) begin
            state <= OFFER;
          end
        end

        OFFER: begin
          if (rec_ready_in) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pdf-1 over message bits 25 to 106, pdf-2 over 107 to 144
  logic [119:0] selected_bits;

  assign selected_bits = msg_bits[grant_lane];

  bch_core #(
    .M   (7),
    .T   (3),
    .N   (82),
    .POLY(8'h89)
  ) u_pdf1 (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .start  (load),
    .correct(1'b1),
    .word_in(selected_bits[119:38]),
    .busy   (pdf1_busy),
    .word   (pdf1_word),
    .errors (pdf1_errors)
  );

  bch_core #(
    .M   (6),
    .T   (2),
    .N   (38),
    .POLY(7'h43)
  ) u_pdf2 (
    .clk    (gated_clk),
    .rst_n  (rst_n),
    .start  (load),
    .correct(msg_long[grant_lane]),
    .word_in(selected_bits[37:0]),
    .busy   (pdf2_busy),
    .word   (pdf2_word),
    .errors (pdf2_errors)
  );

  // record
  logic [119:0] corrected;

  assign corrected = {pdf1_word, pdf2_word};
  assign rec_valid_out = (state == OFFER);
  assign rec_words[255:192] = {8'hA5, 4'd4, source, is_long, selftest, locked, pdf1_errors,
                               pdf2_errors, replays, 4'd0, frequency};
  assign rec_words[191:128] = {arrival, corrected[119:96]};
  assign rec_words[127:64] = corrected[95:32];
  assign rec_words[63:0] = {is_long ? corrected[31:0] : 32'd0, 32'd0};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (state != SELECT || msg_valid[grant_lane]);
      assert ((msg_ready & (msg_ready - 1'b1)) == '0);
      assert (state != OFFER || pdf1_errors <= 3'd3 || pdf1_errors == 3'd7);
    end
  end

endmodule

module bch_core #(
  parameter int M = 7,
  parameter int T = 3,
  parameter int N = 82,
  parameter logic [M:0] POLY = 8'h89
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         correct,
  input  logic [N-1:0] word_in,
  output logic         busy,
  output logic [N-1:0] word,
  output logic [2:0]   errors
);

  localparam int ORDER = (1 << M) - 1;
  localparam int COUNT_BITS = $clog2(N + 1);

  typedef enum logic [2:0] {
    IDLE,
    SYNDROME,
    DELTA,
    UPDATE,
    PREPARE,
    COUNT,
    FIX
  } state_t;

  function automatic logic [M-1:0] field_multiply(input logic [M-1:0] a, input logic [M-1:0] b);
    logic [M-1:0] product;
    logic [M-1:0] shifted;
    product = '0;
    shifted = a;
    for (int position = 0; position < M; position++) begin
      if (b[position]) begin
        product = product ^ shifted;
      end
      if (shifted[M-1]) begin
        shifted = (shifted << 1) ^ POLY[M-1:0];
      end else begin
        shifted = shifted << 1;
      end
    end
    return product;
  endfunction

  function automatic logic [M-1:0] alpha_power(input int exponent);
    logic [M-1:0] value;
    int reduced;
    value = 1;
    reduced = exponent % ORDER;
    if (reduced < 0) begin
      reduced = reduced + ORDER;
    end
    for (int step = 0; step < reduced; step++) begin
      value = field_multiply(value, 2);
    end
    return value;
  endfunction

  state_t state;
  logic [COUNT_BITS-1:0] position;
  logic [2:0] iteration;
  logic [1:0] index;
  logic phase;

  logic [M-1:0] syndrome [1:2*T];
  logic [M-1:0] locator [0:T];
  logic [M-1:0] previous [0:T];
  logic [M-1:0] chien [0:T];
  logic [M-1:0] gamma;
  logic [M-1:0] delta;
  logic [M-1:0] scaled;
  logic [2:0] length;
  logic [2:0] roots;

  // constant steps
  logic [M-1:0] horner_next [1:2*T];
  logic [M-1:0] chien_next [0:T];
  logic [M-1:0] chien_start [0:T];

  always_comb begin
    for (int i = 1; i <= 2 * T; i++) begin
      horner_next[i] = field_multiply(syndrome[i], alpha_power(i)) ^ {{(M-1){1'b0}}, word[N-1]};
    end
    for (int i = 0; i <= T; i++) begin
      chien_next[i] = field_multiply(chien[i], alpha_power(i));
      chien_start[i] = field_multiply(locator[i], alpha_power(-i * (N - 1)));
    end
  end

  // chien sum at the position now at the word's top
  logic root;

  always_comb begin
    logic [M-1:0] sum;
    sum = '0;
    for (int i = 0; i <= T; i++) begin
      sum = sum ^ chien[i];
    end
    root = (sum == '0);
  end

  // shared multiplier
  logic [M-1:0] operand_a;
  logic [M-1:0] operand_b;
  logic [M-1:0] product;
  logic [M-1:0] syndrome_term;
  logic [M-1:0] previous_term;
  logic [M-1:0] locator_term;
  int syndrome_index;

  always_comb begin
    syndrome_index = int'(iteration) + 1 - int'(index);
    syndrome_term = '0;
    for (int i = 1; i <= 2 * T; i++) begin
      if (syndrome_index == i) begin
        syndrome_term = syndrome[i];
      end
    end
    previous_term = '0;
    for (int i = 1; i <= T; i++) begin
      if (int'(index) == i) begin
        previous_term = previous[i-1];
      end
    end
    locator_term = '0;
    for (int i = 0; i <= T; i++) begin
      if (int'(index) == i) begin
        locator_term = locator[i];
      end
    end
    if (state == DELTA) begin
      operand_a = locator_term;
      operand_b = syndrome_term;
    end else if (!phase) begin
      operand_a = gamma;
      operand_b = locator_term;
    end else begin
      operand_a = delta;
      operand_b = previous_term;
    end
    product = field_multiply(operand_a, operand_b);
  end

  // length change of this iteration
  logic change;

  assign change = (delta != '0) && ({length, 1'b0} <= {1'b0, iteration});

  // locator degree
  logic [2:0] degree;

  always_comb begin
    degree = '0;
    for (int i = 1; i <= T; i++) begin
      if (locator[i] != '0) begin
        degree = 3'(i);
      end
    end
  end

  logic success;

  assign success = (roots == degree) && (degree == length) && (length <= 3'(T));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      position <= '0;
      iteration <= '0;
      index <= '0;
      phase <= 1'b0;
      word <= '0;
      errors <= '0;
      gamma <= '0;
      delta <= '0;
      scaled <= '0;
      length <= '0;
      roots <= '0;
      for (int i = 1; i <= 2 * T; i++) begin
        syndrome[i] <= '0;
      end
      for (int i = 0; i <= T; i++) begin
        locator[i] <= '0;
        previous[i] <= '0;
        chien[i] <= '0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            word <= word_in;
            errors <= '0;
            position <= '0;
            for (int i = 1; i <= 2 * T; i++) begin
              syndrome[i] <= '0;
            end
            if (correct) begin
              state <= SYNDROME;
            end
          end
        end

        // horner over the word, highest power first, rotating it back in place
        SYNDROME: begin
          for (int i = 1; i <= 2 * T; i++) begin
            syndrome[i] <= horner_next[i];
          end
          word <= {word[N-2:0], word[N-1]};
          position <= position + 1'b1;
          if (position == COUNT_BITS'(N - 1)) begin
            state <= DELTA;
            iteration <= '0;
            index <= '0;
            phase <= 1'b0;
            gamma <= 1;
            length <= '0;
            for (int i = 0; i <= T; i++) begin
              locator[i] <= (i == 0) ? M'(1) : '0;
              previous[i] <= (i == 0) ? M'(1) : '0;
            end
          end
        end

        // inversionless berlekamp-massey, one coefficient at a time
        DELTA: begin
          delta <= ((index == '0) ? '0 : delta) ^ product;
          if (index == 2'(T)) begin
            state <= UPDATE;
            phase <= 1'b0;
          end else begin
            index <= index + 1'b1;
          end
        end

        UPDATE: begin
          if (!phase) begin
            scaled <= product;
            phase <= 1'b1;
          end else begin
            // descending index keeps previous[index-1] unwritten until it is used
            locator[index] <= scaled ^ product;
            previous[index] <= change ? locator_term : previous_term;
            phase <= 1'b0;
            if (index == '0) begin
              if (change) begin
                gamma <= delta;
                length <= iteration + 1'b1 - length;
              end
              if (iteration == 3'(2 * T - 1)) begin
                state <= PREPARE;
              end else begin
                state <= DELTA;
                iteration <= iteration + 1'b1;
              end
            end else begin
              index <= index - 1'b1;
            end
          end
        end

        // the last update writes locator[0], so the search starts a cycle later
        PREPARE: begin
          position <= '0;
          roots <= '0;
          for (int i = 0; i <= T; i++) begin
            chien[i] <= chien_start[i];
          end
          state <= COUNT;
        end

        // chien search over the shortened positions, highest first
        COUNT: begin
          for (int i = 0; i <= T; i++) begin
            chien[i] <= chien_next[i];
          end
          if (root && roots != 3'd7) begin
            roots <= roots + 1'b1;
          end
          position <= position + 1'b1;
          if (position == COUNT_BITS'(N - 1)) begin
            position <= '0;
            for (int i = 0; i <= T; i++) begin
              chien[i] <= chien_start[i];
            end
            state <= FIX;
          end
        end

        FIX: begin
          if (!(success && degree != '0)) begin
            errors <= success ? degree : 3'd7;
            state <= IDLE;
          end else begin
            for (int i = 0; i <= T; i++) begin
              chien[i] <= chien_next[i];
            end
            word <= {word[N-2:0], word[N-1] ^ root};
            position <= position + 1'b1;
            if (position == COUNT_BITS'(N - 1)) begin
              errors <= degree;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      // the locator's constant term is a product of nonzero discrepancies
      assert (state != COUNT || locator[0] != '0);
      assert (state != FIX || !success || degree <= 3'(T));
    end
  end

endmodule

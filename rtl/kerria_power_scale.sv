// Scale factor c = sqrt(P / p) of the worst antenna by bit-serial division and square root, two cycles a bit.
module kerria_power_scale (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] power,            // pcmp(a*)
  input  logic [15:0] limit,            // P(a*)
  output logic        done,
  output logic [15:0] mantissa,         // c16
  output logic [4:0]  shift             // cs
);

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    ROOT,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [5:0]  count;
  logic [47:0] value;                   // numerator, then quotient q
  logic [32:0] remainder;
  logic [31:0] divisor;
  logic [23:0] root;
  logic        half;                    // second cycle of a step
  logic        gated_clk;
  logic        step_clk;

  // CONTROL
  always_comb begin
    state_next = state;
    case (state)
      IDLE: if (start) state_next = DIVIDE;
      DIVIDE: if (half && count == 6'd47) state_next = ROOT;
      ROOT: if (half && count == 6'd23) state_next = FINISH;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      count <= '0;
      done <= 1'b0;
      half <= 1'b0;
    end else begin
      state <= state_next;
      done <= state == FINISH;
      half <= (state == DIVIDE || state == ROOT) && !half;
      case (state)
        IDLE: count <= '0;
        DIVIDE: if (half) count <= count == 6'd47 ? 6'd0 : count + 1'b1;
        ROOT: if (half) count <= count + 1'b1;
        default: ;
      endcase
    end
  end

  kerria_clock_gate u_gate (
    .clk       (clk),
    .enable    (start || state != IDLE),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  kerria_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (start || ((state == DIVIDE || state == ROOT) && half)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // DIVISION STEP
  // Each trial subtraction is split in two halves: the low half and its borrow are registered
  // in the first cycle of a step, and the high half completes the trial in the second.
  logic [17:0] divide_low;              // {borrow, low 17 bits}
  logic [16:0] divide_high;
  logic [33:0] divide_trial;

  assign divide_high = remainder[32:16] - {2'b00, divisor[31:17]} - 17'(divide_low[17]);
  assign divide_trial = {divide_high, divide_low[16:0]};

  // SQUARE ROOT STEP
  logic [26:0] root_remainder;
  logic [26:0] root_subtrahend;
  logic [13:0] root_low;                // {borrow, low 13 bits}
  logic [13:0] root_high;
  logic [26:0] root_trial;

  assign root_remainder = {remainder[24:0], value[47:46]};
  assign root_subtrahend = {1'b0, root, 2'b01};
  assign root_high = root_remainder[26:13] - root_subtrahend[26:13] - 14'(root_low[13]);
  assign root_trial = {root_high, root_low[12:0]};

  always_ff @(posedge gated_clk) begin
    divide_low <= {1'b0, remainder[15:0], value[47]} - {1'b0, divisor[16:0]};
    root_low <= {1'b0, root_remainder[12:0]} - {1'b0, root_subtrahend[12:0]};
  end

  // RESULT
  logic [3:0] root_shift;

  always_comb begin
    root_shift = '0;
    for (int b = 16; b <= 24; b++) begin
      if (root[b-1]) root_shift = 4'(b - 15);
    end
  end

  // Each datapath slice decodes its own copy of the state, to keep every state flop within
  // 24 loads: eight value slices, six remainder slices, the divisor, three root thirds and the
  // result. The copies load the shared next state, so that start and the step count reach one
  // next-state decode only.
  localparam int VALUE_COPIES = 8;
  localparam int REMAINDER_COPIES = 6;
  localparam int COPIES = VALUE_COPIES + REMAINDER_COPIES + 5;
  localparam int DIVISOR_COPY = VALUE_COPIES + REMAINDER_COPIES;
  localparam int ROOT_COPY = DIVISOR_COPY + 1;        // three copies, one per root third
  localparam int RESULT_COPY = ROOT_COPY + 3;

  state_t [COPIES-1:0] state_copy;

  for (genvar c = 0; c < COPIES; c++) begin : g_state
    (* keep *) always_ff @(posedge gated_clk) begin
      if (reset) begin
        state_copy[c] <= IDLE;
      end else begin
        state_copy[c] <= state_next;
      end
    end
  end

  // A zero power divides 2^32 by 1 instead, so the root comes out as 65536.
  logic [47:0] value_load;
  logic [47:0] value_divide;
  logic [47:0] value_root;
  logic [32:0] remainder_divide;
  logic [32:0] remainder_root;
  logic [47:0] value_next;
  logic [32:0] remainder_next;

  assign value_load = power == 32'd0 ? 48'h1_0000_0000 : {limit, 32'd0};
  assign value_divide = {value[46:0], !divide_trial[33]};
  assign value_root = {value[45:0], 2'b00};
  assign remainder_divide = count == 6'd47 ? 33'd0 : divide_trial[33] ? {remainder[31:0], value[47]} : divide_trial[32:0];
  assign remainder_root = 33'(root_trial[26] ? root_remainder : root_trial);

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      case (state_copy[i * VALUE_COPIES / 48])
        IDLE: value_next[i] = value_load[i];
        DIVIDE: value_next[i] = value_divide[i];
        ROOT: value_next[i] = value_root[i];
        default: value_next[i] = value[i];
      endcase
    end
    for (int i = 0; i < 33; i++) begin
      case (state_copy[VALUE_COPIES + i * REMAINDER_COPIES / 33])
        IDLE: remainder_next[i] = 1'b0;
        DIVIDE: remainder_next[i] = remainder_divide[i];
        ROOT: remainder_next[i] = remainder_root[i];
        default: remainder_next[i] = remainder[i];
      endcase
    end
  end

  logic [23:0] root_next;

  assign root_next = {root[22:0], !root_trial[26]};

  always_ff @(posedge step_clk) begin
    value <= value_next;
    remainder <= remainder_next;
    if (state_copy[DIVISOR_COPY] == IDLE) begin
      divisor <= power == 32'd0 ? 32'd1 : power;
    end
    for (int i = 0; i < 24; i++) begin
      case (state_copy[ROOT_COPY + i / 8])
        IDLE: root[i] <= 1'b0;
        ROOT: root[i] <= root_next[i];
        default: root[i] <= root[i];
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state_copy[RESULT_COPY] == FINISH) begin
      mantissa <= 16'(root >> root_shift);
      shift <= {1'b0, root_shift};
    end
  end

endmodule

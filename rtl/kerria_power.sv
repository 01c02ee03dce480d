// Per-antenna power, dual-variable update and scale factor, with the dual RAM.
module kerria_power
  import kerria_pkg::*;
#(
  parameter int LIMIT_COPIES = 6
)
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // LATCHED SUBBAND PARAMETERS
  input  logic [4:0]                  subband,
  input  logic [4:0]                  exponent,
  input  logic [15:0]                 step,
  input  logic [5:0]                  limit_exponent,

  // LIMITS
  output logic [LIMIT_COPIES-1:0][7:0] limit_group_select,   // one-hot, in copies
  input  logic [127:0]                limit_word,

  // COMMANDS
  input  logic                        clear_start,
  output logic                        clear_done,
  input  logic                        prepare_start,
  output logic                        prepare_done,

  // WEIGHTING PASS
  input  logic                        d_fetch,
  input  logic [2:0]                  d_fetch_group,
  output logic [127:0]                d_word,

  // WEIGHTS PASS
  input  logic                        update_start,
  input  logic signed [7:0]           weight_exponent,
  input  logic [LANES-1:0]            weight_valid,
  input  logic [LANES-1:0][31:0]      weight,
  input  logic [LANES-1:0][8:0]       weight_index,
  output logic                        update_done,
  output logic                        all_within_limits,

  // SCALE FACTOR
  input  logic                        scale_start,
  output logic                        scale_done,
  output logic [15:0]                 scale_mantissa,
  output logic [4:0]                  scale_shift
);

  localparam logic [7:0] D_BASE = 8'd144;
  localparam logic [7:0] LIMIT_BASE = 8'd152;
  localparam logic [7:0] DUAL_WORDS = 8'd144;

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    PREPARE_LIMITS,
    PREPARE_READ,
    PREPARE_LOAD,
    PREPARE_DIVIDE,
    PREPARE_DRAIN,
    PREPARE_WRITE,
    UPDATE
  } mode_t;

  (* fsm_encoding = "none" *) mode_t mode;
  mode_t mode_next;

  // RAM PORT
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  kerria_sram_256x128 u_dual_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  assign d_word = ram_read_data;

  // ROW POWER CAPTURE
  // Lane results arrive together, at most LANES every 8 cycles; they are queued and squared
  // one a cycle in index order. The results are queued as they come and their magnitudes are
  // formed one stage later, because the lanes lie far from this unit.
  logic [LANES-1:0]         queue_valid;
  logic [LANES-1:1][31:0]   queue_weight;
  logic [31:0]              head_weight;
  logic [33:0]              head_magnitude;   // magnitudes of the imaginary and real parts
  logic                     head_valid;
  logic [8:0]               head_index;
  logic [5:0][33:0]         head_copy;        // queue head, one copy per squarer operand
  logic [LANES-1:0][8:0]    queue_index;
  logic                     capture;
  logic                     queue_clock;
  logic                     head_clock;

  assign capture = |weight_valid;

  always_comb begin
    head_magnitude[16:0] = head_weight[15] ? 17'(-$signed(head_weight[15:0])) : {1'b0, head_weight[15:0]};
    head_magnitude[33:17] = head_weight[31] ? 17'(-$signed(head_weight[31:16])) : {1'b0, head_weight[31:16]};
  end

  kerria_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (capture || |queue_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (reset) begin
      queue_valid <= '0;
    end else if (capture) begin
      queue_valid <= weight_valid;
    end else begin
      queue_valid <= queue_valid >> 1;
    end
  end

  always_ff @(posedge queue_clock) begin
    head_weight <= capture ? weight[0] : queue_weight[1 % LANES];
  end

  kerria_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (queue_valid[0] || head_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= queue_valid[0];
    end
  end

  always_ff @(posedge head_clock) begin
    head_index <= queue_index[0];
  end

  for (genvar c = 0; c < 6; c++) begin : g_head_copy
    (* keep *) always_ff @(posedge head_clock) begin
      head_copy[c] <= head_magnitude;
    end
  end

  always_ff @(posedge queue_clock) begin
    if (capture) begin
      queue_weight <= weight[LANES-1:1];
      queue_index <= weight_index;
    end else begin
      for (int l = 0; l < LANES - 1; l++) begin
        queue_index[l] <= queue_index[l+1];
      end
      for (int l = 1; l < LANES - 1; l++) begin
        queue_weight[l] <= queue_weight[l+1];
      end
    end
  end

  // SQUARE PRODUCTS
  // A magnitude is at most 2^15, so with h and l its upper and lower bytes the square is
  // {h^2, l^2} + 2hl x 2^8. Each byte product is formed as two byte by nibble products, which
  // the next cycle joins. Copies 0, 1 and 4 of the head feed the byte squares (byte operand
  // of the low and the high nibble product, nibble operand), copies 2, 3 and 5 the cross
  // product.
  logic        nibble_valid;
  logic [8:0]  nibble_index;
  logic [1:0][2:0][1:0][11:0] nibble_product;   // part, (h^2, l^2, hl), (low, high nibble)
  logic        nibble_clock;

  kerria_clock_gate u_nibble_gate (
    .clk       (clk),
    .enable    (head_valid || nibble_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (nibble_clock)
  );

  always_ff @(posedge nibble_clock) begin
    if (reset) begin
      nibble_valid <= 1'b0;
    end else begin
      nibble_valid <= head_valid;
    end
  end

  always_ff @(posedge nibble_clock) begin
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < 2; n++) begin
        nibble_product[p][0][n] <= head_copy[n == 0 ? 0 : 1][17 * p + 8 +: 8] * head_copy[4][17 * p + 8 + 4 * n +: 4];
        nibble_product[p][1][n] <= head_copy[n == 0 ? 0 : 1][17 * p +: 8] * head_copy[4][17 * p + 4 * n +: 4];
        nibble_product[p][2][n] <= head_copy[n == 0 ? 2 : 3][17 * p + 8 +: 8] * head_copy[5][17 * p + 4 * n +: 4];
      end
    end
    nibble_index <= head_index;
  end

  logic        product_valid;
  logic [8:0]  product_index;
  logic [1:0][31:0] byte_squares;     // per part, {h^2, l^2}
  logic [1:0][15:0] cross_product;    // per part, h x l
  logic        product_clock;

  kerria_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (nibble_valid || product_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  always_ff @(posedge product_clock) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= nibble_valid;
    end
  end

  always_ff @(posedge product_clock) begin
    for (int p = 0; p < 2; p++) begin
      byte_squares[p][31:16] <= 16'(nibble_product[p][0][0]) + (16'(nibble_product[p][0][1]) << 4);
      byte_squares[p][15:0] <= 16'(nibble_product[p][1][0]) + (16'(nibble_product[p][1][1]) << 4);
      cross_product[p] <= 16'(nibble_product[p][2][0]) + (16'(nibble_product[p][2][1]) << 4);
    end
    product_index <= nibble_index;
  end

  // SQUARES
  logic        square_valid;
  logic [30:0] square_real;
  logic [30:0] square_imaginary;
  logic [8:0]  square_index;
  logic [2:0]  square_first;         // first square of a row, one copy per third of the sum
  logic        square_last;
  logic        square_clock;

  kerria_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (product_valid || square_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (square_clock)
  );

  always_ff @(posedge square_clock) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= product_valid;
    end
  end

  always_ff @(posedge square_clock) begin
    square_real <= 31'(byte_squares[0]) + (31'(cross_product[0]) << 9);
    square_imaginary <= 31'(byte_squares[1]) + (31'(cross_product[1]) << 9);
    square_index <= product_index;
    square_last <= product_index[2:0] == 3'd7;
  end

  for (genvar c = 0; c < 3; c++) begin : g_square_first
    (* keep *) always_ff @(posedge square_clock) begin
      square_first[c] <= product_index[2:0] == 3'd0;
    end
  end

  // ROW ACCUMULATION
  // The two squares and the running sum meet in one carry-save level ahead of a single adder.
  logic [34:0] row_sum;
  logic [34:0] row_base;
  logic [34:0] carry_save_sum;
  logic [34:0] carry_save_carry;
  logic [34:0] row_sum_next;
  logic [34:0] row_power;
  logic [5:0]  row_antenna;
  logic        row_ready;
  logic        row_clock;
  logic        row_power_clock;

  always_comb begin
    for (int i = 0; i < 35; i++) begin
      row_base[i] = !square_first[i * 3 / 35] & row_sum[i];
    end
  end
  assign carry_save_sum = row_base ^ 35'(square_real) ^ 35'(square_imaginary);
  assign carry_save_carry = ((row_base & 35'(square_real)) | (row_base & 35'(square_imaginary)) | (35'(square_real) & 35'(square_imaginary))) << 1;
  assign row_sum_next = carry_save_sum + carry_save_carry;

  kerria_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (square_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_sum <= row_sum_next;
  end

  kerria_clock_gate u_row_power_gate (
    .clk       (clk),
    .enable    (square_valid && square_last),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (row_power_clock)
  );

  always_ff @(posedge row_power_clock) begin
    row_power <= row_sum_next;
    row_antenna <= square_index[8:3];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= square_valid && square_last && mode == UPDATE;
    end
  end

  // POWER SHIFT
  // The row power is placed above 32 fraction bits and shifted right by 32 - k, so one right
  // shifter serves both signs of k. A shift below zero saturates any nonzero power. Copy c of
  // the shift drives slice c of each shifter level, to keep every copy within 24 loads.
  localparam int SHIFT_COPIES = 6;

  logic signed [9:0]            right_shift_full;
  logic [6:0]                   right_shift_next;
  logic [SHIFT_COPIES:0][6:0]   right_shift;      // the last copy serves the overflow test
  logic                         shift_saturates;
  logic                         parameter_clock;

  assign right_shift_full = 10'sd16 - 10'(2 * weight_exponent) + 10'(signed'({1'b0, exponent, 1'b0})) - 10'(signed'({1'b0, limit_exponent}));
  assign right_shift_next = right_shift_full > 10'sd67 ? 7'd67 : right_shift_full < 0 ? 7'd0 : right_shift_full[6:0];

  kerria_clock_gate u_parameter_gate (
    .clk       (clk),
    .enable    (update_start),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (parameter_clock)
  );

  always_ff @(posedge parameter_clock) begin
    shift_saturates <= right_shift_full < 0;
  end

  for (genvar c = 0; c <= SHIFT_COPIES; c++) begin : g_shift_copy
    (* keep *) always_ff @(posedge parameter_clock) begin
      right_shift[c] <= right_shift_next;
    end
  end

  // level K keeps the 32 + 2^K - 1 bits that later levels can still move into the result
  localparam int SPAN = 67;

  logic [SPAN-1:0] shift_stage [8];
  logic [5:0]      power_length;
  logic            power_overflow;
  logic [31:0]     power_next;

  assign shift_stage[7] = {row_power, 32'd0};

  for (genvar k = 0; k < 7; k++) begin : g_shift_level
    localparam int STEP = 1 << k;
    localparam int KEEP = (32 + STEP - 1 < SPAN) ? 32 + STEP - 1 : SPAN;
    for (genvar j = 0; j < SPAN; j++) begin : g_bit
      localparam int COPY = (j < KEEP) ? j * SHIFT_COPIES / KEEP : 0;
      if (j >= KEEP) begin : g_unused
        assign shift_stage[k][j] = 1'b0;
      end else if (j + STEP < SPAN) begin : g_move
        assign shift_stage[k][j] = right_shift[COPY][k] ? shift_stage[k+1][j + STEP] : shift_stage[k+1][j];
      end else begin : g_fill
        assign shift_stage[k][j] = !right_shift[COPY][k] & shift_stage[k+1][j];
      end
    end
  end

  always_comb begin
    power_length = '0;
    for (int b = 0; b < 35; b++) begin
      if (row_power[b]) power_length = 6'(b + 1);
    end
  end

  assign power_overflow = shift_saturates ? row_power != '0 : 7'(power_length) > right_shift[SHIFT_COPIES];
  assign power_next = power_overflow ? 32'hFFFF_FFFF : shift_stage[0][31:0];

  // ANTENNA ENGINE
  // A finished row enters in cycle E (row_ready) and moves through fixed phases: limit word
  // read (E), limit (E+1), multiplier start (E+2), products, low dual sum and worst antenna
  // (E+11), high dual sum and clamp (E+12), divider start (E+13), d field (E+22). Rows
  // finish at least 10 cycles apart, so every register is rewritten only after its last use
  // by the row before.
  logic [12:1] phase;
  logic        engine_clock;
  logic        hold_clock;
  logic [31:0] power;
  logic [5:0]  engine_antenna;
  logic [1:0]  engine_first;
  logic [2:0][7:0] antenna_select;   // one-hot field of this antenna: RAM, limit word and hold copies
  logic        limit_field_clock;
  logic [15:0] limit;
  logic [127:0] limit_word_copy;
  logic        limit_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= {phase[11:1], row_ready};
    end
  end

  kerria_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (row_ready),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (engine_clock)
  );

  always_ff @(posedge engine_clock) begin
    power <= power_next;
    engine_antenna <= row_antenna;
  end

  for (genvar c = 0; c < 3; c++) begin : g_antenna_select
    (* keep *) always_ff @(posedge engine_clock) begin
      antenna_select[c] <= 8'd1 << row_antenna[2:0];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_engine_first
    (* keep *) always_ff @(posedge engine_clock) begin
      engine_first[c] <= row_antenna[2:0] == 3'd0;
    end
  end

  // limit of this antenna, from the RAM for the first antenna of a group
  logic [15:0] limit_from_ram;
  logic [15:0] limit_from_copy;

  always_comb begin
    limit_from_ram = '0;
    limit_from_copy = '0;
    for (int k = 0; k < 8; k++) begin
      limit_from_ram = limit_from_ram | ({16{antenna_select[0][k]}} & ram_read_data[16*k +: 16]);
      limit_from_copy = limit_from_copy | ({16{antenna_select[1][k]}} & limit_word_copy[16*k +: 16]);
    end
  end

  kerria_clock_gate u_limit_gate (
    .clk       (clk),
    .enable    (phase[1] && engine_first[0]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (limit_clock)
  );

  always_ff @(posedge limit_clock) begin
    limit_word_copy <= ram_read_data;
  end

  kerria_clock_gate u_limit_field_gate (
    .clk       (clk),
    .enable    (phase[1]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (limit_field_clock)
  );

  always_ff @(posedge limit_field_clock) begin
    for (int i = 0; i < 16; i++) begin
      limit[i] <= engine_first[i / 8] ? limit_from_ram[i] : limit_from_copy[i];
    end
  end

  // HELD ANTENNA
  // Copies taken at the multiplier start, used by the clamp and the worst-antenna update.
  logic [31:0] held_power;
  logic [15:0] held_limit;
  logic [5:0]  held_antenna;
  logic [7:0]  held_select;
  logic        held_within;

  kerria_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (phase[2]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held_power <= power;
    held_limit <= limit;
    held_antenna <= engine_antenna;
    held_select <= antenna_select[2];
    held_within <= power <= {16'd0, limit};
  end

  // EXCESS AND CROSS PRODUCTS
  // Each multiplier has its own copy of the start, which loads its digit register.
  logic [2:0] multiply_start;

  for (genvar m = 0; m < 3; m++) begin : g_multiply_start
    (* keep *) always_ff @(posedge clk) begin
      multiply_start[m] <= !reset && phase[1];
    end
  end

  logic [31:0]        worst_power;
  logic [15:0]        worst_limit;
  logic [1:0][48:0]   step_product;       // sum and carry
  logic [1:0][48:0]   candidate_product;
  logic [1:0][48:0]   worst_product;

  kerria_power_multiplier u_step_multiplier (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (multiply_start[0]),
    .multiplicand ($signed({1'b0, power}) - $signed({17'd0, limit})),
    .multiplier   (step),
    .product_sum  (step_product[0]),
    .product_carry(step_product[1])
  );

  kerria_power_multiplier u_candidate_multiplier (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (multiply_start[1]),
    .multiplicand ({1'b0, power}),
    .multiplier   (worst_limit),
    .product_sum  (candidate_product[0]),
    .product_carry(candidate_product[1])
  );

  kerria_power_multiplier u_worst_multiplier (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (multiply_start[2]),
    .multiplicand ({1'b0, worst_power}),
    .multiplier   (limit),
    .product_sum  (worst_product[0]),
    .product_carry(worst_product[1])
  );

  // WORST ANTENNA AND LIMIT CHECK
  logic beats;
  logic worst_clock;
  logic check_clock;

  // The candidate beats the worst antenna when worst - candidate is negative. Both products
  // are below 2^48, so their difference has the sign of the 49-bit sum of the carry-save
  // halves with the candidate halves inverted, plus 2 (one in each free carry bit).
  logic [48:0] compare_sum;
  logic [48:0] compare_carry;
  logic [48:0] compare_final_sum;
  logic [48:0] compare_final_carry;
  logic [48:0] compare_difference;

  always_comb begin
    compare_sum = worst_product[0] ^ worst_product[1] ^ ~candidate_product[0];
    compare_carry = {(worst_product[0][47:0] & worst_product[1][47:0]) | (worst_product[0][47:0] & ~candidate_product[0][47:0]) | (worst_product[1][47:0] & ~candidate_product[0][47:0]), 1'b1};
    compare_final_sum = compare_sum ^ compare_carry ^ ~candidate_product[1];
    compare_final_carry = {(compare_sum[47:0] & compare_carry[47:0]) | (compare_sum[47:0] & ~candidate_product[1][47:0]) | (compare_carry[47:0] & ~candidate_product[1][47:0]), 1'b1};
    compare_difference = compare_final_sum + compare_final_carry;
  end

  assign beats = compare_difference[48];

  kerria_clock_gate u_worst_gate (
    .clk       (clk),
    .enable    (phase[11] && (held_antenna == 6'd0 || beats)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (worst_clock)
  );

  always_ff @(posedge worst_clock) begin
    worst_power <= held_power;
    worst_limit <= held_limit;
  end

  kerria_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (phase[11]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (check_clock)
  );

  always_ff @(posedge check_clock) begin
    all_within_limits <= (held_antenna == 6'd0 || all_within_limits) && held_within;
  end

  // DUAL SUM AND CLAMP
  // mu + floor(step x excess / 4096) is floor((step x excess + mu x 4096) / 4096), so mu joins
  // the carry-save product ahead of one adder. The adder is split at bit 24: the low half
  // with the dual field select (E+11), the high half with the clamp (E+12).
  logic [7:0][15:0]   dual_word;
  logic [15:0]        dual_field;
  logic [48:0]        total_sum;
  logic [48:0]        total_carry;
  logic [24:0]        total_low;
  logic [11:0]        low_bits;           // total bits 23:12
  logic               low_carry;
  logic [24:0]        high_sum;           // carry-save halves of total bits 48:24
  logic [24:0]        high_carry;
  logic [24:0]        total_high;
  logic signed [36:0] dual_sum;
  logic [15:0]        dual_next;
  logic               total_clock;

  always_comb begin
    dual_field = '0;
    for (int k = 0; k < 8; k++) begin
      dual_field = dual_field | ({16{held_select[k]}} & dual_word[k]);
    end
    total_sum = step_product[0] ^ step_product[1] ^ {21'd0, dual_field, 12'd0};
    total_carry = {(step_product[0][47:0] & step_product[1][47:0]) | (step_product[0][47:0] & {20'd0, dual_field, 12'd0}) | (step_product[1][47:0] & {20'd0, dual_field, 12'd0}), 1'b0};
    total_low = {1'b0, total_sum[23:0]} + {1'b0, total_carry[23:0]};
  end

  kerria_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (phase[11]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (total_clock)
  );

  always_ff @(posedge total_clock) begin
    low_bits <= total_low[23:12];
    low_carry <= total_low[24];
    high_sum <= total_sum[48:24];
    high_carry <= total_carry[48:24];
  end

  assign total_high = high_sum + high_carry + 25'(low_carry);
  assign dual_sum = $signed({total_high, low_bits});
  assign dual_next = dual_sum < 0 ? 16'd0 : dual_sum > 37'sd65535 ? 16'hFFFF : dual_sum[15:0];

  // GROUP TRANSITIONS
  // The first antenna of each group, and antenna 63 for the last group, start a fixed
  // sequence of RAM accesses counted from its cycle E: old dual word write (3), new dual word
  // read (4) and load (5), old d word write (13). After antenna 63 the writes come at 13 and
  // 23, once its mu' and d' are in. Groups start at least 80 cycles apart.
  logic       transition_active;
  logic       transition_flush;
  logic       transition_old;
  logic [4:0] transition_count;
  logic [2:0] transition_group;          // new group; the old one is the group below
  logic [2:0] old_group;
  logic       dual_write_now;
  logic       dual_read_now;
  logic       dual_load_next;
  logic       d_write_update;
  logic       d_write_update_next;
  logic       flush_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      transition_active <= 1'b0;
      transition_count <= '0;
    end else if (row_ready && (row_antenna[2:0] == 3'd0 || row_antenna == 6'd63)) begin
      transition_active <= 1'b1;
      transition_count <= 5'd1;
    end else if (transition_active) begin
      transition_active <= !flush_done && !(transition_count == 5'd13 && !transition_flush);
      transition_count <= transition_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_ready && (row_antenna[2:0] == 3'd0 || row_antenna == 6'd63)) begin
      transition_flush <= row_antenna == 6'd63;
      transition_old <= row_antenna != 6'd0;
      transition_group <= row_antenna[5:3] + 3'(row_antenna == 6'd63);
    end
  end

  assign old_group = transition_group - 1'b1;
  assign dual_write_now = transition_active && transition_old && transition_count == (transition_flush ? 5'd13 : 5'd3);
  assign dual_read_now = transition_active && !transition_flush && transition_count == 5'd4;
  assign dual_load_next = transition_active && !transition_flush && transition_count == 5'd4;
  assign d_write_update = transition_active && transition_old && transition_count == (transition_flush ? 5'd23 : 5'd13);
  assign d_write_update_next = transition_active && transition_old && transition_count == (transition_flush ? 5'd22 : 5'd12);
  assign flush_done = transition_flush && transition_count == 5'd23;

  // DIVIDERS
  // Two dividers take antennas of even and odd index in turn, so field k of the d word is
  // always written by divider k mod 2.
  logic        divide_request;
  logic [15:0] divide_value;
  logic [2:0]  divide_field;
  logic [1:0]  divider_busy;
  logic [1:0]  divider_done;
  logic [1:0][14:0] divider_quotient;
  logic [1:0][1:0]  divider_field;       // field bits 2:1 of the antenna in each divider
  logic [2:0]  prepare_active;          // copies for the two divider input bytes and the field
  logic [7:0]  prepare_select;
  logic [15:0] prepare_field;
  logic        prepare_parity;
  logic        prepare_issue;

  always_comb begin
    prepare_field = '0;
    for (int k = 0; k < 8; k++) begin
      prepare_field = prepare_field | ({16{prepare_select[k]}} & dual_word[k]);
    end
  end

  logic [2:0] prepare_antenna;

  assign prepare_antenna = {|prepare_select[7:4], |{prepare_select[7:6], prepare_select[3:2]}, |(prepare_select & 8'b1010_1010)};
  assign prepare_parity = prepare_antenna[0];
  assign prepare_issue = mode == PREPARE_DIVIDE && !divider_busy[prepare_parity] && !(divide_request && divide_field[0] == prepare_parity);

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_request <= 1'b0;
    end else begin
      divide_request <= phase[12] || prepare_issue;
    end
  end

  logic divide_clock;

  kerria_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (phase[12] || prepare_issue),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (divide_clock)
  );

  always_ff @(posedge divide_clock) begin
    for (int i = 0; i < 16; i++) begin
      divide_value[i] <= prepare_active[i / 8] ? prepare_field[i] : dual_next[i];
    end
    divide_field <= prepare_active[2] ? prepare_antenna : held_antenna[2:0];
  end

  for (genvar d = 0; d < 2; d++) begin : g_divider
    kerria_power_divider u_divider (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .start    (divide_request && divide_field[0] == 1'(d)),
      .dual     (divide_value),
      .busy     (divider_busy[d]),
      .done     (divider_done[d]),
      .quotient (divider_quotient[d])
    );

    always_ff @(posedge clk) begin
      if (divide_request && divide_field[0] == 1'(d)) divider_field[d] <= divide_field[2:1];
    end
  end

  // DUAL AND D WORDS
  // Field loads from the RAM use select copies registered a cycle ahead, two per field.
  logic [7:0][15:0] d_fields;
  logic [7:0][1:0]  load_select;      // two copies per field, one per byte
  logic             dual_load;

  assign dual_load = mode == PREPARE_LOAD || (transition_active && !transition_flush && transition_count == 5'd5);

  for (genvar k = 0; k < 8; k++) begin : g_field
    logic dual_clock;
    logic d_clock;
    logic [15:0] dual;
    logic [15:0] d;

    for (genvar c = 0; c < 2; c++) begin : g_load_select
      (* keep *) always_ff @(posedge clk) begin
        load_select[k][c] <= mode_next == PREPARE_LOAD || dual_load_next;
      end
    end

    kerria_clock_gate u_dual_gate (
      .clk       (clk),
      .enable    (dual_load || (phase[12] && held_select[k])),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (dual_clock)
    );

    always_ff @(posedge dual_clock) begin
      for (int i = 0; i < 16; i++) begin
        dual[i] <= load_select[k][i / 8] ? ram_read_data[16 * k + i] : dual_next[i];
      end
    end

    assign dual_word[k] = dual;

    kerria_clock_gate u_d_gate (
      .clk       (clk),
      .enable    (divider_done[k % 2] && divider_field[k % 2] == 2'(k / 2)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (d_clock)
    );

    always_ff @(posedge d_clock) begin
      d <= {1'b0, divider_quotient[k % 2]};
    end

    assign d_fields[k] = d;
  end

  // COMMAND SEQUENCE
  logic [7:0] clear_address;
  logic [2:0] prepare_group;
  logic [2:0] prepare_group_next;
  logic       divider_idle;

  assign divider_idle = !divide_request && divider_busy == 2'b00 && divider_done == 2'b00;

  always_comb begin
    mode_next = mode;
    case (mode)
      IDLE: begin
        if (clear_start) mode_next = CLEAR;
        else if (prepare_start) mode_next = PREPARE_LIMITS;
        else if (update_start) mode_next = UPDATE;
      end
      CLEAR: if (clear_address == DUAL_WORDS - 1'b1) mode_next = IDLE;
      PREPARE_LIMITS: if (prepare_group == 3'd7) mode_next = PREPARE_READ;
      PREPARE_READ: mode_next = PREPARE_LOAD;
      PREPARE_LOAD: mode_next = PREPARE_DIVIDE;
      PREPARE_DIVIDE: if (prepare_issue && prepare_select[7]) mode_next = PREPARE_DRAIN;
      PREPARE_DRAIN: if (divider_idle) mode_next = PREPARE_WRITE;
      PREPARE_WRITE: mode_next = prepare_group == 3'd7 ? IDLE : PREPARE_READ;
      UPDATE: if (flush_done) mode_next = IDLE;
      default: mode_next = IDLE;
    endcase
  end

  always_comb begin
    if (mode == IDLE) begin
      prepare_group_next = '0;
    end else if (mode == PREPARE_LIMITS || mode == PREPARE_WRITE) begin
      prepare_group_next = prepare_group + 1'b1;
    end else begin
      prepare_group_next = prepare_group;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= IDLE;
      clear_address <= '0;
      prepare_group <= '0;
      prepare_select <= '0;
      clear_done <= 1'b0;
      prepare_done <= 1'b0;
      update_done <= 1'b0;
    end else begin
      mode <= mode_next;
      clear_done <= mode == CLEAR && mode_next == IDLE;
      prepare_done <= mode == PREPARE_WRITE && mode_next == IDLE;
      update_done <= mode == UPDATE && mode_next == IDLE;
      clear_address <= mode == CLEAR ? clear_address + 1'b1 : '0;
      prepare_group <= prepare_group_next;
      if (mode == PREPARE_LOAD) begin
        prepare_select <= 8'd1;
      end else if (prepare_issue) begin
        prepare_select <= prepare_select << 1;
      end
    end
  end

  // LIMIT SELECT
  // The register file forms the limit word as an AND-OR of one-hot copies of prepare_group,
  // copy c serving the c-th of LIMIT_COPIES slices of the word, because a binary group would
  // drive over a thousand mux inputs. The word goes into the RAM in the cycle it is selected,
  // so the copies are registered here next to prepare_group and always equal its one-hot code.
  for (genvar c = 0; c < LIMIT_COPIES; c++) begin : g_limit_group_select
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        limit_group_select[c] <= 8'd1;
      end else begin
        limit_group_select[c] <= 8'd1 << prepare_group_next;
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_prepare_active
    (* keep *) always_ff @(posedge clk) begin
      prepare_active[c] <= !reset && mode_next inside {PREPARE_LIMITS, PREPARE_READ, PREPARE_LOAD, PREPARE_DIVIDE, PREPARE_DRAIN, PREPARE_WRITE};
    end
  end

  // RAM REQUESTS
  // The sources below never overlap: group transitions are at fixed offsets of rows that start
  // at least 80 cycles apart, and the sequencer fetches d words only while the unit is idle.
  logic limit_read_now;
  logic d_write_now;
  logic d_write_next;

  assign limit_read_now = row_ready && row_antenna[2:0] == 3'd0;
  assign d_write_now = d_write_update || mode == PREPARE_WRITE;
  assign d_write_next = d_write_update_next || mode_next == PREPARE_WRITE;

  // Write data selects are registered a cycle ahead in copies, one per 11 bits of the word.
  localparam int SELECT_COPIES = 12;

  logic [SELECT_COPIES-1:0] clear_select;
  logic [SELECT_COPIES-1:0] limit_select;
  logic [SELECT_COPIES-1:0] d_select;

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_write_select
    (* keep *) always_ff @(posedge clk) begin
      clear_select[c] <= mode_next == CLEAR;
      limit_select[c] <= mode_next == PREPARE_LIMITS;
      d_select[c] <= d_write_next;
    end
  end

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      if (clear_select[i * SELECT_COPIES / 128]) begin
        ram_write_data[i] = 1'b0;
      end else if (limit_select[i * SELECT_COPIES / 128]) begin
        ram_write_data[i] = limit_word[i];
      end else if (d_select[i * SELECT_COPIES / 128]) begin
        ram_write_data[i] = d_fields[i / 16][i % 16];
      end else begin
        ram_write_data[i] = dual_word[i / 16][i % 16];
      end
    end
  end

  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = D_BASE + 8'(d_fetch_group);
    if (d_fetch) begin
      ram_enable = 1'b1;
    end
    if (mode == CLEAR) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = clear_address;
    end
    if (mode == PREPARE_LIMITS) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = LIMIT_BASE + 8'(prepare_group);
    end
    if (mode == PREPARE_READ) begin
      ram_enable = 1'b1;
      ram_address = {subband, prepare_group};
    end
    if (limit_read_now) begin
      ram_enable = 1'b1;
      ram_address = LIMIT_BASE + 8'(row_antenna[5:3]);
    end
    if (dual_read_now) begin
      ram_enable = 1'b1;
      ram_address = {subband, transition_group};
    end
    if (dual_write_now) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = {subband, old_group};
    end
    if (d_write_now) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = D_BASE + 8'(mode == PREPARE_WRITE ? prepare_group : old_group);
    end
  end

  // SCALE FACTOR
  kerria_power_scale u_scale (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .start    (scale_start),
    .power    (worst_power),
    .limit    (worst_limit),
    .done     (scale_done),
    .mantissa (scale_mantissa),
    .shift    (scale_shift)
  );

endmodule

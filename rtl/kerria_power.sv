// Per-antenna power, dual-variable update and scale factor, with the dual RAM.
module kerria_power
  import kerria_pkg::*;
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
  output logic [2:0]                  limit_group,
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

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    PREPARE_LIMITS,
    PREPARE_READ,
    PREPARE_LOAD,
    PREPARE_DIVIDE,
    UPDATE
  } mode_t;

  mode_t mode;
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
  // one a cycle in index order.
  logic [LANES-1:0]         queue_valid;
  logic [LANES-1:0][33:0]   weight_magnitude; // magnitudes of the imaginary and real parts
  logic [LANES-1:1][33:0]   queue_weight;
  logic [3:0][33:0]         head_copy;        // queue head, one copy per squarer operand slice
  logic [LANES-1:0][8:0]    queue_index;
  logic                     capture;
  logic                     queue_clock;

  assign capture = |weight_valid;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      weight_magnitude[l][16:0] = weight[l][15] ? 17'(-$signed(weight[l][15:0])) : {1'b0, weight[l][15:0]};
      weight_magnitude[l][33:17] = weight[l][31] ? 17'(-$signed(weight[l][31:16])) : {1'b0, weight[l][31:16]};
    end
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

  for (genvar c = 0; c < 4; c++) begin : g_head_copy
    (* keep *) always_ff @(posedge queue_clock) begin
      head_copy[c] <= capture ? weight_magnitude[0] : queue_weight[1 % LANES];
    end
  end

  always_ff @(posedge queue_clock) begin
    if (capture) begin
      queue_weight <= weight_magnitude[LANES-1:1];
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

  // SQUARES
  logic        square_valid;
  logic [30:0] square_real;
  logic [30:0] square_imaginary;
  logic [8:0]  square_index;
  logic        square_clock;

  kerria_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (queue_valid[0] || square_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (square_clock)
  );

  always_ff @(posedge square_clock) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= queue_valid[0];
    end
  end

  // Each square is split into four quarter products, and every copy of the head serves two
  // of them, so each head flop drives the partial products of only nine multiplier bits.
  logic [33:0] head_real_square;
  logic [33:0] head_imaginary_square;

  function automatic logic [33:0] square(logic [16:0] a_low, logic [16:0] a_high, logic [16:0] b_low, logic [16:0] b_high);
    return 34'(a_low[8:0] * b_low[8:0])
         + (34'(a_high[8:0] * b_low[16:9]) << 9)
         + (34'(a_low[16:9] * b_high[8:0]) << 9)
         + (34'(a_high[16:9] * b_high[16:9]) << 18);
  endfunction

  assign head_real_square = square(head_copy[0][16:0], head_copy[1][16:0], head_copy[2][16:0], head_copy[3][16:0]);
  assign head_imaginary_square = square(head_copy[0][33:17], head_copy[1][33:17], head_copy[2][33:17], head_copy[3][33:17]);

  always_ff @(posedge square_clock) begin
    square_real <= head_real_square[30:0];
    square_imaginary <= head_imaginary_square[30:0];
    square_index <= queue_index[0];
  end

  // ROW ACCUMULATION
  logic [34:0] row_sum;
  logic [34:0] row_sum_next;
  logic        row_pending;
  logic [34:0] row_power;
  logic [5:0]  row_antenna;
  logic        row_clock;
  logic        engine_start;

  assign row_sum_next = (square_index[2:0] == 3'd0 ? 35'd0 : row_sum) + 35'(square_real) + 35'(square_imaginary);

  kerria_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (square_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_sum <= row_sum_next;
    if (square_index[2:0] == 3'd7) begin
      row_power <= row_sum_next;
      row_antenna <= square_index[8:3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_pending <= 1'b0;
    end else if (square_valid && square_index[2:0] == 3'd7) begin
      row_pending <= 1'b1;
    end else if (engine_start) begin
      row_pending <= 1'b0;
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
  // Phases 1 to 7 follow the start cycle: limit read (start), dual read and multiplier start (1),
  // multiplies (2 to 5), update (6), dual word write (7).
  logic        engine_busy;
  logic [2:0]  engine_phase;
  logic [5:0]  engine_antenna;
  logic [31:0] power;
  logic [15:0] limit;
  logic        within_limit;
  logic        engine_clock;
  logic        divider_busy;
  logic        divider_last;
  logic        divider_done;
  logic [14:0] divider_quotient;
  logic [5:0]  divider_antenna;
  logic        d_write_now;
  logic        d_write_next;

  assign d_write_now = divider_done && divider_antenna[2:0] == 3'd7;
  assign d_write_next = divider_last && divider_antenna[2:0] == 3'd7;
  assign engine_start = mode == UPDATE && row_pending && !engine_busy && !d_write_now && !d_write_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_busy <= 1'b0;
      engine_phase <= '0;
    end else if (engine_start) begin
      engine_busy <= 1'b1;
      engine_phase <= 3'd1;
    end else if (engine_busy) begin
      engine_busy <= engine_phase != 3'd7;
      engine_phase <= engine_phase + 1'b1;
    end
  end

  logic phase_read;
  logic phase_load;
  logic phase_update;
  logic phase_write;
  logic group_first;
  logic group_last;

  assign group_first = engine_antenna[2:0] == 3'd0;
  assign group_last = engine_antenna[2:0] == 3'd7;
  assign phase_read = engine_busy && engine_phase == 3'd1;
  assign phase_load = engine_busy && engine_phase == 3'd2 && group_first;
  assign phase_update = engine_busy && engine_phase == 3'd6;
  assign phase_write = engine_busy && engine_phase == 3'd7 && group_last;

  kerria_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_start || phase_read),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (engine_clock)
  );

  // limit of this antenna, one-hot field select
  logic [2:0]  prepare_antenna;
  logic [7:0]  antenna_select;
  logic [15:0] limit_field;

  // copies of the update mode for the divider input
  logic [1:0] update_select;

  for (genvar c = 0; c < 2; c++) begin : g_update_select
    (* keep *) always_ff @(posedge clk) begin
      update_select[c] <= mode_next == UPDATE;
    end
  end

  always_comb begin
    antenna_select = 8'd1 << engine_antenna[2:0];
    limit_field = '0;
    for (int k = 0; k < 8; k++) begin
      limit_field = limit_field | ({16{antenna_select[k]}} & ram_read_data[16*k +: 16]);
    end
  end

  always_ff @(posedge engine_clock) begin
    if (engine_start) begin
      engine_antenna <= row_antenna;
      power <= power_next;
    end else begin
      limit <= limit_field;
      within_limit <= power <= {16'd0, limit_field};
    end
  end

  // EXCESS AND CROSS PRODUCTS
  logic [31:0]        worst_power;
  logic [15:0]        worst_limit;
  logic signed [32:0] excess;
  logic signed [48:0] step_product;
  logic signed [48:0] candidate_product;
  logic signed [48:0] worst_product;

  assign excess = $signed({1'b0, power}) - $signed({17'd0, limit_field});

  kerria_power_multiplier u_step_multiplier (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (phase_read),
    .multiplicand (excess),
    .multiplier   (step),
    .product      (step_product)
  );

  kerria_power_multiplier u_candidate_multiplier (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (phase_read),
    .multiplicand ({1'b0, power}),
    .multiplier   (worst_limit),
    .product      (candidate_product)
  );

  kerria_power_multiplier u_worst_multiplier (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (phase_read),
    .multiplicand ({1'b0, worst_power}),
    .multiplier   (limit_field),
    .product      (worst_product)
  );

  // DUAL WORD
  logic [7:0][15:0]   dual_word;
  logic [7:0][15:0]   d_fields;
  logic [15:0]        dual_field;
  logic [7:0]         prepare_select;
  logic [15:0]        prepare_field;
  logic signed [37:0] dual_sum;
  logic [15:0]        dual_next;
  logic               dual_load;

  assign dual_load = phase_load || mode == PREPARE_LOAD;

  // two copies of the load select per field, set a cycle ahead of the load
  logic [15:0] load_select;

  for (genvar c = 0; c < 16; c++) begin : g_load_select
    (* keep *) always_ff @(posedge clk) begin
      load_select[c] <= (phase_read && group_first) || mode_next == PREPARE_LOAD;
    end
  end

  always_comb begin
    prepare_select = 8'd1 << prepare_antenna;
    dual_field = '0;
    prepare_field = '0;
    for (int k = 0; k < 8; k++) begin
      dual_field = dual_field | ({16{antenna_select[k]}} & dual_word[k]);
      prepare_field = prepare_field | ({16{prepare_select[k]}} & dual_word[k]);
    end
  end

  assign dual_sum = $signed({22'd0, dual_field}) + 38'(step_product >>> 12);
  assign dual_next = dual_sum < 0 ? 16'd0 : dual_sum > 38'sd65535 ? 16'hFFFF : dual_sum[15:0];

  for (genvar k = 0; k < 8; k++) begin : g_dual_field
    logic dual_clock;
    logic d_clock;

    kerria_clock_gate u_dual_gate (
      .clk       (clk),
      .enable    (dual_load || (phase_update && antenna_select[k])),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (dual_clock)
    );

    logic [15:0] dual;
    logic [15:0] d;

    always_ff @(posedge dual_clock) begin
      for (int i = 0; i < 16; i++) begin
        dual[i] <= load_select[2 * k + i / 8] ? ram_read_data[16 * k + i] : dual_next[i];
      end
    end

    assign dual_word[k] = dual;

    kerria_clock_gate u_d_gate (
      .clk       (clk),
      .enable    (divider_done && divider_antenna[2:0] == 3'(k)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (d_clock)
    );

    always_ff @(posedge d_clock) begin
      d <= {1'b0, divider_quotient};
    end

    assign d_fields[k] = d;
  end

  // WORST ANTENNA AND LIMIT CHECK
  logic worst_clock;

  kerria_clock_gate u_worst_gate (
    .clk       (clk),
    .enable    (phase_update),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (worst_clock)
  );

  always_ff @(posedge worst_clock) begin
    if (engine_antenna == 6'd0 || candidate_product > worst_product) begin
      worst_power <= power;
      worst_limit <= limit;
    end
    all_within_limits <= (engine_antenna == 6'd0 || all_within_limits) && within_limit;
  end

  // DIVIDER
  logic        divider_start;
  logic [15:0] divider_dual;
  logic        prepare_divide;

  assign prepare_divide = mode == PREPARE_DIVIDE && !divider_busy && !d_write_now;
  assign divider_start = (mode == UPDATE && phase_update) || prepare_divide;
  assign divider_dual[7:0] = update_select[0] ? dual_next[7:0] : prepare_field[7:0];
  assign divider_dual[15:8] = update_select[1] ? dual_next[15:8] : prepare_field[15:8];

  kerria_power_divider u_divider (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (divider_start),
    .dual      (divider_dual),
    .busy      (divider_busy),
    .last_step (divider_last),
    .done      (divider_done),
    .quotient  (divider_quotient)
  );

  // COMMAND SEQUENCE
  logic [7:0] clear_address;
  logic [2:0] prepare_group;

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
      PREPARE_DIVIDE: if (d_write_now) mode_next = prepare_group == 3'd7 ? IDLE : PREPARE_READ;
      UPDATE: if (d_write_now && divider_antenna == 6'd63) mode_next = IDLE;
      default: mode_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= IDLE;
      clear_address <= '0;
      prepare_group <= '0;
      prepare_antenna <= '0;
      clear_done <= 1'b0;
      prepare_done <= 1'b0;
      update_done <= 1'b0;
    end else begin
      mode <= mode_next;
      clear_done <= mode == CLEAR && mode_next == IDLE;
      prepare_done <= mode == PREPARE_DIVIDE && mode_next == IDLE;
      update_done <= mode == UPDATE && mode_next == IDLE;
      clear_address <= mode == CLEAR ? clear_address + 1'b1 : '0;
      if (mode == IDLE) begin
        prepare_group <= '0;
      end else if (mode == PREPARE_LIMITS || (mode == PREPARE_DIVIDE && d_write_now)) begin
        prepare_group <= prepare_group + 1'b1;
      end
      if (mode == PREPARE_LOAD) begin
        prepare_antenna <= '0;
      end else if (prepare_divide) begin
        prepare_antenna <= prepare_antenna + 1'b1;
      end
    end
  end

  assign limit_group = prepare_group;

  always_ff @(posedge clk) begin
    if (divider_start) divider_antenna <= mode == UPDATE ? engine_antenna : {prepare_group, prepare_antenna};
  end

  // RAM REQUESTS
  // The sources below never overlap: the engine holds its start off around a d word write,
  // and the sequencer fetches d words only while the unit is idle.
  logic [127:0] d_write_word;

  always_comb begin
    d_write_word = d_fields;
    d_write_word[127:112] = {1'b0, divider_quotient};
  end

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
        ram_write_data[i] = d_write_word[i];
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
    if (engine_start) begin
      ram_enable = 1'b1;
      ram_address = LIMIT_BASE + 8'(row_antenna[5:3]);
    end
    if (phase_read && group_first) begin
      ram_enable = 1'b1;
      ram_address = {subband, engine_antenna[5:3]};
    end
    if (phase_write) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = {subband, engine_antenna[5:3]};
    end
    if (d_write_now) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = D_BASE + 8'(divider_antenna[5:3]);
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

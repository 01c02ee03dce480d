// Subband loop, pass schedule and per-lane operand selection of the precoder.
module kerria_sequencer
  import kerria_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  // REGISTER FILE
  input  logic [3:0]                         iteration_cap,
  input  logic [31:0]                        rho,
  input  logic [15:0]                        step,
  input  logic [5:0]                         limit_exponent,
  input  logic                               clear_duals_request,
  output logic                               clear_duals_done,
  output logic                               busy,
  output logic                               duals_ready,
  output logic                               last_converged,
  output logic [3:0]                         last_iterations,
  output logic [4:0]                         last_subband,
  output logic                               subband_done,

  // INGRESS
  input  logic                               bank_ready,
  input  logic                               bank_index,
  input  logic [4:0]                         bank_subband,
  input  logic [4:0]                         bank_exponent,
  output logic                               bank_take,
  output logic                               bank_release,
  output logic                               channel_read,
  output logic [7:0]                         channel_address,
  input  logic [127:0]                       channel_word,

  // LATCHED SUBBAND PARAMETERS
  output logic [4:0]                         current_subband,
  output logic [4:0]                         current_exponent,
  output logic [15:0]                        current_step,
  output logic [5:0]                         current_limit_exponent,
  output logic [1:0][31:0]                   current_rho,   // two copies, half the holds each

  // POWER UNIT
  output logic                               clear_start,
  input  logic                               clear_done,
  output logic                               prepare_start,
  input  logic                               prepare_done,
  output logic                               d_fetch,
  output logic [2:0]                         d_fetch_group,
  input  logic [127:0]                       d_word,
  output logic                               update_start,
  output logic signed [7:0]                  weight_exponent,
  output logic [LANES-1:0]                   weight_valid,
  output logic [LANES-1:0][8:0]              weight_index,
  input  logic                               update_done,
  input  logic                               all_within_limits,
  output logic                               scale_start,
  input  logic                               scale_done,
  input  logic [15:0]                        scale_mantissa,
  input  logic [4:0]                         scale_shift,

  // INVERSION UNIT
  output logic                               gram_start,
  input  logic [5:0]                         gram_shift,
  input  logic                               gram_shift_valid,
  output logic                               inversion_start,
  input  logic                               gram_done,
  input  logic                               inversion_done,
  input  logic [5:0]                         inverse_shift,
  input  logic [LANES-1:0][31:0]             inversion_operand_a,
  input  logic [LANES-1:0][31:0]             inversion_operand_b,
  input  logic [LANES-1:0]                   inversion_issue,
  input  logic [LANES-1:0]                   inversion_first,
  input  logic [LANES-1:0]                   inversion_last,
  input  logic [LANES-1:0]                   inversion_conj_a,
  input  logic [LANES-1:0]                   inversion_conj_b,
  input  logic [LANES-1:0]                   inversion_negate,
  input  logic [LANES-1:0][5:0]              inversion_shift,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]    inversion_tag,
  output logic [LANES-1:0][1:0][35:0]        inverse_select,   // one-hot triangle slot, a copy per part
  input  logic [LANES-1:0][31:0]             inverse_data,

  // QUANTIZER AND EGRESS
  output logic                               quantizer_start,
  output logic signed [7:0]                  block_shift,
  output logic [LANES-1:0]                   product_valid,
  output logic [LANES-1:0][8:0]              product_index,
  input  logic                               quantizer_done,
  input  logic                               egress_empty,

  // LANES
  output logic [LANES-1:0][31:0]             lane_operand_a,
  output logic [LANES-1:0][31:0]             lane_operand_b,
  output logic [LANES-1:0]                   lane_issue,
  output logic [LANES-1:0]                   lane_first,
  output logic [LANES-1:0]                   lane_last,
  output logic [LANES-1:0]                   lane_conj_a,
  output logic [LANES-1:0]                   lane_conj_b,
  output logic [LANES-1:0]                   lane_negate,
  output logic [LANES-1:0][5:0]              lane_shift,
  output logic [LANES-1:0][TAG_WIDTH-1:0]    lane_tag,
  input  logic [LANES-1:0][31:0]             lane_result,
  input  logic [LANES-1:0]                   lane_result_valid,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]    lane_result_tag,
  input  logic [LANES-1:0]                   lane_sum_valid,
  input  logic [LANES-1:0][TAG_WIDTH-1:0]    lane_sum_tag
);

  // SCHEDULE SIZES
  localparam int BLOCK_GROUPS = (10 + LANES - 1) / LANES;       // groups of a diagonal block
  localparam int HELD_BLOCK_GROUPS = (4 + LANES - 1) / LANES;   // those that hold its diagonal
  localparam int HELD_GROUPS = 2 * HELD_BLOCK_GROUPS;
  localparam int REST_GROUPS = BLOCK_GROUPS - HELD_BLOCK_GROUPS;
  localparam int GRAM_GROUPS = 2 * BLOCK_GROUPS + (16 + LANES - 1) / LANES;
  localparam int SCALE_STEPS = (LAYERS + LANES - 1) / LANES;
  localparam int HIGH_LANE = LANES >= 4 ? 2 : 1;                // weighting lane of sample 2
  localparam int HIGH_MARK = LANES >= 4 ? 0 : 2;                // lane whose result ends a word
  localparam int WORD_LANE = LANES >= 4 ? 0 : 1;                // a result in both halves of a word
  localparam int ENTRY_WIDTH = 14;

  // Gram group table, one entry per (group, lane): {valid, held, qc, qw, i % 4, j % 4, slot}
  function automatic int triangle_slot(int row, int column);
    int low;
    int high;
    low = row < column ? row : column;
    high = row < column ? column : row;
    return 8 * low - (low * (low - 1)) / 2 + (high - low);
  endfunction

  function automatic logic [GRAM_GROUPS*LANES*ENTRY_WIDTH-1:0] gram_table_build();
    logic [GRAM_GROUPS*LANES*ENTRY_WIDTH-1:0] table_bits;
    int block;
    int start;
    int index;
    int i;
    int j;
    int slot;
    logic valid;
    table_bits = '0;
    for (int group = 0; group < GRAM_GROUPS; group++) begin
      if (group < HELD_GROUPS) begin
        block = group % 2;
        start = LANES * (group / 2);
      end else if (group < HELD_GROUPS + REST_GROUPS) begin
        block = 0;
        start = LANES * (group - HELD_GROUPS + HELD_BLOCK_GROUPS);
      end else if (group < 2 * BLOCK_GROUPS) begin
        block = 1;
        start = LANES * (group - HELD_GROUPS - REST_GROUPS + HELD_BLOCK_GROUPS);
      end else begin
        block = 2;
        start = LANES * (group - 2 * BLOCK_GROUPS);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        index = start + lane;
        i = 0;
        j = 0;
        if (block == 2) begin
          valid = index < 16;
          i = index / 4;
          j = 4 + index % 4;
        end else begin
          valid = index < 10;
          case (index)
            0: begin i = 0; j = 0; end
            1: begin i = 1; j = 1; end
            2: begin i = 2; j = 2; end
            3: begin i = 3; j = 3; end
            4: begin i = 0; j = 1; end
            5: begin i = 0; j = 2; end
            6: begin i = 0; j = 3; end
            7: begin i = 1; j = 2; end
            8: begin i = 1; j = 3; end
            9: begin i = 2; j = 3; end
            default: begin i = 0; j = 0; end
          endcase
          i = i + 4 * block;
          j = j + 4 * block;
        end
        slot = 8 * i - (i * (i - 1)) / 2 + (j - i);
        table_bits[(group * LANES + lane) * ENTRY_WIDTH +: ENTRY_WIDTH] = {
          valid,
          group < HELD_GROUPS ? 1'b1 : 1'b0,
          block == 1 ? 1'b1 : 1'b0,
          block != 0 ? 1'b1 : 1'b0,
          2'(i % 4),
          2'(j % 4),
          6'(slot)
        };
      end
    end
    return table_bits;
  endfunction

  localparam logic [GRAM_GROUPS*LANES*ENTRY_WIDTH-1:0] GRAM_TABLE = gram_table_build();

  // STATES
  typedef enum logic [4:0] {
    ST_CLEAR,
    ST_CLEAR_WAIT,
    ST_CLEAR_END,
    ST_IDLE,
    ST_PREPARE_WAIT,
    ST_WEIGHTING,
    ST_WEIGHTING_DRAIN,
    ST_GRAM,
    ST_GRAM_WAIT,
    ST_INVERSION,
    ST_WEIGHTS,
    ST_UPDATE_WAIT,
    ST_SCALE_WAIT,
    ST_EGRESS_WAIT,
    ST_SCALING,
    ST_QUANTIZE_WAIT,
    ST_FINISH
  } state_t;

  (* fsm_encoding = "none" *) state_t state;
  state_t state_next;

  // PASS COUNTERS
  logic [6:0] word;                                 // weighting: channel word 2a + q
  logic       word_half;                            // weighting at three lanes: samples 2 and 3
  logic       word_end;                             // last cycle of a channel word
  logic [3:0] group;                                // Gram group
  logic [3:0] group_next;
  logic [5:0] antenna;                              // Gram and scaling antenna
  logic [8:0] base;                                 // weights: first output of the round
  logic [2:0] term;                                 // weights: row i of the round
  logic [$clog2(SCALE_STEPS+1)-1:0] scale_step;     // scaling: part of the row
  logic [3:0] iterations;
  logic       converged;
  logic       preloaded;
  logic [5:0] pending_row;
  logic       pending_high;

  // LATCHED PARAMETERS
  logic [3:0] cap;
  logic       bank;
  logic [15:0] scale_factor;
  logic [4:0]  scale_exponent;

  // WEIGHTED AND WORK RAM PORTS
  logic        weighted_read;
  logic [6:0]  weighted_address;
  logic [63:0] weighted0_write_data;
  logic [63:0] weighted1_write_data;
  logic [63:0] weighted0_read_data;
  logic [63:0] weighted1_read_data;
  logic        work_enable;
  logic        work_write;
  logic [5:0]  work_address;
  logic [255:0] work_write_data;
  logic [255:0] work_read_data;

  // RESULT PHASES
  logic        take;
  logic        weighted_low_result;
  logic        weighted_high_result;
  logic [6:0]  weighted_result_address;
  logic        weighting_output;
  logic        weights_output;
  logic        scaling_output;

  // GRAM GROUP OF THIS CYCLE
  logic [LANES-1:0][ENTRY_WIDTH-1:0] gram_lane;
  logic        gram_held;
  logic        gram_qc;
  logic        gram_qw;
  logic        gram_stall;
  logic        gram_issue;
  (* keep *) logic [4:0] gram_pass;               // state is ST_GRAM

  // The entry of the next group is registered. Read from the group count itself, the table
  // becomes a ROM whose address register synthesis moves to its outputs.
  assign group_next = gram_pass[1] ? (gram_issue && antenna == 6'd63 ? group + 4'd1 : group)
                    : state == ST_SCALING ? group : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      group <= '0;
      gram_lane <= GRAM_TABLE[0 +: LANES * ENTRY_WIDTH];
    end else begin
      group <= group_next;
      gram_lane <= GRAM_TABLE[int'(group_next) * LANES * ENTRY_WIDTH +: LANES * ENTRY_WIDTH];
    end
  end

  assign gram_held = gram_lane[0][12];
  assign gram_qc = gram_lane[0][11];
  assign gram_qw = gram_lane[0][10];
  // The last term of a group that is not held waits until g is known, because its sum is
  // normalized with g as it leaves the lane.
  assign gram_stall = antenna == 6'd63 && !gram_held && !gram_shift_valid;
  assign gram_issue = gram_pass[1] && !gram_stall;

  // WEIGHTS ROUND GEOMETRY
  logic [2:0] term_next;
  logic [8:0] base_next;

  assign term_next = state == ST_WEIGHTS ? term + 3'd1 : 3'd0;
  assign base_next = state != ST_WEIGHTS ? 9'd0 : term == 3'd7 ? base + 9'(LANES) : base;

  logic [9:0] round_last;
  logic [9:0] next_round_last;
  logic       round_final;
  logic       next_row_new;
  logic [5:0] next_row;

  assign round_last = 10'(base) + 10'(LANES - 1);
  assign next_round_last = 10'(base) + 10'(2 * LANES - 1);
  assign round_final = 10'(base) + 10'(LANES) >= 10'd512;
  assign next_row = next_round_last >= 10'd512 ? 6'd63 : next_round_last[8:3];
  assign next_row_new = !round_final && next_row != (round_last >= 10'd512 ? 6'd63 : round_last[8:3]);

  logic weights_read_low;
  logic weights_read_high;
  logic preload_read;

  assign weights_read_low = state == ST_WEIGHTS && term == 3'd4 && next_row_new;
  assign weights_read_high = state == ST_WEIGHTS && term == 3'd0 && pending_high;
  assign preload_read = state == ST_GRAM_WAIT && !preloaded;

  // STATE MACHINE
  logic loop_exit;

  assign word_end = LANES >= 4 || word_half;

  assign loop_exit = all_within_limits || iterations + 4'd1 >= cap;

  always_comb begin
    state_next = state;
    case (state)
      ST_CLEAR:
        state_next = ST_CLEAR_WAIT;
      ST_CLEAR_WAIT:
        if (clear_done) state_next = ST_CLEAR_END;
      ST_CLEAR_END:
        state_next = ST_IDLE;
      ST_IDLE:
        if (clear_duals_request) state_next = ST_CLEAR;
        else if (bank_ready) state_next = ST_PREPARE_WAIT;
      ST_PREPARE_WAIT:
        if (prepare_done) state_next = ST_WEIGHTING;
      ST_WEIGHTING:
        if (word == 7'd127 && word_end) state_next = ST_WEIGHTING_DRAIN;
      ST_WEIGHTING_DRAIN:
        if (weighted_high_result && weighted_result_address == 7'd127) state_next = ST_GRAM;
      ST_GRAM:
        if (gram_issue && antenna == 6'd63 && int'(group) == GRAM_GROUPS - 1) state_next = ST_GRAM_WAIT;
      ST_GRAM_WAIT:
        if (gram_done) state_next = ST_INVERSION;
      ST_INVERSION:
        if (inversion_done) state_next = ST_WEIGHTS;
      ST_WEIGHTS:
        if (term == 3'd7 && round_final) state_next = ST_UPDATE_WAIT;
      ST_UPDATE_WAIT:
        if (update_done && loop_exit) state_next = ST_SCALE_WAIT;
        else if (update_done) state_next = ST_WEIGHTING;
      ST_SCALE_WAIT:
        if (scale_done) state_next = ST_EGRESS_WAIT;
      ST_EGRESS_WAIT:
        if (egress_empty) state_next = ST_SCALING;
      ST_SCALING:
        if (antenna == 6'd63 && int'(scale_step) == SCALE_STEPS - 1) state_next = ST_QUANTIZE_WAIT;
      ST_QUANTIZE_WAIT:
        if (quantizer_done) state_next = ST_FINISH;
      ST_FINISH:
        state_next = ST_IDLE;
      default:
        state_next = ST_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ST_CLEAR;
    end else begin
      state <= state_next;
    end
  end

  // The Gram state reaches both RAM addresses, the pass counters and the issue of every lane,
  // so copies 0, 3 and 4 serve slices of the channel address, copy 1 the issue and the
  // counters and copy 2 the weighted-channel address.
  for (genvar c = 0; c < 5; c++) begin : g_gram_pass
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        gram_pass[c] <= 1'b0;
      end else begin
        gram_pass[c] <= state_next == ST_GRAM;
      end
    end
  end

  // HANDSHAKE PULSES
  // The ingress takes a bank as the limits are prepared and releases it as scaling starts,
  // so each pair shares one register.
  assign bank_take = prepare_start;
  assign bank_release = scale_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_start <= 1'b0;
      clear_duals_done <= 1'b0;
      prepare_start <= 1'b0;
      gram_start <= 1'b0;
      inversion_start <= 1'b0;
      update_start <= 1'b0;
      scale_start <= 1'b0;
      quantizer_start <= 1'b0;
      subband_done <= 1'b0;
    end else begin
      clear_start <= state == ST_CLEAR;
      clear_duals_done <= state == ST_CLEAR_WAIT && clear_done;
      prepare_start <= take;
      gram_start <= state == ST_WEIGHTING_DRAIN && state_next == ST_GRAM;
      inversion_start <= state == ST_GRAM_WAIT && gram_done;
      update_start <= state == ST_INVERSION && inversion_done;
      scale_start <= state == ST_UPDATE_WAIT && state_next == ST_SCALE_WAIT;
      quantizer_start <= state == ST_EGRESS_WAIT && egress_empty;
      subband_done <= state == ST_QUANTIZE_WAIT && quantizer_done;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      duals_ready <= 1'b0;
      iterations <= '0;
      converged <= 1'b0;
    end else begin
      busy <= state_next != ST_IDLE;
      if (state == ST_CLEAR) begin
        duals_ready <= 1'b0;
      end else if (state == ST_CLEAR_WAIT && clear_done) begin
        duals_ready <= 1'b1;
      end
      if (state == ST_IDLE) begin
        iterations <= '0;
      end else if (state == ST_UPDATE_WAIT && update_done) begin
        iterations <= iterations + 4'd1;
        converged <= all_within_limits;
      end
    end
  end

  logic status_clock;

  kerria_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (subband_done),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (status_clock)
  );

  // Loaded in the cycle of subband_done, so the fields change together with SUBBAND_COUNT
  always_ff @(posedge status_clock) begin
    if (reset) begin
      last_converged <= 1'b0;
      last_iterations <= '0;
      last_subband <= '0;
    end else begin
      last_converged <= converged;
      last_iterations <= iterations;
      last_subband <= current_subband;
    end
  end

  // SUBBAND PARAMETER LATCH
  logic parameter_clock;

  assign take = state == ST_IDLE && state_next == ST_PREPARE_WAIT;

  kerria_clock_gate u_parameter_gate (
    .clk       (clk),
    .enable    (take),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (parameter_clock)
  );

  // rho feeds the real part adder of every hold, 36 loads on its low bits at three lanes, so it
  // is latched twice and each copy serves half of the holds.
  (* keep *) logic [1:0][31:0] rho_copy;

  assign current_rho = rho_copy;

  always_ff @(posedge parameter_clock) begin
    cap <= iteration_cap;
    rho_copy <= {2{rho}};
    current_step <= step;
    current_limit_exponent <= limit_exponent;
    current_subband <= bank_subband;
    current_exponent <= bank_exponent;
    bank <= bank_index;
  end

  // SCALE FACTOR LATCH
  logic scale_clock;

  kerria_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (state == ST_SCALE_WAIT && scale_done),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale_factor <= scale_mantissa;
    scale_exponent <= scale_shift;
  end

  // Ew = f - g - 21 and B = 1 + e - cs - Ew, both held by their sources while used
  assign weight_exponent = 8'(signed'({2'b00, inverse_shift})) - 8'(signed'({2'b00, gram_shift})) - 8'sd21;
  assign block_shift = 8'sd1 + 8'(signed'({3'b000, current_exponent})) - 8'(signed'({3'b000, scale_exponent})) - weight_exponent;

  // PASS COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      word <= '0;
      word_half <= 1'b0;
      antenna <= '0;
      base <= '0;
      term <= '0;
      scale_step <= '0;
      preloaded <= 1'b0;
      pending_row <= '0;
      pending_high <= 1'b0;
    end else begin
      if (state == ST_WEIGHTING) begin
        word_half <= !word_end;
        if (word_end) begin
          word <= word + 7'd1;
        end
      end else begin
        word <= '0;
        word_half <= 1'b0;
      end

      if (gram_pass[1]) begin
        if (gram_issue && antenna == 6'd63) begin
          antenna <= '0;
        end else if (gram_issue) begin
          antenna <= antenna + 6'd1;
        end
      end else if (state == ST_SCALING) begin
        if (int'(scale_step) == SCALE_STEPS - 1) begin
          scale_step <= '0;
          antenna <= antenna + 6'd1;
        end else begin
          scale_step <= scale_step + 1'b1;
        end
      end else begin
        antenna <= '0;
        scale_step <= '0;
      end

      term <= term_next;
      base <= base_next;

      if (preload_read) begin
        preloaded <= 1'b1;
      end else if (state == ST_WEIGHTS) begin
        preloaded <= 1'b0;
      end

      if (preload_read) begin
        pending_row <= '0;
        pending_high <= 1'b1;
      end else if (weights_read_low) begin
        pending_row <= next_row;
        pending_high <= 1'b1;
      end else if (weights_read_high) begin
        pending_high <= 1'b0;
      end
    end
  end

  // The slot decode of the weights pass reads term and the low bits of base in every lane,
  // so each pair of lanes decodes its own copy of them.
  localparam int ROUND_COPIES = (LANES + 1) / 2;

  (* keep *) logic [ROUND_COPIES-1:0][2:0] term_copy;
  (* keep *) logic [ROUND_COPIES-1:0][2:0] base_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_copy <= '0;
      base_copy <= '0;
    end else begin
      term_copy <= {ROUND_COPIES{term_next}};
      base_copy <= {ROUND_COPIES{base_next[2:0]}};
    end
  end

  // Each pair of lanes decodes the pass from its own copy of the state, and each held row
  // ring is cleared by its own copy, to keep every state flop within 24 loads.
  (* keep *) logic [ROUND_COPIES-1:0][2:0] lane_pass;    // weighting, weights, scaling
  (* keep *) logic [1:0][1:0] ring_pass;                  // weights, one per held row and half

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_pass <= '0;
    end else begin
      lane_pass <= {ROUND_COPIES{state_next == ST_SCALING, state_next == ST_WEIGHTS, state_next == ST_WEIGHTING}};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_ring_pass
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        ring_pass[c / 2][c % 2] <= 1'b0;
      end else begin
        ring_pass[c / 2][c % 2] <= state_next == ST_WEIGHTS;
      end
    end
  end

  // ISSUE STAGE
  // Operand selects are one-hot and registered per lane, with one copy for each 16-bit half
  // of the operand, so that no select register reaches more than 16 multiplexer legs.
  logic issue_active;
  logic issue_tail;
  logic issue_clock;

  assign issue_active = state == ST_WEIGHTING || state == ST_GRAM || state == ST_WEIGHTS || state == ST_SCALING || inversion_start || (state == ST_INVERSION && inversion_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_tail <= 1'b0;
    end else begin
      issue_tail <= issue_active;
    end
  end

  kerria_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue_active || issue_tail),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (issue_clock)
  );

  logic [LANES-1:0]                  next_issue;
  logic [LANES-1:0]                  next_first;
  logic [LANES-1:0]                  next_last;
  logic [LANES-1:0]                  next_conj_a;
  logic [LANES-1:0][5:0]             next_shift;
  logic [LANES-1:0][TAG_WIDTH-1:0]   next_tag;
  logic [LANES-1:0]                  next_inversion;
  logic [LANES-1:0][3:0]             next_a_channel;
  logic [LANES-1:0][1:0]             next_a_row;
  logic [LANES-1:0][SCALE_STEPS-1:0] next_a_work;
  logic [LANES-1:0][3:0]             next_b_weighted;
  logic [LANES-1:0]                  next_b_scalar;
  logic [LANES-1:0]                  next_b_inverse;
  logic [LANES-1:0][35:0]            next_inverse_select;
  logic [LANES-1:0]                  next_conj_b;
  logic [7:0]                        next_scalar_d;
  logic                              next_scalar_c;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [9:0] output_index;
      logic [2:0] row;
      logic [2:0] column;
      logic [3:0] work_sample;
      int         channel_sample;
      output_index = 10'(base) + 10'(l);
      row = term_copy[l / 2];
      column = base_copy[l / 2] + 3'(l);
      work_sample = 4'(int'(scale_step) * LANES + l);
      channel_sample = l + int'(word_half);
      next_issue[l] = 1'b0;
      next_first[l] = 1'b0;
      next_last[l] = 1'b0;
      next_conj_a[l] = 1'b0;
      next_shift[l] = '0;
      next_tag[l] = '0;
      next_inversion[l] = state == ST_INVERSION && !inversion_done;
      next_a_channel[l] = '0;
      next_a_row[l] = '0;
      next_a_work[l] = '0;
      next_b_weighted[l] = '0;
      next_b_scalar[l] = 1'b0;
      next_b_inverse[l] = 1'b0;
      next_inverse_select[l] = '0;
      next_conj_b[l] = 1'b0;
      // At three lanes a word takes two cycles. Lanes 0 and 1 take samples 0 and 1, then
      // lanes 1 and 2 take samples 2 and 3, so that lane 0 and lane 2 mark the two halves.
      if (lane_pass[l / 2][0] && channel_sample < 4
          && (LANES >= 4 || channel_sample / 2 == int'(word_half))) begin
        next_issue[l] = 1'b1;
        next_first[l] = 1'b1;
        next_last[l] = 1'b1;
        next_shift[l] = 6'd15;
        next_tag[l] = {word[6], 1'b0, word[5:0]};
        next_a_channel[l][channel_sample % 4] = 1'b1;
        next_b_scalar[l] = 1'b1;
      end
      if (gram_issue && gram_lane[l][13]) begin
        next_issue[l] = 1'b1;
        next_first[l] = antenna == 6'd0;
        next_last[l] = antenna == 6'd63;
        next_conj_a[l] = 1'b1;
        next_shift[l] = gram_held ? 6'd0 : gram_shift;
        next_tag[l] = {gram_held, 1'b1, gram_lane[l][5:0]};
        next_a_channel[l][gram_lane[l][9:8]] = 1'b1;
        next_b_weighted[l][gram_lane[l][7:6]] = 1'b1;
      end
      if (lane_pass[l / 2][1] && output_index < 10'd512) begin
        next_issue[l] = 1'b1;
        next_first[l] = row == 3'd0;
        next_last[l] = row == 3'd7;
        next_shift[l] = 6'd15;
        next_a_row[l][output_index[3]] = 1'b1;
        next_b_inverse[l] = 1'b1;
        // Ainv is stored as its upper triangle, so a row below the diagonal reads the
        // mirrored entry and the lane conjugates it.
        next_inverse_select[l][triangle_slot(int'(row), int'(column))] = 1'b1;
        next_conj_b[l] = row > column;
      end
      if (lane_pass[l / 2][2] && work_sample < 4'd8) begin
        next_issue[l] = 1'b1;
        next_first[l] = 1'b1;
        next_last[l] = 1'b1;
        // Three steps take tag[6] as the second step bit. The inversion unit reads tag[6]
        // only in a Gram pass, so it takes no scaling sum for a Gram entry.
        next_tag[l] = {scale_step[0], SCALE_STEPS > 2 ? scale_step[1] : 1'b0, antenna};
        for (int s = 0; s < SCALE_STEPS; s++) begin
          next_a_work[l][s] = int'(scale_step) == s;
        end
        next_b_scalar[l] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      next_scalar_d[k] = state == ST_WEIGHTING && int'(word[3:1]) == k;
    end
    next_scalar_c = state == ST_SCALING;
  end

  // Lane control and select registers (cycle 1)
  logic [LANES-1:0]                  issue_q;
  logic [LANES-1:0]                  first_q;
  logic [LANES-1:0]                  last_q;
  logic [LANES-1:0]                  conj_a_q;
  logic [LANES-1:0]                  conj_b_q;
  logic [LANES-1:0][5:0]             shift_q;
  logic [LANES-1:0][TAG_WIDTH-1:0]   tag_q;
  (* keep *) logic [LANES-1:0]       inversion_control_q;
  (* keep *) logic [LANES-1:0]       inversion_a_low_q;
  (* keep *) logic [LANES-1:0]       inversion_a_high_q;
  (* keep *) logic [LANES-1:0]       inversion_b_low_q;
  (* keep *) logic [LANES-1:0]       inversion_b_high_q;
  (* keep *) logic [LANES-1:0][3:0]  a_channel_low_q;
  (* keep *) logic [LANES-1:0][3:0]  a_channel_high_q;
  (* keep *) logic [LANES-1:0][1:0]  a_row_low_q;
  (* keep *) logic [LANES-1:0][1:0]  a_row_high_q;
  (* keep *) logic [LANES-1:0][SCALE_STEPS-1:0] a_work_low_q;
  (* keep *) logic [LANES-1:0][SCALE_STEPS-1:0] a_work_high_q;
  (* keep *) logic [LANES-1:0][3:0]  b_weighted_low_q;
  (* keep *) logic [LANES-1:0][3:0]  b_weighted_high_q;
  (* keep *) logic [LANES-1:0]       b_scalar_q;
  (* keep *) logic [LANES-1:0]       b_inverse_low_q;
  (* keep *) logic [LANES-1:0]       b_inverse_high_q;
  logic [7:0]                        scalar_d_q;
  logic                              scalar_c_q;

  always_ff @(posedge issue_clock) begin
    if (reset) begin
      issue_q <= '0;
      first_q <= '0;
      last_q <= '0;
      conj_a_q <= '0;
      shift_q <= '0;
      tag_q <= '0;
      inversion_control_q <= '0;
      inversion_a_low_q <= '0;
      inversion_a_high_q <= '0;
      inversion_b_low_q <= '0;
      inversion_b_high_q <= '0;
      a_channel_low_q <= '0;
      a_channel_high_q <= '0;
      a_row_low_q <= '0;
      a_row_high_q <= '0;
      a_work_low_q <= '0;
      a_work_high_q <= '0;
      b_weighted_low_q <= '0;
      b_weighted_high_q <= '0;
      b_scalar_q <= '0;
      b_inverse_low_q <= '0;
      b_inverse_high_q <= '0;
      conj_b_q <= '0;
      scalar_d_q <= '0;
      scalar_c_q <= 1'b0;
    end else begin
      issue_q <= next_issue;
      first_q <= next_first;
      last_q <= next_last;
      conj_a_q <= next_conj_a;
      shift_q <= next_shift;
      tag_q <= next_tag;
      inversion_control_q <= next_inversion;
      inversion_a_low_q <= next_inversion;
      inversion_a_high_q <= next_inversion;
      inversion_b_low_q <= next_inversion;
      inversion_b_high_q <= next_inversion;
      a_channel_low_q <= next_a_channel;
      a_channel_high_q <= next_a_channel;
      a_row_low_q <= next_a_row;
      a_row_high_q <= next_a_row;
      a_work_low_q <= next_a_work;
      a_work_high_q <= next_a_work;
      b_weighted_low_q <= next_b_weighted;
      b_weighted_high_q <= next_b_weighted;
      b_scalar_q <= next_b_scalar;
      b_inverse_low_q <= next_b_inverse;
      b_inverse_high_q <= next_b_inverse;
      conj_b_q <= next_conj_b;
      scalar_d_q <= next_scalar_d;
      scalar_c_q <= next_scalar_c;
    end
  end

  // INVERSE READ SELECTS
  // Lane l reads only the slots of its own output columns, so only those selects get a
  // register, and each gets one copy per part of the entry.
  function automatic logic [LANES-1:0][35:0] readable_slots();
    logic [LANES-1:0][35:0] readable;
    readable = '0;
    for (int round_base = 0; round_base < 512; round_base += LANES) begin
      for (int l = 0; l < LANES; l++) begin
        if (round_base + l < 512) begin
          for (int row = 0; row < 8; row++) begin
            readable[l][triangle_slot(row, (round_base + l) % 8)] = 1'b1;
          end
        end
      end
    end
    return readable;
  endfunction

  localparam logic [LANES-1:0][35:0] READABLE = readable_slots();

  for (genvar l = 0; l < LANES; l++) begin : g_inverse
    for (genvar s = 0; s < 36; s++) begin : g_slot
      if (READABLE[l][s]) begin : g_read
        for (genvar part = 0; part < 2; part++) begin : g_part
          logic select;

          (* keep *) always_ff @(posedge issue_clock) begin
            if (reset) begin
              select <= 1'b0;
            end else begin
              select <= next_inverse_select[l][s];
            end
          end

          assign inverse_select[l][part][s] = select;
        end
      end else begin : g_unread
        assign inverse_select[l][0][s] = 1'b0;
        assign inverse_select[l][1][s] = 1'b0;
      end
    end
  end

  // WEIGHTS PASS ROW REGISTERS
  // Two Hw rows are held, one per antenna parity. The low half of a new row is read in term 4
  // of the round before its first use and the high half in term 0 of that round, which is the
  // latest point that keeps the previous row of the same parity intact for the terms still
  // reading it.
  logic [1:0] load_low_q;
  logic [1:0] load_high_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_low_q <= '0;
      load_high_q <= '0;
    end else begin
      load_low_q[0] <= (preload_read) || (weights_read_low && !next_row[0]);
      load_low_q[1] <= weights_read_low && next_row[0];
      load_high_q[0] <= weights_read_high && !pending_row[0];
      load_high_q[1] <= weights_read_high && pending_row[0];
    end
  end

  logic [1:0][7:0][31:0] row_sample;

  for (genvar p = 0; p < 2; p++) begin : g_row
    logic low_clock;
    logic high_clock;

    kerria_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (load_low_q[p]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (low_clock)
    );

    kerria_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (load_high_q[p]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (high_clock)
    );

    logic [127:0] low_half;
    logic [127:0] high_half;

    always_ff @(posedge low_clock) begin
      low_half <= {weighted1_read_data, weighted0_read_data};
    end

    always_ff @(posedge high_clock) begin
      high_half <= {weighted1_read_data, weighted0_read_data};
    end

    assign row_sample[p] = {high_half, low_half};
  end

  // Column Hw(a, i) of both held rows, taken with a one-hot term ring (one copy per row and half)
  (* keep *) logic [1:0][1:0][7:0] term_ring;
  logic [1:0][31:0] column_q;
  logic column_clock;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int h = 0; h < 2; h++) begin
        if (!ring_pass[p][h]) begin
          term_ring[p][h] <= 8'b0000_0001;
        end else begin
          term_ring[p][h] <= {term_ring[p][h][6:0], term_ring[p][h][7]};
        end
      end
    end
  end

  kerria_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (state == ST_WEIGHTS),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (column_clock)
  );

  always_ff @(posedge column_clock) begin
    for (int p = 0; p < 2; p++) begin
      logic [15:0] low;
      logic [15:0] high;
      low = '0;
      high = '0;
      for (int t = 0; t < 8; t++) begin
        low = low | ({16{term_ring[p][0][t]}} & row_sample[p][t][15:0]);
        high = high | ({16{term_ring[p][1][t]}} & row_sample[p][t][31:16]);
      end
      column_q[p] <= {high, low};
    end
  end

  // LANE OPERANDS (cycle 1)
  logic [15:0] scalar;

  always_comb begin
    scalar = {16{scalar_c_q}} & scale_factor;
    for (int k = 0; k < 8; k++) begin
      scalar = scalar | ({16{scalar_d_q[k]}} & d_word[16*k +: 16]);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] a_low;
      logic [15:0] a_high;
      logic [15:0] b_low;
      logic [15:0] b_high;
      a_low = {16{inversion_a_low_q[l]}} & inversion_operand_a[l][15:0];
      a_high = {16{inversion_a_high_q[l]}} & inversion_operand_a[l][31:16];
      for (int k = 0; k < 4; k++) begin
        a_low = a_low | ({16{a_channel_low_q[l][k]}} & channel_word[32*k +: 16]);
        a_high = a_high | ({16{a_channel_high_q[l][k]}} & channel_word[32*k+16 +: 16]);
      end
      for (int p = 0; p < 2; p++) begin
        a_low = a_low | ({16{a_row_low_q[l][p]}} & column_q[p][15:0]);
        a_high = a_high | ({16{a_row_high_q[l][p]}} & column_q[p][31:16]);
      end
      for (int s = 0; s < SCALE_STEPS; s++) begin
        if (s * LANES + l < 8) begin
          a_low = a_low | ({16{a_work_low_q[l][s]}} & work_read_data[32*(s*LANES+l) +: 16]);
          a_high = a_high | ({16{a_work_high_q[l][s]}} & work_read_data[32*(s*LANES+l)+16 +: 16]);
        end
      end

      b_low = {16{inversion_b_low_q[l]}} & inversion_operand_b[l][15:0];
      b_high = {16{inversion_b_high_q[l]}} & inversion_operand_b[l][31:16];
      b_low = b_low | ({16{b_scalar_q[l]}} & scalar);
      b_low = b_low | ({16{b_inverse_low_q[l]}} & inverse_data[l][15:0]);
      b_high = b_high | ({16{b_inverse_high_q[l]}} & inverse_data[l][31:16]);
      for (int k = 0; k < 2; k++) begin
        b_low = b_low | ({16{b_weighted_low_q[l][k]}} & weighted0_read_data[32*k +: 16]);
        b_high = b_high | ({16{b_weighted_high_q[l][k]}} & weighted0_read_data[32*k+16 +: 16]);
        b_low = b_low | ({16{b_weighted_low_q[l][k+2]}} & weighted1_read_data[32*k +: 16]);
        b_high = b_high | ({16{b_weighted_high_q[l][k+2]}} & weighted1_read_data[32*k+16 +: 16]);
      end

      lane_operand_a[l] = {a_high, a_low};
      lane_operand_b[l] = {b_high, b_low};
    end
  end

  // The sequencer's own controls are zero while the inversion unit drives the lanes, so an OR
  // merges them and each inversion select reaches one gate per control bit.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_issue[l] = issue_q[l] | (inversion_control_q[l] & inversion_issue[l]);
      lane_first[l] = first_q[l] | (inversion_control_q[l] & inversion_first[l]);
      lane_last[l] = last_q[l] | (inversion_control_q[l] & inversion_last[l]);
      lane_conj_a[l] = conj_a_q[l] | (inversion_control_q[l] & inversion_conj_a[l]);
      lane_conj_b[l] = conj_b_q[l] | (inversion_control_q[l] & inversion_conj_b[l]);
      lane_negate[l] = inversion_control_q[l] & inversion_negate[l];
      lane_shift[l] = shift_q[l] | ({6{inversion_control_q[l]}} & inversion_shift[l]);
      lane_tag[l] = tag_q[l] | ({TAG_WIDTH{inversion_control_q[l]}} & inversion_tag[l]);
    end
  end

  // CHANNEL RAM AND DUAL WORDS (cycle 0)
  assign channel_read = state == ST_WEIGHTING || gram_issue;
  assign channel_address[1:0] = gram_pass[0] ? {antenna[0], gram_qc} : word[1:0];
  assign channel_address[4:2] = gram_pass[3] ? antenna[3:1] : word[4:2];
  assign channel_address[7:5] = gram_pass[4] ? {bank, antenna[5:4]} : {bank, word[6:5]};
  assign d_fetch = state == ST_WEIGHTING;
  assign d_fetch_group = word[6:4];

  // WEIGHTING RESULTS
  // At three lanes the two halves of a word reach the RAMs a cycle apart, each RAM with its
  // own write strobe, and lane 1 carries the word address in both cycles.
  assign weighted_low_result = weighting_output && lane_result_valid[0];
  assign weighted_high_result = weighting_output && lane_result_valid[HIGH_MARK];
  assign weighted_result_address = {lane_result_tag[WORD_LANE][7], lane_result_tag[WORD_LANE][5:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      weighting_output <= 1'b0;
    end else if (state != ST_WEIGHTING && state_next == ST_WEIGHTING) begin
      weighting_output <= 1'b1;
    end else if (weighted_high_result && weighted_result_address == 7'd127) begin
      weighting_output <= 1'b0;
    end
  end

  // WEIGHTED RAMS
  always_comb begin
    weighted_read = gram_issue || weights_read_low || weights_read_high || preload_read;
    if (weighted_low_result || weighted_high_result) begin
      weighted_address = weighted_result_address;
    end else if (gram_pass[2]) begin
      weighted_address = {antenna, gram_qw};
    end else if (weights_read_low) begin
      weighted_address = {next_row, 1'b0};
    end else if (weights_read_high) begin
      weighted_address = {pending_row, 1'b1};
    end else begin
      weighted_address = '0;
    end
  end

  assign weighted0_write_data = {lane_result[1], lane_result[0]};
  assign weighted1_write_data = {lane_result[HIGH_LANE + 1], lane_result[HIGH_LANE]};

  kerria_sram_128x64 u_weighted_ram0 (
    .clk        (clk),
    .enable     (weighted_low_result || weighted_read),
    .write      (weighted_low_result),
    .address    (weighted_address),
    .write_data (weighted0_write_data),
    .read_data  (weighted0_read_data)
  );

  kerria_sram_128x64 u_weighted_ram1 (
    .clk        (clk),
    .enable     (weighted_high_result || weighted_read),
    .write      (weighted_high_result),
    .address    (weighted_address),
    .write_data (weighted1_write_data),
    .read_data  (weighted1_read_data)
  );

  // WEIGHTS RESULTS
  // Results of a round arrive together, and lane l carries output base + l. Row slots are
  // assembled across rounds and a row is written in the round that delivers its layer 7.
  // A layer that always arrives in the round that writes its row needs no assembly register.
  function automatic logic [7:0] assembled_layers();
    logic [7:0] held;
    int         output_index;
    held = '0;
    for (int round_base = 0; round_base < 512; round_base += LANES) begin
      for (int l = 0; l < LANES; l++) begin
        output_index = round_base + l;
        if (output_index < 512 && (output_index | 7) > round_base + LANES - 1) begin
          held[output_index % 8] = 1'b1;
        end
      end
    end
    return held;
  endfunction

  localparam logic [7:0] ASSEMBLED = assembled_layers();

  logic [8:0]  output_base;
  (* keep *) logic [7:0][LANES-1:0] slot_lane_low_q;
  (* keep *) logic [7:0][LANES-1:0] slot_lane_high_q;
  logic        row_complete_q;
  logic        weights_result;
  logic [8:0]  output_base_next;
  logic [7:0][LANES-1:0] slot_lane_next;
  logic [7:0]  slot_direct_next;
  logic        row_complete_next;
  logic        slot_update;

  assign weights_result = weights_output && lane_result_valid[0];
  assign output_base_next = update_start ? 9'd0 : output_base + 9'(LANES);
  assign slot_update = update_start || weights_result;

  always_comb begin
    logic [2:0] offset;
    logic [2:0] lane_of_slot;
    offset = output_base_next[2:0];
    for (int j = 0; j < 8; j++) begin
      lane_of_slot = 3'(j) - offset;
      slot_lane_next[j] = '0;
      slot_direct_next[j] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (int'(lane_of_slot) == l && 10'(output_base_next) + 10'(l) < 10'd512) begin
          slot_lane_next[j][l] = 1'b1;
          slot_direct_next[j] = 3'(j) >= offset;
        end
      end
    end
    row_complete_next = 4'(offset) + 4'(LANES) >= 4'd8;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_base <= '0;
      slot_lane_low_q <= '0;
      slot_lane_high_q <= '0;
      row_complete_q <= 1'b0;
    end else if (slot_update) begin
      output_base <= output_base_next;
      slot_lane_low_q <= slot_lane_next;
      slot_lane_high_q <= slot_lane_next;
      row_complete_q <= row_complete_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weights_output <= 1'b0;
    end else if (update_start) begin
      weights_output <= 1'b1;
    end else if (work_write && work_address == 6'd63) begin
      weights_output <= 1'b0;
    end
  end

  logic [7:0][31:0] slot_value;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      slot_value[j] = '0;
      for (int l = 0; l < LANES; l++) begin
        slot_value[j][15:0] = slot_value[j][15:0] | ({16{slot_lane_low_q[j][l]}} & lane_result[l][15:0]);
        slot_value[j][31:16] = slot_value[j][31:16] | ({16{slot_lane_high_q[j][l]}} & lane_result[l][31:16]);
      end
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_slot
    if (ASSEMBLED[j]) begin : g_assembled
      logic slot_clock;

      kerria_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (weights_result && |slot_lane_low_q[j]),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      logic [31:0] assembled;
      always_ff @(posedge slot_clock) begin
        assembled <= slot_value[j];
      end

      // one copy of the direct select per byte of the slot
      for (genvar b = 0; b < 4; b++) begin : g_byte
        logic direct_q;

        (* keep *) always_ff @(posedge clk) begin
          if (reset) begin
            direct_q <= 1'b0;
          end else if (slot_update) begin
            direct_q <= slot_direct_next[j];
          end
        end

        assign work_write_data[32*j+8*b +: 8] = direct_q ? slot_value[j][8*b +: 8] : assembled[8*b +: 8];
      end
    end else begin : g_direct
      assign work_write_data[32*j +: 16] = slot_value[j][15:0];
      assign work_write_data[32*j+16 +: 16] = slot_value[j][31:16];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      weight_valid[l] = weights_output && lane_result_valid[l];
      weight_index[l] = output_base + 9'(l);
    end
  end

  // WORK RAM
  assign work_write = weights_result && row_complete_q;
  assign work_enable = work_write || state == ST_SCALING;
  assign work_address = work_write ? output_base[8:3] : antenna;

  kerria_sram_64x256 u_work_ram (
    .clk        (clk),
    .enable     (work_enable),
    .write      (work_write),
    .address    (work_address),
    .write_data (work_write_data),
    .read_data  (work_read_data)
  );

  // SCALING RESULTS
  always_ff @(posedge clk) begin
    if (reset) begin
      scaling_output <= 1'b0;
    end else if (quantizer_start) begin
      scaling_output <= 1'b1;
    end else if (quantizer_done) begin
      scaling_output <= 1'b0;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] product_step;
      product_step = {SCALE_STEPS > 2 ? lane_sum_tag[l][6] : 1'b0, lane_sum_tag[l][7]};
      product_valid[l] = scaling_output && lane_sum_valid[l];
      product_index[l] = {lane_sum_tag[l][5:0], 3'(int'(product_step) * LANES + l)};
    end
  end

endmodule

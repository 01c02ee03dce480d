// Row exponent, rounding and saturation of the scaled weights on their way to egress.
module kerria_quantizer
  import kerria_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       start,
  input  logic signed [7:0]          block_shift,         // B = 1 + e - cs - Ew
  input  logic [LANES-1:0]           product_valid,
  input  logic [LANES-1:0][79:0]     product,             // W16 x c16, {im40, re40}
  input  logic [LANES-1:0][8:0]      product_index,       // n = 8a + j

  output logic                       row_write,
  output logic [5:0]                 row_index,
  output logic [255:0]               row_data,
  output logic [4:0]                 row_exponent,
  output logic                       done,
  output logic                       load_done            // copy of done for egress
);

  // A product is W16 x c16 with c16 below 2^15, so 31 bits hold it and its magnitude.
  localparam int PART = 31;
  localparam int LAYERS = 8;
  localparam int LAST_LANE = (LAYERS - 1) % LANES;

  // BLOCK SHIFT
  logic signed [7:0] block;
  logic signed [7:0] block_decode;          // copy for the level selects
  logic              block_clock;

  kerria_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (start),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (block_clock)
  );

  (* keep *) always_ff @(posedge block_clock) begin
    block <= block_shift;
  end

  (* keep *) always_ff @(posedge block_clock) begin
    block_decode <= block_shift;
  end

  // PART SCALING
  // Each part p is held as q = p >>> k with a guard and a sticky bit, where
  // k = max(0, bitlen(p ^ sign) - 15), so q fits 16 signed bits. Rounding q, guard and sticky
  // by d = R - k gives exactly N(p, R). For d < 0 the part saturates unless k = 0, which the
  // left shift of q finds.
  logic [LANES-1:0][1:0][15:0] lane_mantissa;
  logic [LANES-1:0][1:0]       lane_guard;
  logic [LANES-1:0][1:0]       lane_sticky;
  logic [LANES-1:0][1:0][3:0]  lane_scale;
  logic [LANES-1:0][1:0][15:0] lane_level;          // bit i: |p| >= 2^(15+i)
  logic [15:0]                 step_level;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar c = 0; c < 2; c++) begin : g_part
      logic [PART-1:0] value;
      logic [8:0]      sign;                        // sum bits 31 to 39
      logic [PART-1:0] flip;
      logic [PART-1:0] above;                       // bit b: some flip bit from b up is set
      logic [PART-1:0] below;                       // bit b: some value bit under b is set
      logic [15:0]     level;
      logic [3:0]      scale;
      logic [PART:0]   shifted;
      logic            sticky;

      // |W16 x c16| is at most 2^15 x (2^15 - 1), below 2^30, so sum bits 30 to 39 all equal
      // the sign. The sign tests take it from bits 31 to 39 in turn, because bit 30 alone
      // would drive over 30 loads in every lane.
      assign value = product[l][40 * c +: PART];
      assign sign = product[l][40 * c + PART +: 9];

      always_comb begin
        for (int b = 0; b < PART; b++) flip[b] = value[b] ^ sign[b % 9];
      end

      always_comb begin
        scale = '0;
        for (int i = 15; i < PART - 1; i++) begin
          if (flip[i]) scale = 4'(i - 14);
        end
      end

      assign shifted = {value, 1'b0} >> scale;

      always_comb begin
        sticky = 1'b0;
        for (int i = 0; i < 14; i++) begin
          if (i + 2 <= int'(scale)) sticky = sticky | value[i];
        end
      end

      assign lane_mantissa[l][c] = shifted[16:1];
      assign lane_guard[l][c] = shifted[0];
      assign lane_sticky[l][c] = sticky;
      assign lane_scale[l][c] = scale;

      // |p| >= 2^t when a bit from t up differs from the sign, or when p is exactly -2^t.
      // This avoids forming |p|.
      always_comb begin
        above[PART-1] = 1'b0;
        for (int b = PART - 2; b >= 0; b--) above[b] = above[b+1] | flip[b];
        below[0] = 1'b0;
        for (int b = 1; b < PART; b++) below[b] = below[b-1] | value[b-1];
        for (int i = 0; i < 16; i++) begin
          level[i] = product_valid[l] && (above[15 + i] || (sign[(i + 4) % 9] && !below[15 + i]));
        end
      end

      assign lane_level[l][c] = level;
    end
  end

  always_comb begin
    step_level = '0;
    for (int l = 0; l < LANES; l++) begin
      step_level = step_level | lane_level[l][0] | lane_level[l][1];
    end
  end

  // ROW EXPONENT
  // Rmin = max(0, bitlen(m) - 15) is the number of set bits of the row level, collected step
  // by step. x = min(31, max(0, B - Rmin)) and R = B - x. The tests of Rmin against B and the
  // two clamped values of R + 16 depend on B alone, so a row only selects.
  logic        first_step;
  logic        last_step;
  logic [15:0] partial_level;
  logic [15:0] row_level;
  logic [4:0]  row_minimum;
  logic [15:0] floor_select;
  logic [15:0] ceiling_select;
  logic        floor_always;
  logic        ceiling_always;
  logic [5:0]  floor_offset;
  logic [5:0]  ceiling_offset;
  logic        exponent_floor;
  logic        exponent_ceiling;
  logic [4:0]  exponent;
  logic [5:0]  normalizer_offset;

  assign first_step = product_valid[0] && product_index[0][2:0] == 3'd0;
  assign last_step = product_valid[LAST_LANE] && product_index[LAST_LANE][2:0] == 3'(LAYERS - 1);
  assign row_level = first_step ? step_level : partial_level | step_level;

  always_ff @(posedge clk) begin
    if (|product_valid) begin
      partial_level <= row_level;
    end
  end

  always_comb begin
    row_minimum = '0;
    for (int i = 0; i < 16; i++) begin
      if (row_level[i]) row_minimum = 5'(i + 1);
    end
  end

  // Rmin > B holds when bit B of the level is set, Rmin < B - 31 when bit B - 32 is clear.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      floor_select[i] = block_decode == 8'(i);
      ceiling_select[i] = block_decode == 8'(i + 32);
    end
  end

  assign floor_always = block < 8'sd0;
  assign ceiling_always = block > 8'sd47;

  // R + 16 clamped to 0..48, past which the shift of every part is saturated or zero
  assign floor_offset = block < -8'sd16 ? 6'd0 : 6'(block + 8'sd16);
  assign ceiling_offset = block > 8'sd63 ? 6'd48 : block < 8'sd31 ? 6'd0 : 6'(block - 8'sd15);

  assign exponent_floor = floor_always || |(row_level & floor_select);
  assign exponent_ceiling = ceiling_always || |(~row_level & ceiling_select);
  assign exponent = exponent_floor ? 5'd0 : exponent_ceiling ? 5'd31 : 5'(block) - row_minimum;
  assign normalizer_offset = exponent_floor ? floor_offset : exponent_ceiling ? ceiling_offset : 6'(row_minimum) + 6'd16;

  // ROW COMPLETION
  // Row index and exponent are loaded when the row completes and are still held when it is
  // written, because the next row completes two or more cycles later.
  logic ready;
  logic row_clock;

  kerria_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (last_step),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= last_step;
    end
  end

  always_ff @(posedge row_clock) begin
    row_index <= product_index[LAST_LANE][8:3];
    row_exponent <= exponent;
  end

  // ROW BUFFER
  // Layer j always comes from lane j mod LANES, as the scaling schedule issues it, so each
  // entry has one source. An entry of the first step is overwritten by the next row in the
  // cycle in which it is rounded, and the rounding still reads the old value.
  logic [LAYERS-1:0][1:0][15:0] buffer_mantissa;
  logic [LAYERS-1:0][1:0]       buffer_guard;
  logic [LAYERS-1:0][1:0]       buffer_sticky;
  logic [LAYERS-1:0][1:0][3:0]  buffer_scale;
  logic [LAYERS-1:0][1:0]       buffer_sign;

  for (genvar j = 0; j < LAYERS; j++) begin : g_entry
    localparam int LANE = j % LANES;

    logic             entry_clock;
    logic [1:0][15:0] mantissa;
    logic [1:0]       guard;
    logic [1:0]       sticky;
    logic [1:0][3:0]  scale;
    logic [1:0]       sign;

    kerria_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (product_valid[LANE] && product_index[LANE][2:0] == 3'(j)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    (* keep *) always_ff @(posedge entry_clock) begin
      mantissa <= lane_mantissa[LANE];
      guard <= lane_guard[LANE];
      sticky <= lane_sticky[LANE];
      scale <= lane_scale[LANE];
    end

    // The sign is kept twice, because the shift fill and the saturated value together
    // exceed 24 loads.
    (* keep *) always_ff @(posedge entry_clock) begin
      sign <= {lane_mantissa[LANE][1][15], lane_mantissa[LANE][0][15]};
    end

    assign buffer_mantissa[j] = mantissa;
    assign buffer_guard[j] = guard;
    assign buffer_sticky[j] = sticky;
    assign buffer_scale[j] = scale;
    assign buffer_sign[j] = sign;
  end

  // ROUNDING
  // Each layer has its own copy of R + 16 and each part its own copy of the low bit, which
  // drives both shifters, so every copy stays within 24 loads.
  // With shift = R + 16 - k, a nonzero part saturates below 0, q is shifted left by
  // 16 - shift with saturation for 0..15, rounded right by shift - 16 to nearest even for
  // 16..31, and 32 or more gives 0.
  logic [LAYERS-1:0][1:0][15:0] result;

  for (genvar j = 0; j < LAYERS; j++) begin : g_layer
    logic [5:1] offset;

    (* keep *) always_ff @(posedge row_clock) begin
      offset <= normalizer_offset[5:1];
    end

    for (genvar c = 0; c < 2; c++) begin : g_part
      logic signed [6:0] shift;
      logic [15:0]       mantissa;
      logic              sign;
      logic [4:0]        left_limit;
      logic [16:0]       right;
      logic              sticky;
      logic              round_up;
      logic [15:0]       rounded;
      logic [15:0]       left;
      logic [15:0]       saturated;
      logic              offset_low;
      logic [15:0]       value;

      (* keep *) always_ff @(posedge row_clock) begin
        offset_low <= normalizer_offset[0];
      end

      assign mantissa = buffer_mantissa[j][c];
      assign sign = buffer_sign[j][c];
      assign shift = signed'(7'({offset, offset_low})) - signed'(7'(buffer_scale[j][c]));
      assign saturated = sign ? 16'h8000 : 16'h7FFF;

      // q fits 16 - n bits when its top n + 1 bits equal the sign, so shift >= left_limit
      always_comb begin
        logic run;
        run = 1'b1;
        left_limit = 5'd16;
        for (int i = 14; i >= 0; i--) begin
          run = run && mantissa[i] == mantissa[i+1];
          if (run) left_limit = 5'(i + 1);
        end
        if (mantissa == '0) left_limit = 5'd0;
      end

      // right shift, smallest step first so that the late high bits of the shift act last
      always_comb begin
        right = {mantissa, buffer_guard[j][c]};
        sticky = buffer_sticky[j][c];
        for (int k = 0; k < 4; k++) begin
          if (shift[k]) begin
            for (int i = 0; i < (1 << k); i++) sticky = sticky | right[i];
            right = 17'(signed'(right) >>> (1 << k));
          end
        end
        round_up = right[0] && (sticky || right[1]);
        rounded = right[16:1] + 16'(round_up);
      end

      assign left = (mantissa << 1) << ~shift[3:0];

      always_comb begin
        if (shift < 7'sd0) begin
          value = mantissa == '0 ? 16'd0 : saturated;
        end else if (shift[5]) begin
          value = 16'd0;
        end else if (shift[4]) begin
          value = (rounded == 16'h8000 && !sign) ? 16'h7FFF : rounded;
        end else begin
          value = 5'(shift[3:0]) >= left_limit ? left : saturated;
        end
      end

      assign result[j][c] = value;
    end
  end

  // ROW OUTPUT
  logic output_clock;

  kerria_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (ready),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    row_data <= result;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_write <= 1'b0;
    end else begin
      row_write <= ready;
    end
  end

  // The end of the subband is registered twice, for the sequencer and for egress, which
  // restarts its row counters with it.
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= row_write && row_index == 6'd63;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      load_done <= 1'b0;
    end else begin
      load_done <= row_write && row_index == 6'd63;
    end
  end

endmodule

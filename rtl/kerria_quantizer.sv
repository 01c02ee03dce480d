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
  output logic                       done
);

  // A product is W16 x c16 with c16 below 2^15, so 31 bits hold it and its magnitude.
  localparam int PART = 31;
  localparam int SLOTS = 8;
  localparam int SELECT_COPIES = 2;
  localparam int SHIFT_COPIES = 6;

  // INPUT REGISTERS
  logic [LANES-1:0]            input_valid;
  logic [LANES-1:0][PART-1:0]  input_real;
  logic [LANES-1:0][PART-1:0]  input_imaginary;
  logic [LANES-1:0][8:0]       input_index;
  logic                        input_clock;

  kerria_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (|product_valid || |input_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (reset) begin
      input_valid <= '0;
    end else begin
      input_valid <= product_valid;
    end
  end

  always_ff @(posedge input_clock) begin
    for (int l = 0; l < LANES; l++) begin
      input_real[l] <= product[l][PART-1:0];
      input_imaginary[l] <= product[l][40 +: PART];
      input_index[l] <= product_index[l];
    end
  end

  // MAGNITUDES
  // Each sign has six copies, one per sixth of the conditional negation, to keep every sign
  // flop within 24 loads.
  logic [LANES-1:0][5:0]      real_sign;
  logic [LANES-1:0][5:0]      imaginary_sign;
  logic [LANES-1:0][PART-1:0] magnitude;

  for (genvar l = 0; l < LANES; l++) begin : g_sign
    for (genvar c = 0; c < 6; c++) begin : g_copy
      (* keep *) always_ff @(posedge input_clock) begin
        real_sign[l][c] <= product[l][PART-1];
        imaginary_sign[l][c] <= product[l][40 + PART - 1];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [PART-1:0] real_flip;
      logic [PART-1:0] imaginary_flip;
      for (int i = 0; i < PART; i++) begin
        real_flip[i] = input_real[l][i] ^ real_sign[l][i * 6 / PART];
        imaginary_flip[i] = input_imaginary[l][i] ^ imaginary_sign[l][i * 6 / PART];
      end
      magnitude[l] = input_valid[l] ? (real_flip + PART'(real_sign[l][0])) | (imaginary_flip + PART'(imaginary_sign[l][0])) : '0;
    end
  end

  // ROW BUFFERS
  // Rows alternate between two buffers by antenna parity, so one row can fill while the
  // previous one is normalized.
  logic [1:0][7:0][PART-1:0] buffer_real;
  logic [1:0][7:0][PART-1:0] buffer_imaginary;
  logic [1:0][7:0]           buffer_mask;
  logic [1:0][PART-1:0]      buffer_magnitude;
  logic [1:0][7:0]           mask_next;
  logic [1:0][PART-1:0]      magnitude_next;
  logic [1:0][5:0]           row_next;
  logic [1:0]                buffer_hit;
  logic [1:0]                complete;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      magnitude_next[b] = buffer_magnitude[b];
      row_next[b] = '0;
      buffer_hit[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (input_valid[l] && input_index[l][3] == 1'(b)) begin
          magnitude_next[b] = magnitude_next[b] | magnitude[l];
          row_next[b] = row_next[b] | input_index[l][8:3];
          buffer_hit[b] = 1'b1;
        end
      end
      for (int j = 0; j < 8; j++) begin
        mask_next[b][j] = buffer_mask[b][j] || (input_valid[j % LANES] && input_index[j % LANES][3:0] == 4'(8 * b + j));
      end
      complete[b] = buffer_hit[b] && mask_next[b] == 8'hFF;
    end
  end

  // Layer j of a row always comes from lane j mod LANES, as the scaling schedule issues it,
  // so each buffer entry is fed by one lane and needs no lane select.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar j = 0; j < 8; j++) begin : g_entry
      localparam int LANE = j % LANES;

      logic             hit;
      logic             entry_clock;
      logic [PART-1:0]  real_value;
      logic [PART-1:0]  imaginary_value;

      assign hit = input_valid[LANE] && input_index[LANE][3:0] == 4'(8 * b + j);

      kerria_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (hit),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        real_value <= input_real[LANE];
        imaginary_value <= input_imaginary[LANE];
      end

      assign buffer_real[b][j] = real_value;
      assign buffer_imaginary[b][j] = imaginary_value;
    end

    always_ff @(posedge clk) begin
      if (reset || start || complete[b]) begin
        buffer_mask[b] <= '0;
        buffer_magnitude[b] <= '0;
      end else begin
        buffer_mask[b] <= mask_next[b];
        buffer_magnitude[b] <= magnitude_next[b];
      end
    end
  end

  // ROW EXPONENT
  logic signed [7:0]     block;
  logic                  block_clock;
  logic                  ready;
  logic [PART-1:0]       ready_magnitude;
  logic [4:0]            minimum_shift;
  logic                  exponent_floor;
  logic                  exponent_ceiling;
  logic [4:0]            ready_minimum_shift;
  logic                  ready_floor;
  logic                  ready_ceiling;
  logic [4:0]            exponent;
  logic [5:0]            normalizer_shift;
  logic [5:0]            ready_row;

  kerria_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (start),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (block_clock)
  );

  // Rmin = max(0, bitlen(m) - 15), x = min(31, max(0, B - Rmin)), R = B - x. R is B when
  // Rmin > B, B - 31 when Rmin < B - 31, and Rmin otherwise, so the two shifts that depend on
  // B alone are formed at the start and a row only compares and selects.
  logic signed [8:0] block_low;
  logic [5:0]        block_shift_plain;   // normalizer shift for R = B
  logic [5:0]        block_shift_ceiling; // normalizer shift for R = B - 31

  function automatic logic [5:0] normalizer_shift_of(logic signed [8:0] shift);
    // The product enters the normalizer 16 bits up and the shift is R + 16, so a negative R
    // (a left shift with saturation) needs no second shifter. R is clamped to -16..31: below
    // -16 any nonzero product saturates either way, and above 30 every product rounds to 0.
    return shift < -9'sd16 ? 6'd0 : shift > 9'sd31 ? 6'd47 : 6'(shift + 9'sd16);
  endfunction

  always_ff @(posedge block_clock) begin
    block <= block_shift;
    block_low <= 9'(block_shift) - 9'sd31;
    block_shift_plain <= normalizer_shift_of(9'(block_shift));
    block_shift_ceiling <= normalizer_shift_of(9'(block_shift) - 9'sd31);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= |complete;
    end
    if (|complete) begin
      ready_minimum_shift <= minimum_shift;
      ready_floor <= exponent_floor;
      ready_ceiling <= exponent_ceiling;
      ready_row <= complete[1] ? row_next[1] : row_next[0];
    end
  end

  // Rmin and the two clamp tests are formed as the row completes, so that the cycle that
  // loads the many shift copies only selects.
  always_comb begin
    ready_magnitude = complete[1] ? magnitude_next[1] : magnitude_next[0];
    minimum_shift = '0;
    for (int b = 16; b <= PART; b++) begin
      if (ready_magnitude[b-1]) minimum_shift = 5'(b - 15);
    end
  end

  assign exponent_floor = $signed({4'd0, minimum_shift}) > 9'(block);
  assign exponent_ceiling = $signed({4'd0, minimum_shift}) < block_low;
  assign exponent = ready_floor ? 5'd0 : ready_ceiling ? 5'd31 : 5'(block) - ready_minimum_shift;
  assign normalizer_shift = ready_floor ? block_shift_plain : ready_ceiling ? block_shift_ceiling : 6'(ready_minimum_shift) + 6'd16;

  // NORMALIZER CONTROLS
  logic       normalize_valid;
  logic       normalize_half;
  logic [4:0] normalize_exponent;
  logic [5:0] normalize_row;
  logic       control_clock;

  kerria_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (ready),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      normalize_valid <= 1'b0;
      normalize_half <= 1'b0;
    end else begin
      normalize_valid <= ready || (normalize_valid && !normalize_half);
      normalize_half <= normalize_valid && !normalize_half;
    end
  end

  always_ff @(posedge control_clock) begin
    normalize_exponent <= exponent;
    normalize_row <= ready_row;
  end

  // SLOTS
  // Slot s takes entry 4h + s/2 of the row, real part for even s. Each slot has its own copies
  // of the buffer select and the shift, to keep every control flop within 24 loads.
  logic [SLOTS-1:0][15:0] slot_result;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [SELECT_COPIES-1:0][3:0]                  select;
    logic [SHIFT_COPIES-1:0][5:0]                   shift;
    logic [PART-1:0]                                 value;
    logic [3:0]                                      select_next;
    logic                                            slot_ready;
    logic                                            slot_buffer;

    (* keep *) always_ff @(posedge clk) begin
      slot_ready <= !reset && |complete;
      slot_buffer <= complete[1];
    end

    always_comb begin
      select_next = '0;
      if (slot_ready) begin
        select_next[2 * slot_buffer] = 1'b1;
      end else if (normalize_valid && !normalize_half) begin
        select_next = select[0] << 1;
      end
    end

    for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_select
      (* keep *) always_ff @(posedge clk) begin
        select[c] <= select_next;
      end
    end

    for (genvar c = 0; c < SHIFT_COPIES; c++) begin : g_shift
      (* keep *) always_ff @(posedge control_clock) begin
        shift[c] <= normalizer_shift;
      end
    end

    // buffer select, one-hot over (buffer, half), low and high bits on separate copies
    always_comb begin
      value = '0;
      for (int i = 0; i < PART; i++) begin
        for (int k = 0; k < 4; k++) begin
          logic [PART-1:0] source;
          source = (s % 2 == 0) ? buffer_real[k / 2][4 * (k % 2) + s / 2] : buffer_imaginary[k / 2][4 * (k % 2) + s / 2];
          value[i] = value[i] | (select[i * SELECT_COPIES / PART][k] & source[i]);
        end
      end
    end

    kerria_normalizer #(
      .WIDTH  (PART + 16),
      .COPIES (SHIFT_COPIES)
    ) u_normalizer (
      .value  ({value, 16'd0}),
      .sign   ({SHIFT_COPIES{value[PART-1]}}),
      .shift  (shift),
      .result (slot_result[s])
    );
  end

  // ROW OUTPUT
  logic [127:0] row_low;
  logic [127:0] row_high;
  logic         low_clock;
  logic         high_clock;

  kerria_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (normalize_valid && !normalize_half),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (low_clock)
  );

  kerria_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (normalize_valid && normalize_half),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (high_clock)
  );

  always_ff @(posedge low_clock) begin
    row_low <= slot_result;
  end

  always_ff @(posedge high_clock) begin
    row_high <= slot_result;
    row_index <= normalize_row;
    row_exponent <= normalize_exponent;
  end

  assign row_data = {row_high, row_low};

  always_ff @(posedge clk) begin
    if (reset) begin
      row_write <= 1'b0;
      done <= 1'b0;
    end else begin
      row_write <= normalize_valid && normalize_half;
      done <= row_write && row_index == 6'd63;
    end
  end

endmodule

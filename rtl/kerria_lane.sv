// Complex multiply-accumulate lane: operand registers, multiplier, accumulators and normalizers.
module kerria_lane
  import kerria_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic [31:0]          operand_a,     // {im, re}
  input  logic [31:0]          operand_b,
  input  logic                 issue,
  input  logic                 first,
  input  logic                 last,
  input  logic                 conj_a,
  input  logic                 conj_b,
  input  logic                 negate,
  input  logic [5:0]           shift,
  input  logic [TAG_WIDTH-1:0] tag,
  output logic [79:0]          sum,           // {im40, re40}
  output logic                 sum_valid,
  output logic [TAG_WIDTH-1:0] sum_tag,
  output logic [31:0]          result,        // {im16, re16}
  output logic                 result_valid,
  output logic [TAG_WIDTH-1:0] result_tag
);

  // Register copies per output part, sized from the leaf-pin count of the synthesized lane
  // so that no copy drives more than 24 leaf pins. Every copy sits in its own always_ff
  // with a keep attribute, which stops synthesis from merging it with its twins.
  localparam int FIRST_COPIES = 8;          // first: 5 accumulator bits each
  localparam int NORMALIZER_COPIES = 6;     // shift and sum sign: one slice of each shifter level

  // PIPELINE CONTROL
  logic                 valid_operand;
  logic                 valid_m1;
  logic                 valid_m2;
  logic                 valid_m3;
  logic                 first_operand;
  logic                 first_m1;
  logic                 first_m2;
  logic                 last_operand;
  logic                 last_m1;
  logic                 last_m2;
  logic                 last_m3;
  logic [5:0]           shift_operand;
  logic [5:0]           shift_m1;
  logic [5:0]           shift_m2;
  logic [5:0]           shift_m3;
  logic [TAG_WIDTH-1:0] tag_operand;
  logic [TAG_WIDTH-1:0] tag_m1;
  logic [TAG_WIDTH-1:0] tag_m2;
  logic [TAG_WIDTH-1:0] tag_m3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_operand <= 1'b0;
      valid_m1 <= 1'b0;
      valid_m2 <= 1'b0;
      valid_m3 <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid_operand <= issue;
      valid_m1 <= valid_operand;
      valid_m2 <= valid_m1;
      valid_m3 <= valid_m2;
      sum_valid <= valid_m3 & last_m3;
      result_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_m1 <= first_operand;
    first_m2 <= first_m1;
    last_m1 <= last_operand;
    last_m2 <= last_m1;
    last_m3 <= last_m2;
    shift_m1 <= shift_operand;
    shift_m2 <= shift_m1;
    shift_m3 <= shift_m2;
    tag_m1 <= tag_operand;
    tag_m2 <= tag_m1;
    tag_m3 <= tag_m2;
    sum_tag <= tag_m3;
    result_tag <= sum_tag;
  end

  // OPERAND REGISTERS
  logic operand_clk;

  kerria_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  logic [15:0] a_real;
  logic [15:0] a_imag;
  logic [31:0] b_held;
  logic [31:0] b_operand;
  logic [1:0]  low_b [2][2];
  logic        low_sign [2][2];
  logic [7:1]  digit_sign [2][3];
  logic [7:1]  row_sign [2][2];
  logic [1:0]  negate_ar_br;
  logic [1:0]  negate_ai_bi;
  logic [1:0]  negate_ar_bi;
  logic [1:0]  negate_ai_br;
  logic [15:0] signed_a [2][2][2];

  always_ff @(posedge operand_clk) begin
    b_held <= operand_b;
    first_operand <= first;
    last_operand <= last;
    shift_operand <= shift;
    tag_operand <= tag;
  end

  // Each multiplicand bit feeds only the four sign gates of its two products, so a is
  // held once.
  always_ff @(posedge operand_clk) begin
    a_real <= operand_a[15:0];
    a_imag <= operand_a[31:16];
  end

  // Booth digit 0 is {b[1], b[0]} itself and selects a whole row, so every product gets
  // its own copy (br for ar x br and ai x br, bi for ai x bi and ar x bi).
  for (genvar r = 0; r < 2; r++) begin : g_low_b
    for (genvar k = 0; k < 2; k++) begin : g_product
      localparam int BASE = (r == k) ? 0 : 16;
      logic [1:0] held;

      (* keep *)
      always_ff @(posedge operand_clk) begin
        held <= operand_b[BASE +: 2];
      end

      assign low_b[r][k] = held;

      // The row's 17 sign bits take b[1] from a copy of their own, so that the encoder
      // copy stays under 24 loads.
      logic held_sign;

      (* keep *)
      always_ff @(posedge operand_clk) begin
        held_sign <= operand_b[BASE + 1];
      end

      assign low_sign[r][k] = held_sign;
    end
  end

  // The digit signs b[2i+1] of digits 1 to 7 are held three times: copy 0 for the
  // encoders, copy 1 for the rows of the real part and copy 2 for those of the imaginary
  // part. One register for all of them would drive about 40 leaf pins and slow the encoders.
  for (genvar part = 0; part < 2; part++) begin : g_digit_sign
    for (genvar copy = 0; copy < 3; copy++) begin : g_copy
      for (genvar i = 1; i < 8; i++) begin : g_digit
        logic held;

        (* keep *)
        always_ff @(posedge operand_clk) begin
          held <= operand_b[16 * part + 2 * i + 1];
        end

        assign digit_sign[part][copy][i] = held;
      end
    end

    assign row_sign[part][0] = digit_sign[part][1];
    assign row_sign[part][1] = digit_sign[part][2];
  end

  always_comb begin
    b_operand = b_held;
    for (int part = 0; part < 2; part++) begin
      for (int i = 1; i < 8; i++) begin
        b_operand[16 * part + 2 * i + 1] = digit_sign[part][0][i];
      end
    end
  end

  // With conj_a the sign of ai flips, with conj_b that of bi. The real part is
  // ar br - ai bi and the imaginary part ar bi + ai br, each negated as a whole by negate.
  // Each sign is held twice, one copy per half of the Booth digits.
  for (genvar c = 0; c < 2; c++) begin : g_sign
    (* keep *)
    always_ff @(posedge operand_clk) begin
      negate_ar_br[c] <= negate;
      negate_ai_bi[c] <= ~(negate ^ conj_a ^ conj_b);
      negate_ar_bi[c] <= negate ^ conj_b;
      negate_ai_br[c] <= negate ^ conj_a;
    end
  end

  // The product sign is applied to the multiplicand here, outside the multiplier, so that
  // synthesis cannot fold it into the digit signs. There it would sit behind the fan-out
  // of every digit sign and lengthen M1 by a gate.
  for (genvar half = 0; half < 2; half++) begin : g_signed
    assign signed_a[0][0][half] = a_real ^ {16{negate_ar_br[half]}};
    assign signed_a[0][1][half] = a_imag ^ {16{negate_ai_bi[half]}};
    assign signed_a[1][0][half] = a_real ^ {16{negate_ar_bi[half]}};
    assign signed_a[1][1][half] = a_imag ^ {16{negate_ai_br[half]}};
  end

  // MULTIPLIER
  logic [39:0] product [2];

  kerria_complex_multiplier u_multiplier (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .stage_load      ({valid_m2, valid_m1, valid_operand}),
    .signed_a        (signed_a),
    .operand_b       (b_operand),
    .low_b           (low_b),
    .low_sign        (low_sign),
    .digit_sign      (row_sign),
    .negate_ar_br    (negate_ar_br),
    .negate_ai_bi    (negate_ai_bi),
    .negate_ar_bi    (negate_ar_bi),
    .negate_ai_br    (negate_ai_br),
    .product_real    (product[0]),
    .product_imag    (product[1])
  );

  // ACCUMULATORS
  // acc = first ? p : acc + p, written as (first ? 0 : acc) + p. Copy c of first clears
  // slice c of the accumulator. The accumulator feeds only its adder; a twin register
  // loaded with the same value drives the sum port and the normalizer.
  localparam int SLICE = (40 + FIRST_COPIES - 1) / FIRST_COPIES;

  logic                         accumulator_clk;
  logic [FIRST_COPIES-1:0]      first_m3 [2];
  logic [39:0]                  kept [2];
  logic [39:0]                  next_sum [2];
  logic [39:0]                  accumulator [2];
  logic [39:0]                  held_sum [2];
  logic [NORMALIZER_COPIES-1:0] sum_sign [2];

  kerria_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (valid_m3),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  for (genvar r = 0; r < 2; r++) begin : g_accumulate
    for (genvar c = 0; c < FIRST_COPIES; c++) begin : g_first
      logic held;

      (* keep *)
      always_ff @(posedge clk) begin
        held <= first_m2;
      end

      assign first_m3[r][c] = held;
    end

    for (genvar j = 0; j < 40; j++) begin : g_bit
      assign kept[r][j] = accumulator[r][j] & ~first_m3[r][j / SLICE];
    end

    assign next_sum[r] = kept[r] + product[r];

    logic [39:0] total;
    logic [39:0] total_twin;

    (* keep *)
    always_ff @(posedge accumulator_clk) begin
      total <= next_sum[r];
    end

    (* keep *)
    always_ff @(posedge accumulator_clk) begin
      total_twin <= next_sum[r];
    end

    assign accumulator[r] = total;
    assign held_sum[r] = total_twin;

    for (genvar c = 0; c < NORMALIZER_COPIES; c++) begin : g_sign
      logic held;

      (* keep *)
      always_ff @(posedge accumulator_clk) begin
        held <= next_sum[r][39];
      end

      assign sum_sign[r][c] = held;
    end
  end

  assign sum = {held_sum[1], held_sum[0]};

  // NORMALIZERS
  logic [NORMALIZER_COPIES-1:0][5:0] shift_sum [2];
  logic                              result_clk;
  logic [15:0]                       normalized [2];

  kerria_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  for (genvar r = 0; r < 2; r++) begin : g_normalize
    for (genvar c = 0; c < NORMALIZER_COPIES; c++) begin : g_shift
      logic [5:0] held;

      (* keep *)
      always_ff @(posedge clk) begin
        held <= shift_m3;
      end

      assign shift_sum[r][c] = held;
    end

    kerria_normalizer #(
      .WIDTH  (40),
      .COPIES (NORMALIZER_COPIES)
    ) u_normalizer (
      .value  (held_sum[r]),
      .sign   (sum_sign[r]),
      .shift  (shift_sum[r]),
      .result (normalized[r])
    );
  end

  always_ff @(posedge result_clk) begin
    result <= {normalized[1], normalized[0]};
  end

endmodule

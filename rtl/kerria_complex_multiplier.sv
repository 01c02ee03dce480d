// Three-stage 16 x 16-bit complex multiplier with shared Booth recoding and one 4:2 tree per part.
module kerria_complex_multiplier (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [2:0]  stage_load,           // M1, M2, M3 register loads
  input  logic [15:0] signed_a [2][2][2],   // a with the product sign: [output part][product][digit half]
  input  logic [31:0] operand_b,            // {bi, br}, Booth recoded
  input  logic [1:0]  low_b [2][2],         // copies of {b[1], b[0]}: [output part][product]
  input  logic        low_sign [2][2],      // copies of b[1] for the digit 0 sign row
  input  logic [7:1]  digit_sign [2][2],    // copies of the signs b[2i+1]: [b part][output part]
  input  logic [1:0]  negate_ar_br,         // product signs, one copy per half of the digits
  input  logic [1:0]  negate_ai_bi,
  input  logic [1:0]  negate_ar_bi,
  input  logic [1:0]  negate_ai_br,
  output logic [39:0] product_real,         // end of M3, sign-extended
  output logic [39:0] product_imag
);

  // Every part is reduced modulo 2^33. The exact sum of two 16 x 16-bit products
  // lies in [-2^31, 2^31], so the 33-bit result is exact.
  localparam int WIDTH = 33;
  localparam int DIGITS = 8;

  // BOOTH RECODING
  // The structure follows "A complex number multiplier with shared Booth encoding and one
  // 4:2 tree", sections 2 and 3. Each multiplier part is recoded once and serves both
  // output parts (br: ar x br and ai x br, bi: ai x bi and ar x bi). Digit 0 is recoded
  // next to its rows.
  logic [DIGITS-1:1] digit_one [2];         // [0] br, [1] bi
  logic [DIGITS-1:1] digit_two [2];
  logic [DIGITS-1:1] digit_nonzero [2];

  for (genvar part = 0; part < 2; part++) begin : g_recode
    for (genvar i = 1; i < DIGITS; i++) begin : g_digit
      kerria_booth_encoder u_encoder (
        .bits     (operand_b[16*part + 2*i - 1 +: 3]),
        .one      (digit_one[part][i]),
        .two      (digit_two[part][i]),
        .nonzero  (digit_nonzero[part][i])
      );
    end
  end

  // PARTIAL PRODUCTS
  // Product k of output part r: r = 0 real (ar x br, ai x bi), r = 1 imaginary (ar x bi, ai x br).
  // The product sign is applied by inverting the sign of every Booth digit, so a negated or
  // conjugated operand of -32768 stays exact. Each row carries its sign extension folded into
  // constant bits (row 0: ~s s s, row i: 1 ~s), and the neg bit of digit i sits in row i + 1.
  // The neg bits of digit 7 find no free column and join in front of the final adder. The
  // 2^32 constants left over by the two products of a part cancel modulo 2^33.
  logic [1:0]        product_negative [2][2];
  logic              recode_select [2][2];  // 0: br digits, 1: bi digits
  logic [WIDTH-1:0]  row [2][2][DIGITS];
  logic [DIGITS-1:0] row_negative [2][2];

  assign product_negative[0][0] = negate_ar_br;
  assign product_negative[0][1] = negate_ai_bi;
  assign product_negative[1][0] = negate_ar_bi;
  assign product_negative[1][1] = negate_ai_br;
  assign recode_select[0][0] = 1'b0;
  assign recode_select[0][1] = 1'b1;
  assign recode_select[1][0] = 1'b1;
  assign recode_select[1][1] = 1'b0;

  for (genvar r = 0; r < 2; r++) begin : g_part_rows
    for (genvar k = 0; k < 2; k++) begin : g_product
      for (genvar i = 0; i < DIGITS; i++) begin : g_row
        logic [16:0] one;
        logic [16:0] two;
        logic [16:0] sign;
        logic        nonzero;
        logic        negative;
        logic [15:0] flipped;
        logic [16:0] partial;

        // Digit 0 of b is b[0] and b[1] themselves, so it is recoded from a register copy
        // next to its row. The other digits come from the shared encoders, with their signs
        // from the copy of the output part.
        if (i == 0) begin : g_copied
          logic copy_one;
          logic copy_two;
          logic copy_nonzero;

          kerria_booth_encoder u_encoder (
            .bits     ({low_b[r][k], 1'b0}),
            .one      (copy_one),
            .two      (copy_two),
            .nonzero  (copy_nonzero)
          );

          assign one = {17{copy_one}};
          assign two = {17{copy_two}};
          assign nonzero = copy_nonzero;
          assign sign = {17{low_sign[r][k]}};
        end else begin : g_shared
          assign one = {17{digit_one[recode_select[r][k]][i]}};
          assign two = {17{digit_two[recode_select[r][k]][i]}};
          assign nonzero = digit_nonzero[recode_select[r][k]][i];
          assign sign = {17{digit_sign[recode_select[r][k]][r][i]}};
        end

        // The multiplicand is inverted before the select, not the selected bits after it,
        // so that the inversion runs beside the fan-out of the digit magnitude. A zero
        // digit then selects 0 whatever its sign, and its neg bit must be 0 as well.
        assign flipped = signed_a[r][k][i / 4] ^ sign[15:0];
        assign negative = sign[0] ^ product_negative[r][k][i / 4];
        assign row_negative[r][k][i] = negative & nonzero;
        assign partial[15:0] = (one[15:0] & flipped) | (two[15:0] & {flipped[14:0], negative});
        assign partial[16] = nonzero & flipped[15];

        if (i == 0) begin : g_first
          assign row[r][k][i] = {{(WIDTH-19){1'b0}}, ~partial[16], partial[16], partial[16], partial[15:0]};
        end else begin : g_other
          logic [WIDTH-1:0] bits;

          always_comb begin
            bits = '0;
            bits[2*i +: 16] = partial[15:0];
            bits[2*i+16] = ~partial[16];
            bits[2*i+17] = 1'b1;
            bits[2*i-2] = row_negative[r][k][i-1];
          end
          assign row[r][k][i] = bits;
        end
      end
    end
  end

  // STAGE CLOCK GATES
  logic m1_clk;
  logic m2_clk;
  logic m3_clk;

  kerria_clock_gate u_m1_gate (
    .clk       (clk),
    .enable    (stage_load[0]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (m1_clk)
  );

  kerria_clock_gate u_m2_gate (
    .clk       (clk),
    .enable    (stage_load[1]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (m2_clk)
  );

  kerria_clock_gate u_m3_gate (
    .clk       (clk),
    .enable    (stage_load[2]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (m3_clk)
  );

  // M1: FIRST FULL ADDERS OF THE FIRST 4:2 LEVEL
  // Group g holds rows 2g and 2g + 1 of both products, so its words are nonzero only from
  // column 4g - 2 (0 for group 0) to column 4g + 20, and only those columns are held. The
  // first 4:2 level is cut between its two full adders: M1 holds the first adder's sum and
  // lateral carry with the fourth row, and M2 adds them, which evens out the stage delays.
  logic [WIDTH-1:0] m1_first_sum [2][4];
  logic [WIDTH-1:0] m1_transfer [2][4];     // lateral carry, already one column up
  logic [WIDTH-1:0] m1_fourth [2][4];
  logic [1:0]       top_negative [2];       // digit 7 neg bits of both products
  logic [1:0]       m1_top_negative [2];

  for (genvar r = 0; r < 2; r++) begin : g_level1
    for (genvar g = 0; g < 4; g++) begin : g_group
      localparam int LOW = (g == 0) ? 0 : 4 * g - 2;
      localparam int HIGH = (4 * g + 20 < WIDTH) ? 4 * g + 20 : WIDTH - 1;

      logic [WIDTH-1:0] in0;
      logic [WIDTH-1:0] in1;
      logic [WIDTH-1:0] in2;
      logic [WIDTH-1:0] first_sum;
      logic [WIDTH-1:0] transfer;
      logic [HIGH:LOW]   held_sum;
      logic [HIGH:LOW+1] held_transfer;
      logic [HIGH:LOW]   held_fourth;

      assign in0 = row[r][0][2*g];
      assign in1 = row[r][0][2*g+1];
      assign in2 = row[r][1][2*g];
      assign first_sum = in0 ^ in1 ^ in2;
      assign transfer = {(in0[WIDTH-2:0] & in1[WIDTH-2:0]) | (in0[WIDTH-2:0] & in2[WIDTH-2:0]) | (in1[WIDTH-2:0] & in2[WIDTH-2:0]), 1'b0};

      always_ff @(posedge m1_clk) begin
        held_sum <= first_sum[HIGH:LOW];
        held_transfer <= transfer[HIGH:LOW+1];
        held_fourth <= row[r][1][2*g+1][HIGH:LOW];
      end

      always_comb begin
        m1_first_sum[r][g] = '0;
        m1_first_sum[r][g][HIGH:LOW] = held_sum;
        m1_transfer[r][g] = '0;
        m1_transfer[r][g][HIGH:LOW+1] = held_transfer;
        m1_fourth[r][g] = '0;
        m1_fourth[r][g][HIGH:LOW] = held_fourth;
      end
    end

    // Both bits weigh 2^14; their sum is kept as a two-bit number.
    assign top_negative[r] = {row_negative[r][0][DIGITS-1] & row_negative[r][1][DIGITS-1],
                              row_negative[r][0][DIGITS-1] ^ row_negative[r][1][DIGITS-1]};
  end

  always_ff @(posedge m1_clk) begin
    m1_top_negative <= top_negative;
  end

  // M2: SECOND FULL ADDERS OF THE FIRST LEVEL, SECOND AND THIRD 4:2 LEVELS
  logic [WIDTH-1:0] m1_sum [2][4];
  logic [WIDTH-1:0] m1_carry [2][4];
  logic [WIDTH-1:0] level2_sum [2][2];
  logic [WIDTH-1:0] level2_carry [2][2];
  logic [WIDTH-1:0] level3_sum [2];
  logic [WIDTH-1:0] level3_carry [2];
  logic [WIDTH-1:0] m2_sum [2];
  logic [WIDTH-1:1] m2_carry [2];           // bit 0 of a carry word is always 0
  logic [1:0]       m2_top_negative [2];

  for (genvar r = 0; r < 2; r++) begin : g_level23
    for (genvar g = 0; g < 4; g++) begin : g_second
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      // Carries out of the top column are not formed (modulo 2^WIDTH).
      assign a = m1_first_sum[r][g];
      assign b = m1_fourth[r][g];
      assign c = m1_transfer[r][g];
      assign m1_sum[r][g] = a ^ b ^ c;
      assign m1_carry[r][g] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      kerria_compressor_4to2 #(
        .WIDTH (WIDTH)
      ) u_compressor (
        .in0   (m1_sum[r][2*h]),
        .in1   (m1_carry[r][2*h]),
        .in2   (m1_sum[r][2*h+1]),
        .in3   (m1_carry[r][2*h+1]),
        .sum   (level2_sum[r][h]),
        .carry (level2_carry[r][h])
      );
    end

    kerria_compressor_4to2 #(
      .WIDTH (WIDTH)
    ) u_level3 (
      .in0   (level2_sum[r][0]),
      .in1   (level2_carry[r][0]),
      .in2   (level2_sum[r][1]),
      .in3   (level2_carry[r][1]),
      .sum   (level3_sum[r]),
      .carry (level3_carry[r])
    );
  end

  always_ff @(posedge m2_clk) begin
    for (int r = 0; r < 2; r++) begin
      m2_sum[r] <= level3_sum[r];
      m2_carry[r] <= level3_carry[r][WIDTH-1:1];
    end
    m2_top_negative <= m1_top_negative;
  end

  // M3: NEG BITS OF DIGIT 7, FINAL ADDERS
  // The two digit 7 neg bits join through one carry-save row, which is half adders
  // outside columns 14 and 15, so that the final adder has two operands. The row sits
  // here rather than in M2 to even out the stage delays.
  logic [WIDTH-1:0] merged_sum [2];
  logic [WIDTH-1:0] merged_carry [2];
  logic [WIDTH-1:0] final_sum [2];

  for (genvar r = 0; r < 2; r++) begin : g_final
    logic [WIDTH-1:0] carry_word;
    logic [WIDTH-1:0] extra;

    assign carry_word = {m2_carry[r], 1'b0};
    assign extra = {{(WIDTH-16){1'b0}}, m2_top_negative[r], 14'b0};
    assign merged_sum[r] = m2_sum[r] ^ carry_word ^ extra;
    assign merged_carry[r] = {(m2_sum[r][WIDTH-2:0] & carry_word[WIDTH-2:0]) | (m2_sum[r][WIDTH-2:0] & extra[WIDTH-2:0]) | (carry_word[WIDTH-2:0] & extra[WIDTH-2:0]), 1'b0};
    assign final_sum[r] = merged_sum[r] + merged_carry[r];
  end

  // The product is held sign-extended to 40 bits, so that its sign bit does not drive
  // eight accumulator columns. Each sign copy has its own kept register.
  for (genvar r = 0; r < 2; r++) begin : g_product
    logic [39:0] held;

    always_ff @(posedge m3_clk) begin
      held[WIDTH-1:0] <= final_sum[r];
    end

    for (genvar j = WIDTH; j < 40; j++) begin : g_sign
      (* keep *)
      always_ff @(posedge m3_clk) begin
        held[j] <= final_sum[r][WIDTH-1];
      end
    end

    if (r == 0) begin : g_real
      assign product_real = held;
    end else begin : g_imag
      assign product_imag = held;
    end
  end

endmodule

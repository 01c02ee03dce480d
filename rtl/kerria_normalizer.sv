// Right shift with round half to even and saturation to a signed 16-bit result.
module kerria_normalizer #(
  parameter int WIDTH = 40,
  parameter int COPIES = 1                  // register copies of the shift and of the sign
) (
  input  logic [WIDTH-1:0]            value,
  input  logic [COPIES-1:0]           sign,         // each equal to value[WIDTH-1]
  input  logic [COPIES-1:0][5:0]      shift,
  output logic [15:0]                 result
);

  // The shifter forms only the 16 result bits and the guard bit. The range check and the
  // sticky bit come from leading-sign and trailing-zero counts of the input, so the shift
  // drives as few cells as possible. Copy c of the shift and of the sign drives output
  // slice c of each level, so that a register copy can serve each slice.
  localparam int SPAN = WIDTH + 1;          // value with one guard bit below it
  localparam int COUNT_WIDTH = $clog2(WIDTH + 1) + 1;

  // ARITHMETIC SHIFTER
  // Levels run from the largest step down, and level k keeps only the 16 + 2^k bits still needed.
  logic [SPAN-1:0] stage [7];

  assign stage[6] = {value, 1'b0};

  for (genvar n = 0; n < 6; n++) begin : g_level
    localparam int K = 5 - n;
    localparam int STEP = 1 << K;
    localparam int KEEP = (16 + STEP < SPAN) ? 16 + STEP : SPAN;
    for (genvar j = 0; j < SPAN; j++) begin : g_bit
      localparam int COPY = (j < KEEP) ? j * COPIES / KEEP : 0;
      if (j >= KEEP) begin : g_unused
        assign stage[K][j] = 1'b0;
      end else if (j + STEP < SPAN) begin : g_move
        assign stage[K][j] = shift[COPY][K] ? stage[K+1][j + STEP] : stage[K+1][j];
      end else begin : g_fill
        assign stage[K][j] = shift[COPY][K] ? sign[COPY] : stage[K+1][j];
      end
    end
  end

  // RANGE AND STICKY COUNTS
  // leading = number of top bits equal to the sign; the quotient fits 16 bits when
  // leading + shift >= WIDTH - 15. trailing = number of zero bits at the bottom; the bits
  // below the guard are nonzero when trailing + 1 < shift.
  logic [COUNT_WIDTH-1:0] leading;
  logic [COUNT_WIDTH-1:0] trailing;

  always_comb begin
    leading = COUNT_WIDTH'(WIDTH);
    for (int j = 0; j < WIDTH - 1; j++) begin
      if (value[j] != value[j+1]) begin
        leading = COUNT_WIDTH'(WIDTH - 1 - j);
      end
    end
  end

  always_comb begin
    trailing = COUNT_WIDTH'(WIDTH);
    for (int j = WIDTH - 1; j >= 0; j--) begin
      if (value[j]) begin
        trailing = COUNT_WIDTH'(j);
      end
    end
  end

  // ROUND AND SATURATE
  logic [15:0] quotient;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        in_range;
  logic [15:0] rounded;
  logic        overflow;

  assign quotient = stage[0][16:1];
  assign guard = stage[0][0];
  assign sticky = (trailing + COUNT_WIDTH'(1)) < COUNT_WIDTH'(shift[0]);
  assign round_up = guard & (sticky | quotient[0]);
  assign in_range = (leading + COUNT_WIDTH'(shift[0])) >= COUNT_WIDTH'(WIDTH - 15);
  assign rounded = quotient + 16'(round_up);
  assign overflow = ~quotient[15] & rounded[15];

  always_comb begin
    if (!in_range) begin
      result = sign[0] ? 16'h8000 : 16'h7FFF;
    end else if (overflow) begin
      result = 16'h7FFF;
    end else begin
      result = rounded;
    end
  end

endmodule

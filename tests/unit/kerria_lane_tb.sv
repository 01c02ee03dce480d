// Unit testbench of the lane, checked cycle by cycle against a behavioral reference.

module kerria_lane_tb;
  import kerria_pkg::*;

  // FIXED LATENCIES
  // A term sampled at clock edge n leaves its sum at edge n + 4 and its result at edge n + 5.
  localparam int SUM_LATENCY = 4;
  localparam int RESULT_LATENCY = 5;

  // DEVICE UNDER TEST
  logic                 clk = 1'b0;
  logic                 reset = 1'b1;
  logic [31:0]          operand_a = '0;
  logic [31:0]          operand_b = '0;
  logic                 issue = 1'b0;
  logic                 first = 1'b0;
  logic                 last = 1'b0;
  logic                 conj_a = 1'b0;
  logic                 conj_b = 1'b0;
  logic                 negate = 1'b0;
  logic [5:0]           shift = '0;
  logic [TAG_WIDTH-1:0] tag = '0;
  logic [79:0]          sum;
  logic                 sum_valid;
  logic [TAG_WIDTH-1:0] sum_tag;
  logic [31:0]          result;
  logic                 result_valid;
  logic [TAG_WIDTH-1:0] result_tag;

  always #1 clk = ~clk;

  kerria_lane u_lane (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .issue        (issue),
    .first        (first),
    .last         (last),
    .conj_a       (conj_a),
    .conj_b       (conj_b),
    .negate       (negate),
    .shift        (shift),
    .tag          (tag),
    .sum          (sum),
    .sum_valid    (sum_valid),
    .sum_tag      (sum_tag),
    .result       (result),
    .result_valid (result_valid),
    .result_tag   (result_tag)
  );

  // STIMULUS FORMAT
  typedef struct {
    bit                 reset;
    bit                 issue;
    bit                 first;
    bit                 last;
    bit                 conj_a;
    bit                 conj_b;
    bit                 negate;
    logic [15:0]        a_real;
    logic [15:0]        a_imag;
    logic [15:0]        b_real;
    logic [15:0]        b_imag;
    logic [5:0]         shift;
    logic [TAG_WIDTH-1:0] tag;
  } term_t;

  typedef struct {
    longint               sum_real;
    longint               sum_imag;
    int                   shift;
    logic [TAG_WIDTH-1:0] tag;
    longint               due;
  } expect_t;

  term_t   stimulus [$];
  expect_t sum_expected [$];
  expect_t result_expected [$];

  // REFERENCE
  function automatic longint wrap40(longint x);
    return (x <<< 24) >>> 24;
  endfunction

  function automatic longint normalize(longint x, int s);
    longint quotient;
    longint remainder;
    longint half;
    quotient = x >>> s;
    remainder = x - (quotient <<< s);
    if (s > 0) begin
      half = longint'(1) <<< (s - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient = quotient + 1;
      end
    end
    if (quotient > 32767) begin
      quotient = 32767;
    end
    if (quotient < -32768) begin
      quotient = -32768;
    end
    return quotient;
  endfunction

  function automatic void product(input term_t t, output longint re, output longint im);
    longint ar;
    longint ai;
    longint br;
    longint bi;
    ar = longint'($signed(t.a_real));
    ai = longint'($signed(t.a_imag));
    br = longint'($signed(t.b_real));
    bi = longint'($signed(t.b_imag));
    if (t.conj_a) begin
      ai = -ai;
    end
    if (t.conj_b) begin
      bi = -bi;
    end
    re = ar * br - ai * bi;
    im = ar * bi + ai * br;
    if (t.negate) begin
      re = -re;
      im = -im;
    end
  endfunction

  // STIMULUS BUILDERS
  int unsigned terms_issued = 0;
  int unsigned sums_issued = 0;

  function automatic logic [15:0] corner_value(int index);
    case (index)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h0000;
      3: return 16'h0001;
      4: return 16'hFFFF;
      5: return 16'h8001;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] random_value();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 3) begin
      return corner_value($urandom_range(0, 5));
    end
    return 16'($urandom);
  endfunction

  function automatic term_t idle_term();
    term_t t;
    t.reset = 1'b0;
    t.issue = 1'b0;
    // Everything else toggles while idle and must be ignored.
    t.first = 1'($urandom);
    t.last = 1'($urandom);
    t.conj_a = 1'($urandom);
    t.conj_b = 1'($urandom);
    t.negate = 1'($urandom);
    t.a_real = 16'($urandom);
    t.a_imag = 16'($urandom);
    t.b_real = 16'($urandom);
    t.b_imag = 16'($urandom);
    t.shift = 6'($urandom);
    t.tag = TAG_WIDTH'($urandom);
    return t;
  endfunction

  function automatic term_t random_term();
    term_t t;
    t = idle_term();
    t.issue = 1'b1;
    t.first = 1'b0;
    t.last = 1'b0;
    t.a_real = random_value();
    t.a_imag = random_value();
    t.b_real = random_value();
    t.b_imag = random_value();
    t.shift = 6'($urandom_range(0, 40));
    return t;
  endfunction

  // Appends one sum; terms between first and last may be separated by idle cycles.
  function automatic void add_sum(term_t terms [$], int shift_value, int max_gap);
    for (int i = 0; i < terms.size(); i++) begin
      term_t t;
      t = terms[i];
      t.first = (i == 0);
      t.last = (i == terms.size() - 1);
      if (t.last) begin
        t.shift = 6'(shift_value);
        t.tag = TAG_WIDTH'(sums_issued);
      end
      stimulus.push_back(t);
      for (int g = $urandom_range(0, max_gap); g > 0; g--) begin
        stimulus.push_back(idle_term());
      end
    end
    sums_issued++;
  endfunction

  // Terms whose real part adds up to value_real and imaginary part to value_imag.
  function automatic void push_value_terms(ref term_t terms [$], input longint value, input bit imaginary);
    longint high;
    longint remainder;
    term_t  t;
    high = value >>> 30;
    remainder = value - (high <<< 30);
    t = random_term();
    t.conj_a = 1'b0;
    t.conj_b = 1'b0;
    t.a_imag = 16'h0000;
    t.b_real = 16'h0000;
    t.b_imag = 16'h0000;
    for (longint i = 0; i < (high < 0 ? -high : high); i++) begin
      t.a_real = 16'h8000;
      t.negate = (high < 0);
      if (imaginary) t.b_imag = 16'h8000; else t.b_real = 16'h8000;
      terms.push_back(t);
    end
    t.a_real = 16'(remainder >>> 15);
    t.negate = 1'b1;
    if (imaginary) t.b_imag = 16'h8000; else t.b_real = 16'h8000;
    terms.push_back(t);
    t.a_real = 16'(remainder & 32767);
    t.negate = 1'b0;
    if (imaginary) t.b_imag = 16'h0001; else t.b_real = 16'h0001;
    terms.push_back(t);
  endfunction

  function automatic bit fits40(longint x);
    return x >= -(longint'(1) <<< 39) && x < (longint'(1) <<< 39);
  endfunction

  // Values that exercise rounding ties, both neighbours of every saturation bound and
  // the ends of the 40-bit range at shift s.
  function automatic void normalizer_values(int s, ref longint values [$]);
    longint unit;
    longint half;
    unit = longint'(1) <<< s;
    half = (s > 0) ? (longint'(1) <<< (s - 1)) : 0;
    values.push_back(half);
    values.push_back(-half);
    values.push_back(3 * half);
    values.push_back(-3 * half);
    values.push_back(5 * half);
    values.push_back(32767 * unit);
    values.push_back(32767 * unit + half);
    values.push_back(32767 * unit + half - 1);
    values.push_back(32766 * unit + half);
    values.push_back(32768 * unit);
    values.push_back(-32768 * unit);
    values.push_back(-32768 * unit - half);
    values.push_back(-32768 * unit - half - 1);
    values.push_back(-32767 * unit - half);
    values.push_back(-32769 * unit);
    values.push_back(unit - 1);
    values.push_back(-unit + 1);
    values.push_back(half + 1);
    values.push_back(-half - 1);
    values.push_back((longint'(1) <<< 39) - 1);
    values.push_back(-(longint'(1) <<< 39));
    values.push_back(wrap40({$urandom, $urandom}));
  endfunction

  // RUN AND CHECK
  int unsigned checks = 0;
  int unsigned errors = 0;
  longint      cycle = 0;
  longint      model_real = 0;
  longint      model_imag = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_outputs();
    longint got_real;
    longint got_imag;
    if (sum_expected.size() > 0 && sum_expected[0].due == cycle) begin
      expect_t e;
      e = sum_expected.pop_front();
      checks++;
      got_real = longint'($signed(sum[39:0]));
      got_imag = longint'($signed(sum[79:40]));
      if (!sum_valid) begin
        fail($sformatf("sum_valid missing for tag %0d", e.tag));
      end else if (got_real != e.sum_real || got_imag != e.sum_imag || sum_tag != e.tag) begin
        fail($sformatf("sum (%0d, %0d) tag %0d, expected (%0d, %0d) tag %0d",
                       got_real, got_imag, sum_tag, e.sum_real, e.sum_imag, e.tag));
      end
    end else if (sum_valid !== 1'b0) begin
      fail("unexpected sum_valid");
    end

    if (result_expected.size() > 0 && result_expected[0].due == cycle) begin
      expect_t e;
      longint  want_real;
      longint  want_imag;
      e = result_expected.pop_front();
      checks++;
      want_real = normalize(e.sum_real, e.shift);
      want_imag = normalize(e.sum_imag, e.shift);
      got_real = longint'($signed(result[15:0]));
      got_imag = longint'($signed(result[31:16]));
      if (!result_valid) begin
        fail($sformatf("result_valid missing for tag %0d", e.tag));
      end else if (got_real != want_real || got_imag != want_imag || result_tag != e.tag) begin
        fail($sformatf("result (%0d, %0d) tag %0d, expected (%0d, %0d) tag %0d of sum (%0d, %0d) shift %0d",
                       got_real, got_imag, result_tag, want_real, want_imag, e.tag,
                       e.sum_real, e.sum_imag, e.shift));
      end
    end else if (result_valid !== 1'b0) begin
      fail("unexpected result_valid");
    end
  endtask

  task automatic apply(term_t t);
    longint  re;
    longint  im;
    expect_t e;
    reset = t.reset;
    issue = t.issue;
    first = t.first;
    last = t.last;
    conj_a = t.conj_a;
    conj_b = t.conj_b;
    negate = t.negate;
    operand_a = {t.a_imag, t.a_real};
    operand_b = {t.b_imag, t.b_real};
    shift = t.shift;
    tag = t.tag;

    // The term is sampled at the next edge, cycle + 1.
    if (t.reset) begin
      while (sum_expected.size() > 0 && sum_expected[$].due >= cycle + 1) begin
        void'(sum_expected.pop_back());
      end
      while (result_expected.size() > 0 && result_expected[$].due >= cycle + 1) begin
        void'(result_expected.pop_back());
      end
    end else if (t.issue) begin
      product(t, re, im);
      model_real = wrap40((t.first ? 0 : model_real) + re);
      model_imag = wrap40((t.first ? 0 : model_imag) + im);
      terms_issued++;
      if (t.last) begin
        e.sum_real = model_real;
        e.sum_imag = model_imag;
        e.shift = int'(t.shift);
        e.tag = t.tag;
        e.due = cycle + 1 + longint'(SUM_LATENCY);
        sum_expected.push_back(e);
        e.due = cycle + 1 + longint'(RESULT_LATENCY);
        result_expected.push_back(e);
      end
    end
  endtask

  initial begin
    term_t  terms [$];
    term_t  t;
    longint values [$];
    longint other [$];

    // RESET
    for (int i = 0; i < 4; i++) begin
      t = idle_term();
      t.reset = 1'b1;
      stimulus.push_back(t);
    end

    // CORNER OPERANDS, EVERY CONJ AND NEGATE COMBINATION
    // One-term sums, back to back, so every exact product is seen at the sum port.
    for (int mode = 0; mode < 8; mode++) begin
      for (int i = 0; i < 6 * 6 * 6 * 6; i++) begin
        t = random_term();
        t.conj_a = mode[0];
        t.conj_b = mode[1];
        t.negate = mode[2];
        t.a_real = corner_value(i % 6);
        t.a_imag = corner_value((i / 6) % 6);
        t.b_real = corner_value((i / 36) % 6);
        t.b_imag = corner_value((i / 216) % 6);
        terms = {t};
        add_sum(terms, $urandom_range(0, 40), 0);
      end
    end

    // RANDOM SUMS
    for (int n = 0; n < 4000; n++) begin
      terms = {};
      for (int i = $urandom_range(1, 16); i > 0; i--) begin
        terms.push_back(random_term());
      end
      add_sum(terms, $urandom_range(0, 40), (n % 4 == 0) ? 3 : 0);
    end

    // LONG SUMS
    // 200 terms of the largest magnitude reach 2^38.6; 600 terms pass 2^39 and wrap.
    for (int n = 0; n < 3; n++) begin
      terms = {};
      for (int i = 0; i < ((n == 2) ? 600 : 200); i++) begin
        t = random_term();
        t.a_real = 16'h8000;
        t.a_imag = 16'h8000;
        t.b_real = 16'h8000;
        t.b_imag = (n == 1) ? 16'h7FFF : 16'h8000;
        t.conj_a = (n != 0);
        t.conj_b = 1'b0;
        t.negate = (n == 1);
        terms.push_back(t);
      end
      add_sum(terms, $urandom_range(0, 40), 1);
    end

    // MID-TRAFFIC RESET
    // Terms in flight are dropped, a term issued during reset is ignored, and a new sum
    // starts in the first cycle after reset.
    terms = {};
    for (int i = 0; i < 6; i++) begin
      terms.push_back(random_term());
    end
    add_sum(terms, 7, 0);
    add_sum(terms, 9, 0);
    stimulus = stimulus[0:stimulus.size() - 4];
    for (int i = 0; i < 3; i++) begin
      t = random_term();
      t.first = 1'b1;
      t.last = 1'b1;
      t.reset = 1'b1;
      stimulus.push_back(t);
    end
    terms = {random_term(), random_term()};
    add_sum(terms, 3, 0);

    // NORMALIZER: EVERY SHIFT WITH TIES AND SATURATION
    for (int s = 0; s <= 40; s++) begin
      values = {};
      normalizer_values(s, values);
      other = values;
      other.shuffle();
      for (int i = 0; i < values.size(); i++) begin
        if (fits40(values[i]) && fits40(other[i])) begin
          terms = {};
          push_value_terms(terms, values[i], 1'b0);
          push_value_terms(terms, other[i], 1'b1);
          add_sum(terms, s, 0);
        end
      end
    end

    for (int i = 0; i < 8; i++) begin
      stimulus.push_back(idle_term());
    end

    // Drive on the falling edge, check what the rising edge before it produced.
    foreach (stimulus[i]) begin
      @(negedge clk);
      check_outputs();
      apply(stimulus[i]);
    end

    if (sum_expected.size() != 0 || result_expected.size() != 0) begin
      fail($sformatf("%0d sums and %0d results never arrived", sum_expected.size(), result_expected.size()));
    end

    $display("kerria_lane_tb: %0d terms, %0d sums, %0d checks, %0d errors", terms_issued, sums_issued, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  end

endmodule

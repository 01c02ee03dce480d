// Unit testbench of the inversion unit against expected values from the reference script.
module kerria_inversion_tb;

  parameter int LANES = 4;
  parameter bit REAL_LANES = 1'b1;            // 0: behavioral lane model below

  localparam int TAG_WIDTH = kerria_pkg::TAG_WIDTH;
  localparam int SLOTS = 36;
  localparam int LIMIT_CYCLES = 400;
  localparam int HELD_GROUPS = 2 * ((4 + LANES - 1) / LANES);

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // DUT
  logic                                gram_start;
  logic [31:0]                         rho;
  logic [5:0]                          gram_shift;
  logic                                gram_shift_valid;
  logic                                gram_done;
  logic                                inversion_start;
  logic                                inversion_done;
  logic [5:0]                          inverse_shift;
  logic [LANES-1:0][79:0]              sum;
  logic [LANES-1:0]                    sum_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0]     sum_tag;
  logic [LANES-1:0][31:0]              result;
  logic [LANES-1:0]                    result_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0]     result_tag;
  logic [LANES-1:0][31:0]              operand_a;
  logic [LANES-1:0][31:0]              operand_b;
  logic [LANES-1:0]                    issue;
  logic [LANES-1:0]                    first;
  logic [LANES-1:0]                    last;
  logic [LANES-1:0]                    conj_a;
  logic [LANES-1:0]                    conj_b;
  logic [LANES-1:0]                    negate;
  logic [LANES-1:0][5:0]               shift;
  logic [LANES-1:0][TAG_WIDTH-1:0]     tag;
  logic [LANES-1:0][1:0][35:0]         read_select;
  logic [LANES-1:0][31:0]              read_data;

  kerria_inversion #(.LANES(LANES)) dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .gram_start       (gram_start),
    .rho              ({2{rho}}),
    .gram_shift       (gram_shift),
    .gram_shift_valid (gram_shift_valid),
    .gram_done        (gram_done),
    .sum              (sum),
    .sum_valid        (sum_valid),
    .sum_tag          (sum_tag),
    .result           (result),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .inversion_start  (inversion_start),
    .inversion_done   (inversion_done),
    .inverse_shift    (inverse_shift),
    .lane_operand_a   (operand_a),
    .lane_operand_b   (operand_b),
    .lane_issue       (issue),
    .lane_first       (first),
    .lane_last        (last),
    .lane_conj_a      (conj_a),
    .lane_conj_b      (conj_b),
    .lane_negate      (negate),
    .lane_shift       (shift),
    .lane_tag         (tag),
    .read_select      (read_select),
    .read_data        (read_data)
  );

  // NORMALIZATION
  function automatic longint normalize(longint x, int s);
    longint quotient;
    longint remainder;
    longint half;
    if (s > 0) begin
      quotient = x >>> s;
      remainder = x - (quotient <<< s);
      half = 64'sd1 <<< (s - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient = quotient + 1;
      end
    end else begin
      quotient = x;
    end
    if (quotient > 32767) return 32767;
    if (quotient < -32768) return -32768;
    return quotient;
  endfunction

  // LANES
  // The Gram pass is driven by the testbench; the inversion schedule runs on the lanes.
  logic                            gram_drive;
  logic [LANES-1:0][79:0]          drive_sum;
  logic [LANES-1:0]                drive_sum_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0] drive_sum_tag;
  logic [LANES-1:0][31:0]          drive_result;
  logic [LANES-1:0]                drive_result_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0] drive_result_tag;
  logic [LANES-1:0][79:0]          lane_sum;
  logic [LANES-1:0]                lane_sum_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0] lane_sum_tag;
  logic [LANES-1:0][31:0]          lane_result;
  logic [LANES-1:0]                lane_result_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0] lane_result_tag;

  assign sum = gram_drive ? drive_sum : lane_sum;
  assign sum_valid = gram_drive ? drive_sum_valid : lane_sum_valid;
  assign sum_tag = gram_drive ? drive_sum_tag : lane_sum_tag;
  assign result = gram_drive ? drive_result : lane_result;
  assign result_valid = gram_drive ? drive_result_valid : lane_result_valid;
  assign result_tag = gram_drive ? drive_result_tag : lane_result_tag;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    if (REAL_LANES) begin : g_real
      kerria_lane u_lane (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (1'b0),
        .operand_a    (operand_a[l]),
        .operand_b    (operand_b[l]),
        .issue        (issue[l]),
        .first        (first[l]),
        .last         (last[l]),
        .conj_a       (conj_a[l]),
        .conj_b       (conj_b[l]),
        .negate       (negate[l]),
        .shift        (shift[l]),
        .tag          (tag[l]),
        .sum          (lane_sum[l]),
        .sum_valid    (lane_sum_valid[l]),
        .sum_tag      (lane_sum_tag[l]),
        .result       (lane_result[l]),
        .result_valid (lane_result_valid[l]),
        .result_tag   (lane_result_tag[l])
      );
    end else begin : g_model
      // operand registers in cycle 1, three multiplier stages, accumulate in cycle 5,
      // normalize in cycle 6
      logic [3:0]           valid;
      longint               product_real [4];
      longint               product_imag [4];
      logic [3:0]           term_first;
      logic [3:0]           term_last;
      logic [5:0]           term_shift [4];
      logic [TAG_WIDTH-1:0] term_tag [4];
      longint               accumulator_real;
      longint               accumulator_imag;
      longint               ar, ai, br, bi, pr, pi;
      logic [5:0]           sum_shift;

      always @(posedge clk) begin
        if (reset) begin
          valid <= '0;
          lane_sum_valid[l] <= 1'b0;
          lane_result_valid[l] <= 1'b0;
        end else begin
          ar = longint'($signed(operand_a[l][15:0]));
          ai = longint'($signed(operand_a[l][31:16]));
          br = longint'($signed(operand_b[l][15:0]));
          bi = longint'($signed(operand_b[l][31:16]));
          if (conj_a[l]) ai = -ai;
          if (conj_b[l]) bi = -bi;
          pr = ar * br - ai * bi;
          pi = ar * bi + ai * br;
          if (negate[l]) begin
            pr = -pr;
            pi = -pi;
          end
          valid <= {valid[2:0], issue[l]};
          product_real[0] <= pr;
          product_imag[0] <= pi;
          term_first[0] <= first[l];
          term_last[0] <= last[l];
          term_shift[0] <= shift[l];
          term_tag[0] <= tag[l];
          for (int k = 1; k < 4; k++) begin
            product_real[k] <= product_real[k - 1];
            product_imag[k] <= product_imag[k - 1];
            term_first[k] <= term_first[k - 1];
            term_last[k] <= term_last[k - 1];
            term_shift[k] <= term_shift[k - 1];
            term_tag[k] <= term_tag[k - 1];
          end
          if (valid[3]) begin
            accumulator_real <= (term_first[3] ? 0 : accumulator_real) + product_real[3];
            accumulator_imag <= (term_first[3] ? 0 : accumulator_imag) + product_imag[3];
            lane_sum_tag[l] <= term_tag[3];
            sum_shift <= term_shift[3];
          end
          lane_sum_valid[l] <= valid[3] && term_last[3];
          lane_result_valid[l] <= lane_sum_valid[l];
          lane_result_tag[l] <= lane_sum_tag[l];
          lane_result[l] <= {16'(normalize(accumulator_imag, int'(sum_shift))),
                             16'(normalize(accumulator_real, int'(sum_shift)))};
        end
      end

      assign lane_sum[l] = {40'(accumulator_imag), 40'(accumulator_real)};
    end
  end

  // EXPECTED VALUES
  int     file;
  int     cases;
  longint expected_rho;
  int     expected_g;
  int     expected_f;
  longint gram_real [SLOTS];
  longint gram_imag [SLOTS];
  longint a_real [SLOTS];
  longint a_imag [SLOTS];
  int     sequence_length [SLOTS];
  longint sequence_real [SLOTS][6];
  longint sequence_imag [SLOTS][6];
  longint ainv_real [8][8];
  longint ainv_imag [8][8];

  function automatic int slot_of(int i, int j);
    return 8 * i - (i * (i - 1)) / 2 + (j - i);
  endfunction

  // Entry n of a diagonal block in Gram pass order, its diagonal first
  function automatic int block_slot(int block, int entry);
    int i;
    int j;
    case (entry)
      0, 1, 2, 3: begin i = entry; j = entry; end
      4: begin i = 0; j = 1; end
      5: begin i = 0; j = 2; end
      6: begin i = 0; j = 3; end
      7: begin i = 1; j = 2; end
      8: begin i = 1; j = 3; end
      default: begin i = 2; j = 3; end
    endcase
    return slot_of(4 * block + i, 4 * block + j);
  endfunction

  function automatic bit read_case();
    int code;
    code = $fscanf(file, "%d %d %d", expected_rho, expected_g, expected_f);
    if (code != 3) return 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      code = $fscanf(file, "%d %d", gram_real[s], gram_imag[s]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      code = $fscanf(file, "%d %d", a_real[s], a_imag[s]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      code = $fscanf(file, "%d", sequence_length[s]);
      for (int k = 0; k < sequence_length[s]; k++) begin
        code = $fscanf(file, "%d %d", sequence_real[s][k], sequence_imag[s][k]);
      end
    end
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        code = $fscanf(file, "%d %d", ainv_real[r][c], ainv_imag[r][c]);
      end
    end
    return code == 2;
  endfunction

  int errors = 0;
  int checks = 0;
  int longest = 0;

  // WRITE MONITOR
  // Every triangle write during the schedule is recorded per slot and compared in order
  // with t, L, u, M, r and Ainv of the reference.
  logic   recording;
  int     written [SLOTS];
  longint written_real [SLOTS][8];
  longint written_imag [SLOTS][8];

  for (genvar s = 0; s < SLOTS; s++) begin : g_monitor
    always @(posedge clk) begin
      if (recording && dut.g_slot[s].write) begin
        if (written[s] < 8) begin
          written_real[s][written[s]] = longint'($signed(dut.g_slot[s].data[15:0]));
          written_imag[s][written[s]] = longint'($signed(dut.g_slot[s].data[31:16]));
        end
        written[s] = written[s] + 1;
      end
    end
  end

  // The unit must never find a lane output that it did not tag.
  always @(posedge clk) begin
    if (!reset && !gram_drive) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_result_valid[l] && lane_result_tag[l][6]) begin
          $display("lane %0d returned a Gram tag during the schedule", l);
          errors++;
        end
      end
    end
  end

  // CASE

  task automatic check(string what, longint got, longint want);
    checks++;
    if (got != want) begin
      errors++;
      if (errors < 20) $display("MISMATCH %s: got %0d expected %0d", what, got, want);
    end
  endtask

  task automatic drive_idle();
    drive_sum_valid = '0;
    drive_result_valid = '0;
    drive_sum = '0;
    drive_result = '0;
    drive_sum_tag = '0;
    drive_result_tag = '0;
  endtask

  task automatic run_case(int index);
    int held [HELD_GROUPS][LANES];
    int rest [SLOTS];
    int rest_count;
    bit is_held [SLOTS];
    int cycles;
    int s;

    // held groups alternate between the two diagonal blocks until both diagonals are in
    for (int g = 0; g < HELD_GROUPS; g++) begin
      for (int l = 0; l < LANES; l++) begin
        held[g][l] = block_slot(g % 2, LANES * (g / 2) + l);
      end
    end
    for (int k = 0; k < SLOTS; k++) is_held[k] = 1'b0;
    for (int g = 0; g < HELD_GROUPS; g++) for (int l = 0; l < LANES; l++) is_held[held[g][l]] = 1'b1;
    rest_count = 0;
    for (int k = 0; k < SLOTS; k++) begin
      if (!is_held[k]) begin
        rest[rest_count] = k;
        rest_count++;
      end
    end

    // gram pass
    @(negedge clk);
    gram_drive = 1'b1;
    rho = 32'(expected_rho);
    gram_start = 1'b1;
    @(negedge clk);
    gram_start = 1'b0;
    for (int g = 0; g < HELD_GROUPS; g++) begin
      repeat (3) @(negedge clk);
      for (int l = 0; l < LANES; l++) begin
        drive_sum_valid[l] = 1'b1;
        drive_sum[l] = {40'(gram_imag[held[g][l]]), 40'(gram_real[held[g][l]])};
        drive_sum_tag[l] = {2'b11, 6'(held[g][l])};
      end
      @(negedge clk);
      drive_idle();
      for (int l = 0; l < LANES; l++) begin
        drive_result_valid[l] = 1'b1;
        drive_result[l] = 32'hDEAD_BEEF;
        drive_result_tag[l] = {2'b11, 6'(held[g][l])};
      end
      @(negedge clk);
      drive_idle();
    end
    cycles = 0;
    while (!gram_shift_valid && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    check("gram_shift", longint'(gram_shift), longint'(expected_g));
    for (int k = 0; k < rest_count; k += LANES) begin
      for (int l = 0; l < LANES; l++) begin
        if (k + l < rest_count) begin
          s = rest[k + l];
          drive_sum_valid[l] = 1'b1;
          drive_sum[l] = {40'(gram_imag[s]), 40'(gram_real[s])};
          drive_sum_tag[l] = {2'b01, 6'(s)};
        end
      end
      @(negedge clk);
      drive_idle();
      for (int l = 0; l < LANES; l++) begin
        if (k + l < rest_count) begin
          s = rest[k + l];
          drive_result_valid[l] = 1'b1;
          drive_result[l] = {16'(a_imag[s]), 16'(a_real[s])};
          drive_result_tag[l] = {2'b01, 6'(s)};
        end
      end
      @(negedge clk);
      drive_idle();
    end
    cycles = 0;
    while (!gram_done && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    check("gram_done", longint'(gram_done), 1);
    for (int k = 0; k < SLOTS; k++) begin
      check($sformatf("case %0d A slot %0d re", index, k),
            longint'($signed(dut.triangle[k][15:0])), a_real[k]);
      check($sformatf("case %0d A slot %0d im", index, k),
            longint'($signed(dut.triangle[k][31:16])), a_imag[k]);
    end

    // inversion
    repeat (2) @(negedge clk);
    gram_drive = 1'b0;
    for (int k = 0; k < SLOTS; k++) written[k] = 0;
    recording = 1'b1;
    inversion_start = 1'b1;
    @(negedge clk);
    inversion_start = 1'b0;
    cycles = 1;
    while (!inversion_done && cycles < 2 * LIMIT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    recording = 1'b0;
    if (cycles > longest) longest = cycles;
    check($sformatf("case %0d inversion cycles within %0d", index, LIMIT_CYCLES),
          longint'(cycles <= LIMIT_CYCLES), 1);
    check($sformatf("case %0d inverse_shift", index), longint'(inverse_shift),
          longint'(expected_f));
    for (int k = 0; k < SLOTS; k++) begin
      check($sformatf("case %0d slot %0d write count", index, k), longint'(written[k]),
            longint'(sequence_length[k]));
      for (int n = 0; n < sequence_length[k] && n < written[k]; n++) begin
        check($sformatf("case %0d slot %0d write %0d re", index, k, n), written_real[k][n],
              sequence_real[k][n]);
        check($sformatf("case %0d slot %0d write %0d im", index, k, n), written_imag[k][n],
              sequence_imag[k][n]);
      end
    end

    // weights-pass read port: one-hot slot, the stored upper entry comes back unconjugated
    for (int n = 0; n < 64; n += LANES) begin
      read_select = '0;
      for (int l = 0; l < LANES; l++) begin
        int row;
        int column;
        int low;
        int high;
        row = ((n + l) % 64) / 8;
        column = (n + l) % 8;
        low = row < column ? row : column;
        high = row < column ? column : row;
        read_select[l][0][8 * low - (low * (low - 1)) / 2 + (high - low)] = 1'b1;
        read_select[l][1][8 * low - (low * (low - 1)) / 2 + (high - low)] = 1'b1;
      end
      #1;
      for (int l = 0; l < LANES; l++) begin
        if (n + l < 64) begin
          int low;
          int high;
          low = ((n + l) / 8) < ((n + l) % 8) ? (n + l) / 8 : (n + l) % 8;
          high = ((n + l) / 8) < ((n + l) % 8) ? (n + l) % 8 : (n + l) / 8;
          check($sformatf("case %0d read %0d re", index, n + l),
                longint'($signed(read_data[l][15:0])), ainv_real[low][high]);
          check($sformatf("case %0d read %0d im", index, n + l),
                longint'($signed(read_data[l][31:16])), ainv_imag[low][high]);
        end
      end
    end
    read_select = '0;
  endtask

  // SEQUENCE
  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) path = "cases.txt";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    void'($fscanf(file, "%d", cases));
    gram_drive = 1'b1;
    gram_start = 1'b0;
    inversion_start = 1'b0;
    recording = 1'b0;
    rho = '0;
    read_select = '0;
    drive_idle();
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);
    for (int n = 0; n < cases; n++) begin
      if (!read_case()) $fatal(1, "case %0d incomplete in %s", n, path);
      run_case(n);
    end
    $display("LANES %0d: %0d cases, %0d checks, %0d mismatches, inversion_start to inversion_done %0d cycles",
             LANES, cases, checks, errors, longest);
    if (cases == 0 || errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule

// Unit testbench of the quantizer against vectors from the reference model.
`timescale 1ns / 1ps

module kerria_quantizer_tb;
  import kerria_pkg::*;

  localparam int STEPS = (8 + LANES - 1) / LANES;

  logic clk = 1'b0;
  logic reset;

  always #0.5 clk = ~clk;

  // DEVICE UNDER TEST
  logic                    start;
  logic signed [7:0]       block_shift;
  logic [LANES-1:0]        product_valid;
  logic [LANES-1:0][79:0]  product;
  logic [LANES-1:0][8:0]   product_index;
  logic                    row_write;
  logic [5:0]              row_index;
  logic [255:0]            row_data;
  logic [4:0]              row_exponent;
  logic                    done;
  logic                    load_done;

  kerria_quantizer dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .start         (start),
    .block_shift   (block_shift),
    .product_valid (product_valid),
    .product       (product),
    .product_index (product_index),
    .row_write     (row_write),
    .row_index     (row_index),
    .row_data      (row_data),
    .row_exponent  (row_exponent),
    .done          (done),
    .load_done     (load_done)
  );

  // CASE DATA
  logic [63:0] values [1601];
  int          value_count;
  int          errors;
  int          checks;
  int          rows_seen;
  int          done_seen;
  logic        checking;

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  function automatic logic [79:0] product_word(int n);
    logic [39:0] real_part;
    logic [39:0] imaginary_part;
    real_part = values[1 + 2 * n][39:0];
    imaginary_part = values[2 + 2 * n][39:0];
    return {imaginary_part, real_part};
  endfunction

  // rows from the quantizer, checked as they are written
  always @(posedge clk) begin
    if (checking && row_write) begin
      int base;
      logic [255:0] expected;
      base = 1025 + 9 * int'(row_index);
      for (int j = 0; j < 8; j++) expected[32*j +: 32] = values[base + 1 + j][31:0];
      checks += 2;
      if (int'(row_index) != rows_seen) begin
        errors++;
        $display("MISMATCH row order: row %0d written as row %0d", rows_seen, row_index);
      end
      if (row_exponent !== values[base][4:0] || row_data !== expected) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH row %0d: exponent %0d expected %0d", row_index, row_exponent, values[base][4:0]);
          $display("  data     %h", row_data);
          $display("  expected %h", expected);
        end
      end
      rows_seen++;
    end
    if (checking && done) done_seen++;
    if (checking && load_done !== done) begin
      errors++;
      $display("MISMATCH load_done %b against done %b", load_done, done);
    end
  end

  task automatic run_case(string name, string path, int gap);
    int file;
    int count;
    int cycles;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MISSING vector file %s", path);
      errors++;
      return;
    end
    value_count = 0;
    while (!$feof(file) && value_count < 1601) begin
      count = $fscanf(file, "%h\n", values[value_count]);
      if (count != 1) break;
      value_count++;
    end
    $fclose(file);
    if (value_count != 1601) begin
      $display("BAD vector file %s (%0d values)", path, value_count);
      errors++;
      return;
    end

    rows_seen = 0;
    done_seen = 0;
    checking = 1'b1;
    block_shift = 8'(values[0]);
    start = 1'b1;
    tick();
    start = 1'b0;
    tick();

    // rows in antenna order, ceil(8 / LANES) cycles a row, lane l takes layer step x LANES + l
    cycles = 0;
    for (int a = 0; a < 64; a++) begin
      for (int s = 0; s < STEPS; s++) begin
        for (int l = 0; l < LANES; l++) begin
          int j;
          j = s * LANES + l;
          product_valid[l] = j < 8;
          product[l] = j < 8 ? product_word(8 * a + j) : {80{1'b1}};
          product_index[l] = 9'(8 * a + (j % 8));
        end
        tick();
        cycles++;
        product_valid = '0;
        repeat (gap) begin
          tick();
          cycles++;
        end
      end
    end
    while (done_seen == 0 && cycles < 1000) begin
      tick();
      cycles++;
    end
    checking = 1'b0;
    checks++;
    if (rows_seen != 64 || done_seen != 1) begin
      errors++;
      $display("MISMATCH %s: %0d rows and %0d done pulses", name, rows_seen, done_seen);
    end
    $display("case %-32s gap %0d: first product to done %0d cycles", name, gap, cycles);
  endtask

  // SEQUENCE
  initial begin
    string directory;
    string list;
    string name;
    int    file;
    int    count;
    errors = 0;
    checks = 0;
    checking = 1'b0;
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/power/vectors";
    reset = 1'b1;
    start = 1'b0;
    block_shift = '0;
    product_valid = '0;
    product = '0;
    product_index = '0;
    repeat (4) tick();
    reset = 1'b0;
    tick();

    list = {directory, "/quantizer_cases.txt"};
    file = $fopen(list, "r");
    if (file == 0) begin
      $display("MISSING case list %s", list);
      errors++;
    end else begin
      while (!$feof(file)) begin
        count = $fscanf(file, "%s\n", name);
        if (count != 1) break;
        run_case(name, {directory, "/", name, ".hex"}, 0);
        run_case(name, {directory, "/", name, ".hex"}, 3);
      end
      $fclose(file);
    end

    if (checks < 100) begin
      $display("TOO FEW checks (%0d)", checks);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS kerria_quantizer_tb LANES=%0d: %0d checks", LANES, checks);
    end else begin
      $display("FAIL kerria_quantizer_tb LANES=%0d: %0d of %0d checks", LANES, errors, checks);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("TIMEOUT");
    $fatal(1);
  end

endmodule

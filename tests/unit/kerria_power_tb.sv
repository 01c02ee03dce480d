// Unit testbench of the power unit against vectors from the reference model.
`timescale 1ns / 1ps

module kerria_power_tb;
  import kerria_pkg::*;

  localparam int ROUNDS = (512 + LANES - 1) / LANES;
  localparam int LIMIT_COPIES = 6;

  logic clk = 1'b0;
  logic reset;

  always #0.5 clk = ~clk;

  // DEVICE UNDER TEST
  logic [4:0]                  subband;
  logic [4:0]                  exponent;
  logic [15:0]                 step;
  logic [5:0]                  limit_exponent;
  logic [LIMIT_COPIES-1:0][7:0] limit_group_select;
  logic [127:0]                limit_word;
  logic                        clear_start;
  logic                        clear_done;
  logic                        prepare_start;
  logic                        prepare_done;
  logic                        d_fetch;
  logic [2:0]                  d_fetch_group;
  logic [127:0]                d_word;
  logic                        update_start;
  logic signed [7:0]           weight_exponent;
  logic [LANES-1:0]            weight_valid;
  logic [LANES-1:0][31:0]      weight;
  logic [LANES-1:0][8:0]       weight_index;
  logic                        update_done;
  logic                        all_within_limits;
  logic                        scale_start;
  logic                        scale_done;
  logic [15:0]                 scale_mantissa;
  logic [4:0]                  scale_shift;

  kerria_power #(
    .LIMIT_COPIES (LIMIT_COPIES)
  ) dut (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .subband           (subband),
    .exponent          (exponent),
    .step              (step),
    .limit_exponent    (limit_exponent),
    .limit_group_select (limit_group_select),
    .limit_word        (limit_word),
    .clear_start       (clear_start),
    .clear_done        (clear_done),
    .prepare_start     (prepare_start),
    .prepare_done      (prepare_done),
    .d_fetch           (d_fetch),
    .d_fetch_group     (d_fetch_group),
    .d_word            (d_word),
    .update_start      (update_start),
    .weight_exponent   (weight_exponent),
    .weight_valid      (weight_valid),
    .weight            (weight),
    .weight_index      (weight_index),
    .update_done       (update_done),
    .all_within_limits (all_within_limits),
    .scale_start       (scale_start),
    .scale_done        (scale_done),
    .scale_mantissa    (scale_mantissa),
    .scale_shift       (scale_shift)
  );

  // REGISTER FILE LIMIT PORT
  // Each bit of the word takes its group from the copy that the register file uses for it, so
  // a copy that strays from the others corrupts the limits copied to the RAM.
  logic [15:0] limits [64];
  int          select_errors;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      limit_word[i] = 1'b0;
      for (int g = 0; g < 8; g++) begin
        limit_word[i] = limit_word[i] | (limit_group_select[i * LIMIT_COPIES / 128][g] & limits[8 * g + i / 16][i % 16]);
      end
    end
  end

  // every copy one-hot and equal to the first, in every cycle out of reset
  always @(posedge clk) begin
    if (!reset) begin
      for (int c = 0; c < LIMIT_COPIES; c++) begin
        if (!$onehot(limit_group_select[c]) || limit_group_select[c] !== limit_group_select[0]) begin
          select_errors++;
          if (select_errors <= 5) $display("MISMATCH limit group select copy %0d: %b", c, limit_group_select[c]);
        end
      end
    end
  end

  // CASE DATA
  logic [63:0] values [1024];
  int          value_count;
  int          errors;
  int          checks;
  int          prepare_cycles;
  int          update_cycles;
  int          scale_cycles;
  int          clear_cycles;
  logic [127:0] shadow [256];

  function automatic logic [127:0] pack16(int base);
    logic [127:0] word;
    for (int k = 0; k < 8; k++) word[16*k +: 16] = values[base + k][15:0];
    return word;
  endfunction

  task automatic check(string what, logic [127:0] seen, logic [127:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      if (errors <= 20) $display("MISMATCH %s: seen %h expected %h", what, seen, expected);
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic fetch_check(string what, int base);
    for (int g = 0; g < 8; g++) begin
      d_fetch = 1'b1;
      d_fetch_group = 3'(g);
      tick();
      d_fetch = 1'b0;
      check($sformatf("%s group %0d", what, g), d_word, pack16(base + 8 * g));
    end
  endtask

  task automatic run_case(string name, string path);
    int file;
    int count;
    int cycles;
    int s;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MISSING vector file %s", path);
      errors++;
      return;
    end
    value_count = 0;
    while (!$feof(file) && value_count < 1024) begin
      count = $fscanf(file, "%h\n", values[value_count]);
      if (count != 1) break;
      value_count++;
    end
    $fclose(file);
    if (value_count != 5 + 64 + 64 + 512 + 64 * 3 + 3) begin
      $display("BAD vector file %s (%0d values)", path, value_count);
      errors++;
      return;
    end

    // header: subband, e, step, LE, Ew; then P, mu, W16, d, mu', d', all_ok, c16, cs
    s = int'(values[0]);
    subband = 5'(values[0]);
    exponent = 5'(values[1]);
    step = 16'(values[2]);
    limit_exponent = 6'(values[3]);
    for (int a = 0; a < 64; a++) limits[a] = 16'(values[5 + a]);
    for (int g = 0; g < 8; g++) begin
      shadow[8 * s + g] = pack16(69 + 8 * g);
      dut.u_dual_ram.u_macro.memory[8 * s + g] = shadow[8 * s + g];
    end

    // prepare
    prepare_start = 1'b1;
    tick();
    prepare_start = 1'b0;
    cycles = 1;
    while (!prepare_done && cycles < 2000) begin
      tick();
      cycles++;
    end
    prepare_cycles = cycles;
    for (int g = 0; g < 8; g++) begin
      check($sformatf("%s limit word %0d", name, g), dut.u_dual_ram.u_macro.memory[152 + g], pack16(5 + 8 * g));
    end
    fetch_check({name, " prepared d"}, 645);

    // weights pass, one round of LANES results every 8 cycles
    weight_exponent = 8'(values[4]);
    update_start = 1'b1;
    tick();
    update_start = 1'b0;
    repeat (7) tick();
    for (int r = 0; r < ROUNDS; r++) begin
      for (int l = 0; l < LANES; l++) begin
        int n;
        n = r * LANES + l;
        weight_valid[l] = n < 512;
        weight[l] = n < 512 ? 32'(values[133 + n]) : 32'hDEAD_BEEF;
        weight_index[l] = 9'(n);
      end
      tick();
      weight_valid = '0;
      if (r != ROUNDS - 1) repeat (7) tick();
    end
    cycles = 1;
    while (!update_done && cycles < 2000) begin
      tick();
      cycles++;
    end
    update_cycles = cycles;
    check({name, " all_within_limits"}, 128'(all_within_limits), values[837]);
    for (int g = 0; g < 8; g++) begin
      shadow[8 * s + g] = pack16(709 + 8 * g);
    end
    fetch_check({name, " updated d"}, 773);

    // scale factor
    scale_start = 1'b1;
    tick();
    scale_start = 1'b0;
    cycles = 1;
    while (!scale_done && cycles < 2000) begin
      tick();
      cycles++;
    end
    scale_cycles = cycles;
    check({name, " c16"}, 128'(scale_mantissa), values[838]);
    check({name, " cs"}, 128'(scale_shift), values[839]);

    // every dual word, this subband updated and the others untouched
    for (int w = 0; w < 144; w++) begin
      check($sformatf("%s dual word %0d", name, w), dut.u_dual_ram.u_macro.memory[w], shadow[w]);
    end
    $display("case %-28s prepare %0d cycles, last round to update_done %0d cycles, scale %0d cycles",
             name, prepare_cycles, update_cycles, scale_cycles);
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
    select_errors = 0;
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/power/vectors";
    reset = 1'b1;
    clear_start = 1'b0;
    prepare_start = 1'b0;
    update_start = 1'b0;
    scale_start = 1'b0;
    d_fetch = 1'b0;
    d_fetch_group = '0;
    weight_valid = '0;
    weight = '0;
    weight_index = '0;
    weight_exponent = '0;
    subband = '0;
    exponent = '0;
    step = '0;
    limit_exponent = '0;
    for (int a = 0; a < 64; a++) limits[a] = 16'hFFFF;
    for (int w = 0; w < 256; w++) begin
      dut.u_dual_ram.u_macro.memory[w] = {4{$urandom()}};
    end
    repeat (4) tick();
    reset = 1'b0;
    tick();

    // clear
    clear_start = 1'b1;
    tick();
    clear_start = 1'b0;
    clear_cycles = 1;
    while (!clear_done && clear_cycles < 1000) begin
      tick();
      clear_cycles++;
    end
    for (int w = 0; w < 256; w++) begin
      shadow[w] = dut.u_dual_ram.u_macro.memory[w];
      if (w < 144) check($sformatf("cleared word %0d", w), shadow[w], '0);
    end
    $display("clear %0d cycles", clear_cycles);
    for (int w = 0; w < 144; w++) begin
      shadow[w] = {4{$urandom()}};
      dut.u_dual_ram.u_macro.memory[w] = shadow[w];
    end

    list = {directory, "/power_cases.txt"};
    file = $fopen(list, "r");
    if (file == 0) begin
      $display("MISSING case list %s", list);
      errors++;
    end else begin
      while (!$feof(file)) begin
        count = $fscanf(file, "%s\n", name);
        if (count != 1) break;
        run_case(name, {directory, "/", name, ".hex"});
      end
      $fclose(file);
    end

    if (checks < 100) begin
      $display("TOO FEW checks (%0d)", checks);
      errors++;
    end
    checks++;
    if (select_errors != 0) begin
      $display("MISMATCH limit group select in %0d cycles", select_errors);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS kerria_power_tb LANES=%0d: %0d checks", LANES, checks);
    end else begin
      $display("FAIL kerria_power_tb LANES=%0d: %0d of %0d checks", LANES, errors, checks);
      $fatal(1);
    end
    $finish;
  end

  // rows reach the engine at least 10 cycles apart, as its fixed phases require
  int row_gap = 1000;

  always @(posedge clk) begin
    if (!reset && dut.row_ready) begin
      if (row_gap < 10) begin
        $display("OVERRUN row %0d only %0d cycles after the previous row", dut.row_antenna, row_gap);
        errors++;
      end
      row_gap = 1;
    end else if (row_gap < 1000) begin
      row_gap++;
    end
  end

  initial begin
    #2000000;
    $display("TIMEOUT");
    $fatal(1);
  end

endmodule

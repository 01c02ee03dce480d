// Exhaustive check of the reciprocal square root over every 16-bit pivot input.
module kerria_rsqrt_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start;
  logic [15:0] value;
  logic [2:0]  index;
  logic        root_valid;
  logic [14:0] root;
  logic [2:0]  root_index;

  always #5 clk = ~clk;

  kerria_rsqrt dut (
    .clk        (clk),
    .reset      (reset),
    .start      (start),
    .value      (value),
    .index      (index),
    .root_valid (root_valid),
    .root       (root),
    .root_index (root_index)
  );

  // largest r with r^2 x pivot <= 2^36, pivot floored at 256
  function automatic longint expected_root(int input_value);
    longint pivot;
    longint r;
    pivot = (input_value < 256) ? 256 : input_value;
    r = 0;
    for (int b = 15; b >= 0; b--) begin
      if ((r + (64'sd1 <<< b)) * (r + (64'sd1 <<< b)) * pivot <= (64'sd1 <<< 36)) begin
        r = r + (64'sd1 <<< b);
      end
    end
    return r;
  endfunction

  int errors = 0;
  int latency;

  initial begin
    start = 1'b0;
    value = '0;
    index = '0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    for (int v = -32768; v < 32768; v++) begin
      @(negedge clk);
      start = 1'b1;
      value = 16'(v);
      index = 3'(v);
      @(negedge clk);
      start = 1'b0;
      latency = 1;
      while (!root_valid && latency < 20) begin
        @(negedge clk);
        latency++;
      end
      if (latency != 15 || longint'(root) != expected_root(v) || root_index != 3'(v)) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH value %0d: root %0d expected %0d, latency %0d", v, root,
                   expected_root(v), latency);
        end
      end
    end
    $display("rsqrt: 65536 inputs, %0d mismatches, latency %0d cycles", errors, latency);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule

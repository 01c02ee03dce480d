// Sequential divider forming d = floor((2^23 - 1) / (256 + mu)), one radix-4 quotient digit a cycle.
module kerria_power_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] dual,
  output logic        busy,
  output logic        done,             // quotient valid, nine cycles after start
  output logic [14:0] quotient
);

  logic [16:0] divisor;
  logic [16:0] divisor_copy;            // feeds the triple, to keep each divisor flop within 24 loads
  logic [18:0] triple;                  // 3 x divisor
  logic [16:0] remainder;
  logic [14:0] digits;
  logic [2:0]  count;
  logic        gated_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= busy && count == 3'd7;
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        busy <= count != 3'd7;
        count <= count + 1'b1;
      end
    end
  end

  kerria_clock_gate u_gate (
    .clk       (clk),
    .enable    (start || busy),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // RESTORING STEPS
  // The dividend is all ones, so every step shifts in two 1 bits. Its top seven bits (127)
  // seed the remainder, and the first digit is 0 or 1 because 511 is below 2 x 256. The
  // triple is not ready for that first step, so it starts at its maximum and never wins.
  logic [18:0] shifted;
  logic [19:0] trial_one;
  logic [19:0] trial_two;
  logic [19:0] trial_three;
  logic [1:0]  digit;
  logic [16:0] remainder_next;

  assign shifted = {remainder, 2'b11};
  assign trial_one = {1'b0, shifted} - {3'b000, divisor};
  assign trial_two = {1'b0, shifted} - {2'b00, divisor, 1'b0};
  assign trial_three = {1'b0, shifted} - {1'b0, triple};

  always_comb begin
    if (!trial_three[19]) begin
      digit = 2'd3;
      remainder_next = trial_three[16:0];
    end else if (!trial_two[19]) begin
      digit = 2'd2;
      remainder_next = trial_two[16:0];
    end else if (!trial_one[19]) begin
      digit = 2'd1;
      remainder_next = trial_one[16:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[16:0];
    end
  end

  (* keep *) always_ff @(posedge gated_clk) begin
    if (start) begin
      divisor_copy <= {1'b0, dual} + 17'd256;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      divisor <= {1'b0, dual} + 17'd256;
      triple <= '1;
      remainder <= 17'd127;
      digits <= '0;
    end else begin
      triple <= {2'b00, divisor_copy} + {1'b0, divisor_copy, 1'b0};
      remainder <= remainder_next;
      digits <= {digits[13:0], digit};
    end
  end

  assign quotient = digits;

endmodule

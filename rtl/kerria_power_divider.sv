// Sequential divider forming d = floor((2^23 - 1) / (256 + mu)), three quotient bits a cycle.
module kerria_power_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] dual,
  output logic        busy,
  output logic        last_step,        // result appears in the next cycle
  output logic        done,
  output logic [14:0] quotient
);

  localparam int STEPS = 3;
  localparam int CYCLES = 5;

  logic [16:0] divisor;
  logic [17:0] remainder;
  logic [2:0]  count;
  logic        gated_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= busy && count == 3'(CYCLES - 1);
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        busy <= count != 3'(CYCLES - 1);
        count <= count + 1'b1;
      end
    end
  end

  assign last_step = busy && count == 3'(CYCLES - 1);

  kerria_clock_gate u_gate (
    .clk       (clk),
    .enable    (start || busy),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // RESTORING STEPS
  // The dividend is all ones, so every step shifts in a 1. Its top eight bits (255) are below
  // any divisor and seed the remainder.
  logic [17:0] step_remainder [STEPS+1];
  logic [STEPS-1:0] step_bit;
  logic [18:0] trial [STEPS];

  always_comb begin
    step_remainder[0] = remainder;
    for (int i = 0; i < STEPS; i++) begin
      trial[i] = {step_remainder[i], 1'b1} - {2'b00, divisor};
      step_bit[STEPS-1-i] = !trial[i][18];
      step_remainder[i+1] = trial[i][18] ? {step_remainder[i][16:0], 1'b1} : trial[i][17:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      divisor <= {1'b0, dual} + 17'd256;
      remainder <= 18'd255;
      quotient <= '0;
    end else begin
      remainder <= step_remainder[STEPS];
      quotient <= {quotient[14-STEPS:0], step_bit};
    end
  end

endmodule

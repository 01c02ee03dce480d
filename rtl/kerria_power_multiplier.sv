// Sequential signed by unsigned multiplier, four multiplier bits a cycle, most significant first.
module kerria_power_multiplier (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [32:0] multiplicand,
  input  logic [15:0]        multiplier,
  output logic signed [48:0] product
);

  // Each copy of the multiplier digits feeds one slice of the multiplicand, to keep every
  // digit flop within 24 loads.
  localparam int COPIES = 3;
  localparam int SLICE = 11;

  logic signed [32:0]      operand;
  logic [COPIES-1:0][15:0] digits;
  logic [2:0]  count;
  logic        busy;
  logic        gated_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= '0;
    end else if (busy) begin
      busy <= count != 3'd3;
      count <= count + 1'b1;
    end
  end

  kerria_clock_gate u_gate (
    .clk       (clk),
    .enable    (start || busy),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // PARTIAL PRODUCTS
  logic signed [15:0] partial_low;
  logic signed [15:0] partial_middle;
  logic signed [15:0] partial_high;
  logic signed [48:0] product_next;

  assign partial_low = $signed({1'b0, operand[SLICE-1:0]}) * $signed({1'b0, digits[0][15:12]});
  assign partial_middle = $signed({1'b0, operand[2*SLICE-1:SLICE]}) * $signed({1'b0, digits[1][15:12]});
  assign partial_high = $signed(operand[32:2*SLICE]) * $signed({1'b0, digits[2][15:12]});
  assign product_next = (product <<< 4) + 49'(partial_low) + (49'(partial_middle) <<< SLICE) + (49'(partial_high) <<< 2 * SLICE);

  // ACCUMULATE
  for (genvar c = 0; c < COPIES; c++) begin : g_digits
    (* keep *) always_ff @(posedge gated_clk) begin
      digits[c] <= start ? multiplier : digits[c] << 4;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      operand <= multiplicand;
      product <= '0;
    end else begin
      product <= product_next;
    end
  end

endmodule

// Sequential signed by unsigned multiplier, one radix-4 Booth digit a cycle into a carry-save product.
module kerria_power_multiplier (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [32:0] multiplicand,
  input  logic [15:0]        multiplier,
  output logic [48:0]        product_sum,   // product = sum + carry modulo 2^49,
  output logic [48:0]        product_carry  // valid nine cycles after start
);

  // Booth controls are registered one digit ahead, and they and the first-step controls have
  // one copy per sixth of the product, to keep every control flop within 24 loads.
  localparam int COPIES = 6;
  localparam int WIDTH = 49;

  logic signed [32:0]      operand;
  logic [COPIES-1:0]       select_one;
  logic [COPIES-1:0]       select_two;
  logic [COPIES-1:0]       negate;
  logic [COPIES-1:0]       first;          // first digit cycle
  logic [COPIES-1:0]       top;            // multiplier bit 15
  logic [2:0]              count;
  logic                    busy;
  logic                    gated_clk;
  logic                    operand_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= '0;
    end else if (busy) begin
      busy <= count != 3'd7;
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

  kerria_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (start),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= multiplicand;
  end

  // DIGIT DECODE
  // The top digit of an unsigned 16-bit multiplier is its bit 15, so it seeds the product in
  // the first step and eight Booth digits follow. The window of the next digit is picked from
  // the held multiplier by the step count, so the start loads no digit register.
  logic [13:0] held;
  logic [2:0]  window;

  always_ff @(posedge operand_clk) begin
    held <= multiplier[13:0];
  end

  always_comb begin
    case (count)
      3'd0: window = held[13:11];
      3'd1: window = held[11:9];
      3'd2: window = held[9:7];
      3'd3: window = held[7:5];
      3'd4: window = held[5:3];
      3'd5: window = held[3:1];
      default: window = {held[1:0], 1'b0};
    endcase
    if (start) window = multiplier[15:13];
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_control
    (* keep *) always_ff @(posedge gated_clk) begin
      select_one[c] <= window[1] ^ window[0];
      select_two[c] <= (window == 3'b100) || (window == 3'b011);
      negate[c] <= window[2] && !(window[1] && window[0]);
      first[c] <= start;
    end

    (* keep *) always_ff @(posedge operand_clk) begin
      top[c] <= multiplier[15];
    end
  end

  // PARTIAL PRODUCT AND CARRY-SAVE ACCUMULATE
  // The inverted partial product takes its +1 in bit 0 of the new carry, which is always free.
  logic [WIDTH-1:0] partial;
  logic [WIDTH-1:0] shifted_sum;
  logic [WIDTH-1:0] shifted_carry;
  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;
  logic [WIDTH-1:0] majority;

  assign single = WIDTH'(operand);
  assign double = WIDTH'(operand) << 1;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      partial[i] = ((select_one[i * COPIES / WIDTH] & single[i]) | (select_two[i * COPIES / WIDTH] & double[i])) ^ negate[i * COPIES / WIDTH];
      if (i < 2) begin
        shifted_sum[i] = 1'b0;
        shifted_carry[i] = 1'b0;
      end else if (first[i * COPIES / WIDTH]) begin
        shifted_sum[i] = top[i * COPIES / WIDTH] & single[i-2];
        shifted_carry[i] = 1'b0;
      end else begin
        shifted_sum[i] = product_sum[i-2];
        shifted_carry[i] = product_carry[i-2];
      end
    end
    majority = (shifted_sum & shifted_carry) | (shifted_sum & partial) | (shifted_carry & partial);
  end

  always_ff @(posedge gated_clk) begin
    product_sum <= shifted_sum ^ shifted_carry ^ partial;
    product_carry <= {majority[WIDTH-2:0], negate[0]};
  end

endmodule

// Exact reciprocal square root of a Cholesky pivot, two root bits a cycle.
module kerria_rsqrt (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [15:0] value,        // real part of N(pacc, 14), two's complement
  input  logic [2:0]  index,
  output logic        root_valid,
  output logic [14:0] root,         // largest r with r x r x pivot <= 2^36, from root_valid on
  output logic [2:0]  root_index
);

  localparam int STEPS = 7;
  localparam logic [15:0] PMIN = 16'd256;

  // PIVOT FLOOR
  // A negative or small pivot is raised to PMIN, so the pivot is 256..32767.
  logic        value_small;
  logic        value_floor;
  logic [14:0] pivot_next;

  assign value_small = value[15] || (value < PMIN);
  assign value_floor = value[15] || (value <= PMIN);
  assign pivot_next = value_small ? PMIN[14:0] : value[14:0];

  // STATE
  // Step k finds root bits 13-2k and 12-2k. With those bits found, remainder holds
  // (2^36 - high^2 x pivot) / 4^(6-k) and scaled holds -(high / 2^(12-2k)) x pivot.
  // Scaled and the pivot multiples are kept negative so that every trial is a sum.
  logic [39:0] negative_pivot;
  logic [31:0] negative_pivot3;
  logic [39:0] negative_pivot9;
  logic        floor_pivot;
  logic [39:0] remainder;
  logic [31:0] scaled;
  logic [11:0] partial;
  logic [2:0]  step;
  logic        busy;

  logic [39:0] load_pivot;
  logic [39:0] load_negative;

  assign load_pivot = {25'd0, pivot_next};
  assign load_negative = ~load_pivot + 40'd1;

  // TRIAL DIGITS
  // Digit d adds 2 d high x pivot + d^2 pivot to the squared root in this frame. Each
  // trial is reduced in carry-save form, so one carry-propagate adder sets its sign.
  function automatic logic [79:0] carry_save(logic [39:0] x, logic [39:0] y, logic [39:0] z);
    logic [39:0] total;
    logic [39:0] carry;
    total = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, total};
  endfunction

  logic [39:0] scaled_wide;
  logic [79:0] reduced1;
  logic [79:0] reduced2;
  logic [79:0] reduced3;
  logic [79:0] reduced3_final;
  logic [39:0] trial1;
  logic [39:0] trial2;
  logic [39:0] trial3;
  logic [31:0] scaled1;
  logic [31:0] scaled2;
  logic [31:0] scaled3;
  logic [1:0]  digit;
  logic [39:0] remainder_kept;
  logic [31:0] scaled_kept;

  assign scaled_wide = {{8{scaled[31]}}, scaled};
  assign reduced1 = carry_save(remainder, scaled_wide << 1, negative_pivot);
  assign reduced2 = carry_save(remainder, scaled_wide << 2, negative_pivot << 2);
  assign reduced3 = carry_save(remainder, scaled_wide << 2, scaled_wide << 1);
  assign reduced3_final = carry_save(reduced3[39:0], reduced3[79:40], negative_pivot9);
  assign trial1 = reduced1[39:0] + reduced1[79:40];
  assign trial2 = reduced2[39:0] + reduced2[79:40];
  assign trial3 = reduced3_final[39:0] + reduced3_final[79:40];

  assign scaled1 = scaled + negative_pivot[31:0];
  assign scaled2 = scaled + {negative_pivot[30:0], 1'b0};
  assign scaled3 = scaled + negative_pivot3;

  always_comb begin
    if (!trial3[39]) begin
      digit = 2'd3;
      remainder_kept = trial3;
      scaled_kept = scaled3;
    end else if (!trial2[39]) begin
      digit = 2'd2;
      remainder_kept = trial2;
      scaled_kept = scaled2;
    end else if (!trial1[39]) begin
      digit = 2'd1;
      remainder_kept = trial1;
      scaled_kept = scaled1;
    end else begin
      digit = 2'd0;
      remainder_kept = remainder;
      scaled_kept = scaled;
    end
  end

  // ITERATION
  // The step registers run on after the last step, so that no enable fans out to them.
  // The root is captured once, in the last step.
  logic last_step;

  assign last_step = busy && step == 3'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      root_valid <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      root_valid <= 1'b0;
    end else if (busy) begin
      busy <= !last_step;
      root_valid <= last_step;
    end else begin
      root_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      negative_pivot <= load_negative;
      negative_pivot3 <= load_negative[31:0] + {load_negative[30:0], 1'b0};
      negative_pivot9 <= load_negative + {load_negative[36:0], 3'b000};
      floor_pivot <= value_floor;
      remainder <= 40'd4096;
      scaled <= 32'd0;
      partial <= 12'd0;
      step <= 3'd0;
      root_index <= index;
    end else begin
      remainder <= {remainder_kept[35:0], 4'b0000};
      scaled <= {scaled_kept[29:0], 2'b00};
      partial <= {partial[9:0], digit};
      step <= step + 3'd1;
    end
  end

  // Only the floor pivot 256 has the root 2^14, which the seven steps cannot reach.
  always_ff @(posedge clk) begin
    if (last_step) begin
      root <= floor_pivot ? 15'd16384 : {1'b0, partial, digit};
    end
  end

endmodule

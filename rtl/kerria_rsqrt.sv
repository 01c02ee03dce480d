// Exact reciprocal square root of a Cholesky pivot, one root bit a cycle.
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

  localparam int STEPS = 14;
  localparam logic [15:0] PMIN = 16'd256;

  // PIVOT FLOOR
  // A negative or small pivot is raised to PMIN, so the pivot is 256..32767. Five times the
  // pivot is formed from the raw value beside the floor compare.
  logic        value_small;
  logic        value_floor;
  logic [14:0] pivot_next;
  logic [17:0] pivot5_raw;
  logic [17:0] pivot5_next;

  assign value_small = value[15] || (value < PMIN);
  assign value_floor = value[15] || (value <= PMIN);
  assign pivot_next = value_small ? PMIN[14:0] : value[14:0];
  assign pivot5_raw = {3'd0, value[14:0]} + {1'b0, value[14:0], 2'b00};
  assign pivot5_next = value_small ? 18'd1280 : pivot5_raw;

  // STATE
  // Step k finds root bit 13-k. With the bits above it found as high, remainder holds
  // (2^36 - high^2 x pivot) / 4^(13-k), and scaled - 2 x pending x pivot is
  // -(high / 2^(13-k)) x pivot, where pending is the digit of the step before. The pending
  // pivot is taken out one step late, so that no adder follows a digit. The remainder stays
  // below 2^32 in every step that reads it, so its register is 32 bits and the shift after
  // the last step may drop its top bits.
  logic [14:0] pivot;
  logic [17:0] pivot5;
  logic        floor_pivot;
  logic [31:0] remainder;
  logic [31:0] scaled;
  (* keep *) logic [5:0] pending;   // copies of the pending digit, one per operand slice
  logic [12:0] partial;
  logic [3:0]  step;
  logic        busy;

  // TRIAL
  // The trial is remainder - (2 high + 1) x pivot, that is remainder + 2 scaled - pivot, or
  // - 5 pivot with a digit pending. It is reduced in carry-save form with the pivot
  // multiple in ones' complement and the missing 1 in the free carry bit, so one
  // carry-propagate adder sets its sign.
  logic [33:0] remainder_wide;
  logic [33:0] scaled_twice;
  logic [17:0] multiple;
  logic [31:0] settle;
  logic [33:0] multiple_inverted;
  logic [33:0] partial_sum;
  logic [33:0] partial_carry;
  logic [33:0] trial;
  logic [31:0] scaled_settled;
  logic        digit;
  logic [33:0] remainder_kept;

  always_comb begin
    logic [17:0] pivot_wide;
    pivot_wide = {3'd0, pivot};
    for (int b = 0; b < 18; b++) begin
      multiple[b] = pending[b / 6] ? pivot5[b] : pivot_wide[b];
    end
    settle = '0;
    for (int b = 0; b < 15; b++) begin
      settle[b + 1] = pending[3 + b / 5] & pivot[b];
    end
  end

  assign remainder_wide = {2'b00, remainder};
  assign scaled_twice = {{1{scaled[31]}}, scaled, 1'b0};
  assign multiple_inverted = ~{16'd0, multiple};
  assign partial_sum = remainder_wide ^ scaled_twice ^ multiple_inverted;
  assign partial_carry = {((remainder_wide[32:0] & scaled_twice[32:0])
                           | (remainder_wide[32:0] & multiple_inverted[32:0])
                           | (scaled_twice[32:0] & multiple_inverted[32:0])), 1'b1};
  assign trial = partial_sum + partial_carry;
  assign digit = !trial[33];
  assign remainder_kept = digit ? trial : remainder_wide;
  assign scaled_settled = scaled - settle;

  // ITERATION
  // The step registers run on after the last step, so that no enable fans out to them.
  // The root is captured once, in the last step.
  logic last_step;

  assign last_step = busy && step == 4'(STEPS - 1);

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
      pivot <= pivot_next;
      pivot5 <= pivot5_next;
      floor_pivot <= value_floor;
      remainder <= 32'd1024;
      scaled <= 32'd0;
      partial <= 13'd0;
      step <= 4'd0;
      root_index <= index;
    end else begin
      remainder <= {remainder_kept[29:0], 2'b00};
      scaled <= {scaled_settled[30:0], 1'b0};
      partial <= {partial[11:0], digit};
      step <= step + 4'd1;
    end
  end

  // PENDING DIGIT COPIES
  for (genvar c = 0; c < 6; c++) begin : g_pending
    always_ff @(posedge clk) begin
      pending[c] <= digit && !start;
    end
  end

  // Only the floor pivot 256 has the root 2^14, which the fourteen steps cannot reach.
  always_ff @(posedge clk) begin
    if (last_step) begin
      root <= floor_pivot ? 15'd16384 : {1'b0, partial, digit};
    end
  end

endmodule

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
  // (2^36 - high^2 x pivot) / 4^(6-k) and scaled holds (high / 2^(12-2k)) x pivot.
  logic [14:0] pivot;
  logic [17:0] pivot3;
  logic [18:0] pivot9;
  logic        floor_pivot;
  logic [37:0] remainder;
  logic [31:0] scaled;
  logic [13:0] partial;
  logic [2:0]  step;
  logic        busy;

  // TRIAL DIGITS
  // Digit d adds 2 d scaled + d^2 pivot to the squared root in this frame.
  logic [38:0] trial1;
  logic [38:0] trial2;
  logic [38:0] trial3;
  logic [31:0] scaled1;
  logic [31:0] scaled2;
  logic [31:0] scaled3;
  logic [1:0]  digit;
  logic [37:0] remainder_kept;
  logic [31:0] scaled_kept;

  assign trial1 = {1'b0, remainder} - {6'd0, scaled, 1'b0} - {24'd0, pivot};
  assign trial2 = {1'b0, remainder} - {5'd0, scaled, 2'b00} - {22'd0, pivot, 2'b00};
  assign trial3 = {1'b0, remainder} - {5'd0, scaled, 2'b00} - {6'd0, scaled, 1'b0} - {20'd0, pivot9};

  assign scaled1 = scaled + {17'd0, pivot};
  assign scaled2 = scaled + {16'd0, pivot, 1'b0};
  assign scaled3 = scaled + {14'd0, pivot3};

  always_comb begin
    if (!trial3[38]) begin
      digit = 2'd3;
      remainder_kept = trial3[37:0];
      scaled_kept = scaled3;
    end else if (!trial2[38]) begin
      digit = 2'd2;
      remainder_kept = trial2[37:0];
      scaled_kept = scaled2;
    end else if (!trial1[38]) begin
      digit = 2'd1;
      remainder_kept = trial1[37:0];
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
      pivot <= pivot_next;
      pivot3 <= {3'd0, pivot_next} + {2'd0, pivot_next, 1'b0};
      pivot9 <= {4'd0, pivot_next} + {1'b0, pivot_next, 3'b000};
      floor_pivot <= value_floor;
      remainder <= 38'd4096;
      scaled <= 32'd0;
      partial <= 14'd0;
      step <= 3'd0;
      root_index <= index;
    end else begin
      remainder <= {remainder_kept[33:0], 4'b0000};
      scaled <= {scaled_kept[29:0], 2'b00};
      partial <= {partial[11:0], digit};
      step <= step + 3'd1;
    end
  end

  // Only the floor pivot 256 has the root 2^14, which the seven steps cannot reach.
  always_ff @(posedge clk) begin
    if (last_step) begin
      root <= floor_pivot ? 15'd16384 : {1'b0, partial[11:0], digit};
    end
  end

endmodule

// Register file on clk that executes each access passed from the AXI slave exactly once.
module kerria_regfile #(
  parameter int LIMIT_COPIES = 6
) (
  input  logic clk,
  input  logic reset,                   // synchronized rst_n
  input  logic axi_combined_reset,      // core or AXI reset, axi_clk copy
  input  logic scan_en,

  input  logic request_toggle,
  input  logic request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  input  logic [3:0] request_strobe,
  output logic acknowledge_toggle,
  output logic [31:0] response_read_data,
  output logic response_error,

  output logic [3:0] iteration_cap,
  output logic [31:0] rho,
  output logic [15:0] step,
  output logic [5:0] limit_exponent,
  output logic clear_duals_request,
  input  logic clear_duals_done,
  input  logic [LIMIT_COPIES-1:0][7:0] limit_group_select,   // one-hot, in copies
  output logic [127:0] limit_word,

  input  logic busy,
  input  logic duals_ready,
  input  logic ingress_error,
  input  logic last_converged,
  input  logic [3:0] last_iterations,
  input  logic [4:0] last_subband,
  input  logic subband_done
);

  localparam logic [31:0] IDENTITY = 32'h4B50_5243;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CONTROL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_ITERATION_CAP = 10'd3;
  localparam logic [9:0] WORD_RHO = 10'd4;
  localparam logic [9:0] WORD_STEP = 10'd5;
  localparam logic [9:0] WORD_LIMIT_EXPONENT = 10'd6;
  localparam logic [9:0] WORD_SUBBAND_COUNT = 10'd7;

  // COMBINED RESET
  // The clk copy follows the axi_clk copy, so the acknowledge stays cleared until the request
  // toggle on the other side has been cleared as well.
  logic combined_reset;                 // core or AXI reset, clk copy
  logic [9:0] word;

  always_ff @(posedge clk) begin
    combined_reset <= reset | axi_combined_reset;
  end

  assign word = request_address[11:2];

  // EXECUTE
  logic execute;
  logic execute_write;

  assign execute = (request_toggle != acknowledge_toggle) && !combined_reset && !reset;
  assign execute_write = execute && request_write;

  always_ff @(posedge clk) begin
    if (combined_reset)
      acknowledge_toggle <= 1'b0;
    else if (execute)
      acknowledge_toggle <= !acknowledge_toggle;
  end

  // DECODE
  logic limit_selected;
  logic [5:0] limit_index;
  logic mapped;
  logic [31:0] strobe_mask;

  assign limit_selected = word[9:6] == 4'd1;
  assign limit_index = word[5:0];
  assign mapped = limit_selected || word[9:3] == 7'd0;

  always_comb begin
    for (int b = 0; b < 4; b++)
      strobe_mask[8*b +: 8] = {8{request_strobe[b]}};
  end

  // LIMITS
  logic [15:0] limit [64];

  for (genvar a = 0; a < 64; a++) begin : g_limit
    logic limit_clock;
    logic [15:0] limit_merged;
    logic [15:0] limit_value;

    assign limit[a] = limit_value;

    assign limit_merged = (limit[a] & ~strobe_mask[15:0]) | (request_write_data[15:0] & strobe_mask[15:0]);

    kerria_clock_gate u_gate (
      .clk      (clk),
      .enable   (execute_write && limit_selected && limit_index == a),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(limit_clock)
    );

    // A limit of 0 is stored as 1 so that the power comparison never divides by zero.
    always_ff @(posedge limit_clock) begin
      if (reset)
        limit_value <= 16'hFFFF;
      else if (limit_merged == 16'd0)
        limit_value <= 16'd1;
      else
        limit_value <= limit_merged;
    end
  end

  // LIMIT WORD
  // Bit i of the word takes its group select from copy i x LIMIT_COPIES / 128, so that no
  // copy drives more than 22 AND gates at six copies.
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      limit_word[i] = 1'b0;
      for (int g = 0; g < 8; g++) begin
        limit_word[i] = limit_word[i] | (limit_group_select[i * LIMIT_COPIES / 128][g] & limit[8 * g + i / 16][i % 16]);
      end
    end
  end

  // CONFIGURATION
  logic configuration_clock;
  logic [31:0] cap_merged;
  logic [31:0] rho_merged;
  logic [31:0] step_merged;
  logic [31:0] exponent_merged;
  logic [3:0] cap_clamped;

  kerria_clock_gate u_configuration_gate (
    .clk      (clk),
    .enable   (execute_write && word >= WORD_ITERATION_CAP && word <= WORD_LIMIT_EXPONENT),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(configuration_clock)
  );

  assign cap_merged = ({28'd0, iteration_cap} & ~strobe_mask) | (request_write_data & strobe_mask);
  assign rho_merged = (rho & ~strobe_mask) | (request_write_data & strobe_mask);
  assign step_merged = ({16'd0, step} & ~strobe_mask) | (request_write_data & strobe_mask);
  assign exponent_merged = ({26'd0, limit_exponent} & ~strobe_mask) | (request_write_data & strobe_mask);

  always_comb begin
    if (cap_merged[3:0] == 4'd0)
      cap_clamped = 4'd1;
    else if (cap_merged[3:0] > 4'd8)
      cap_clamped = 4'd8;
    else
      cap_clamped = cap_merged[3:0];
  end

  always_ff @(posedge configuration_clock) begin
    if (reset) begin
      iteration_cap <= 4'd8;
      rho <= 32'd0;
      step <= 16'd0;
      limit_exponent <= 6'd32;
    end else begin
      if (word == WORD_ITERATION_CAP)
        iteration_cap <= cap_clamped;
      if (word == WORD_RHO)
        rho <= rho_merged;
      if (word == WORD_STEP)
        step <= step_merged[15:0];
      if (word == WORD_LIMIT_EXPONENT)
        limit_exponent <= exponent_merged[5:0];
    end
  end

  // CONTROL AND STATUS
  // The clear request comes out of reset set, so the duals are cleared before the first subband.
  logic status_ingress_error;
  logic [15:0] subband_count;
  logic clear_written;
  logic error_cleared;

  assign clear_written = execute_write && word == WORD_CONTROL && request_strobe[0] && request_write_data[0];
  assign error_cleared = execute_write && word == WORD_STATUS && request_strobe[0] && request_write_data[2];

  always_ff @(posedge clk) begin
    if (reset)
      clear_duals_request <= 1'b1;
    else if (clear_written)
      clear_duals_request <= 1'b1;
    else if (clear_duals_done)
      clear_duals_request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      status_ingress_error <= 1'b0;
    else if (ingress_error)
      status_ingress_error <= 1'b1;
    else if (error_cleared)
      status_ingress_error <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      subband_count <= 16'd0;
    else if (subband_done)
      subband_count <= subband_count + 16'd1;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (limit_selected) begin
      read_value[15:0] = limit[limit_index];
    end else begin
      case (word)
        WORD_ID:             read_value = IDENTITY;
        WORD_CONTROL:        read_value[0] = clear_duals_request;
        WORD_STATUS:         read_value[12:0] = {last_subband, last_iterations, last_converged, status_ingress_error, duals_ready, busy};
        WORD_ITERATION_CAP:  read_value[3:0] = iteration_cap;
        WORD_RHO:            read_value = rho;
        WORD_STEP:           read_value[15:0] = step;
        WORD_LIMIT_EXPONENT: read_value[5:0] = limit_exponent;
        WORD_SUBBAND_COUNT:  read_value[15:0] = subband_count;
        default:             read_value = 32'd0;
      endcase
    end
  end

  // RESPONSE
  logic response_clock;

  kerria_clock_gate u_response_gate (
    .clk      (clk),
    .enable   (execute),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_read_data <= request_write ? 32'd0 : read_value;
    response_error <= !mapped;
  end

endmodule

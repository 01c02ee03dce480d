// Top level of the Kerria-PRC power-constrained precoder.
module kerria_prc
  import kerria_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // CHANNEL INGRESS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_exponent,
  input  logic [4:0]   in_subband,
  input  logic         in_last,

  // WEIGHT EGRESS
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [4:0]   out_exponent,
  output logic [4:0]   out_subband,
  output logic         out_last,

  // AXI4-LITE
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // TEST
  // scan_in is not read and scan_out is tied to 0 here, because the chains are stitched in
  // the implementation flow after synthesis.
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  assign scan_out = '0;

  // RESETS
  // The combined reset (core or AXI reset asserted) is formed from these two inside the AXI
  // slave (axi_clk copy) and the register file (clk copy).
  logic core_reset;
  logic axi_reset;
  logic axi_combined_reset;

  kerria_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  kerria_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .reset_n   (axi_rst_n),
    .scan_mode (scan_mode),
    .reset     (axi_reset)
  );

  // REGISTER FILE SIGNALS
  localparam int LIMIT_COPIES = 6;                  // one-hot limit group copies

  logic [3:0]   iteration_cap;
  logic [31:0]  rho;
  logic [15:0]  step;
  logic [5:0]   limit_exponent;
  logic         clear_duals_request;
  logic         clear_duals_done;
  logic [LIMIT_COPIES-1:0][7:0] limit_group_select;
  logic [127:0] limit_word;
  logic         busy;
  logic         duals_ready;
  logic         ingress_error;
  logic         last_converged;
  logic [3:0]   last_iterations;
  logic [4:0]   last_subband;
  logic         subband_done;

  // INGRESS SIGNALS
  logic         bank_ready;
  logic         bank_index;
  logic [4:0]   bank_subband;
  logic [4:0]   bank_exponent;
  logic         bank_take;
  logic         bank_release;
  logic         channel_read;
  logic [7:0]   channel_address;
  logic [127:0] channel_word;

  // SUBBAND PARAMETERS
  logic [4:0]   current_subband;
  logic [4:0]   current_exponent;
  logic [15:0]  current_step;
  logic [5:0]   current_limit_exponent;
  logic [1:0][31:0] current_rho;

  // POWER UNIT SIGNALS
  logic                  clear_start;
  logic                  clear_done;
  logic                  prepare_start;
  logic                  prepare_done;
  logic                  d_fetch;
  logic [2:0]            d_fetch_group;
  logic [127:0]          d_word;
  logic                  update_start;
  logic signed [7:0]     weight_exponent;
  logic [LANES-1:0]      weight_valid;
  logic [LANES-1:0][8:0] weight_index;
  logic                  update_done;
  logic                  all_within_limits;
  logic                  scale_start;
  logic                  scale_done;
  logic [15:0]           scale_mantissa;
  logic [4:0]            scale_shift;

  // INVERSION UNIT SIGNALS
  logic                              gram_start;
  logic [5:0]                        gram_shift;
  logic                              gram_shift_valid;
  logic                              inversion_start;
  logic                              gram_done;
  logic                              inversion_done;
  logic [5:0]                        inverse_shift;
  logic [LANES-1:0][31:0]            inversion_operand_a;
  logic [LANES-1:0][31:0]            inversion_operand_b;
  logic [LANES-1:0]                  inversion_issue;
  logic [LANES-1:0]                  inversion_first;
  logic [LANES-1:0]                  inversion_last;
  logic [LANES-1:0]                  inversion_conj_a;
  logic [LANES-1:0]                  inversion_conj_b;
  logic [LANES-1:0]                  inversion_negate;
  logic [LANES-1:0][5:0]             inversion_shift;
  logic [LANES-1:0][TAG_WIDTH-1:0]   inversion_tag;
  logic [LANES-1:0][1:0][35:0]       inverse_select;
  logic [LANES-1:0][31:0]            inverse_data;

  // QUANTIZER AND EGRESS SIGNALS
  logic                  quantizer_start;
  logic signed [7:0]     block_shift;
  logic [LANES-1:0]      product_valid;
  logic [LANES-1:0][8:0] product_index;
  logic                  quantizer_done;
  logic                  egress_load_done;
  logic                  row_write;
  logic [5:0]            row_index;
  logic [255:0]          row_data;
  logic [4:0]            row_exponent;
  logic                  egress_empty;

  // LANE SIGNALS
  logic [LANES-1:0][31:0]            lane_operand_a;
  logic [LANES-1:0][31:0]            lane_operand_b;
  logic [LANES-1:0]                  lane_issue;
  logic [LANES-1:0]                  lane_first;
  logic [LANES-1:0]                  lane_last;
  logic [LANES-1:0]                  lane_conj_a;
  logic [LANES-1:0]                  lane_conj_b;
  logic [LANES-1:0]                  lane_negate;
  logic [LANES-1:0][5:0]             lane_shift;
  logic [LANES-1:0][TAG_WIDTH-1:0]   lane_tag;
  logic [LANES-1:0][79:0]            lane_sum;
  logic [LANES-1:0]                  lane_sum_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0]   lane_sum_tag;
  logic [LANES-1:0][31:0]            lane_result;
  logic [LANES-1:0]                  lane_result_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0]   lane_result_tag;

  // AXI SLAVE AND REGISTER FILE
  logic         request_toggle;
  logic         request_write;
  logic [11:0]  request_address;
  logic [31:0]  request_write_data;
  logic [3:0]   request_strobe;
  logic         acknowledge_toggle;
  logic [31:0]  response_read_data;
  logic         response_error;

  kerria_axi_slave u_axi_slave (
    .axi_clk            (axi_clk),
    .reset              (axi_reset),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .combined_reset     (axi_combined_reset),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awprot       (s_axi_awprot),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arprot       (s_axi_arprot),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .acknowledge_toggle (acknowledge_toggle),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  kerria_regfile #(
    .LIMIT_COPIES (LIMIT_COPIES)
  ) u_regfile (
    .clk                 (clk),
    .reset               (core_reset),
    .axi_combined_reset  (axi_combined_reset),
    .scan_en             (scan_en),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .request_strobe      (request_strobe),
    .acknowledge_toggle  (acknowledge_toggle),
    .response_read_data  (response_read_data),
    .response_error      (response_error),
    .iteration_cap       (iteration_cap),
    .rho                 (rho),
    .step                (step),
    .limit_exponent      (limit_exponent),
    .clear_duals_request (clear_duals_request),
    .clear_duals_done    (clear_duals_done),
    .limit_group_select  (limit_group_select),
    .limit_word          (limit_word),
    .busy                (busy),
    .duals_ready         (duals_ready),
    .ingress_error       (ingress_error),
    .last_converged      (last_converged),
    .last_iterations     (last_iterations),
    .last_subband        (last_subband),
    .subband_done        (subband_done)
  );

  // INGRESS
  kerria_ingress u_ingress (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_exponent     (in_exponent),
    .in_subband      (in_subband),
    .in_last         (in_last),
    .channel_read    (channel_read),
    .channel_address (channel_address),
    .channel_word    (channel_word),
    .bank_ready      (bank_ready),
    .bank_index      (bank_index),
    .bank_subband    (bank_subband),
    .bank_exponent   (bank_exponent),
    .bank_take       (bank_take),
    .bank_release    (bank_release),
    .ingress_error   (ingress_error)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    kerria_lane u_lane (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .operand_a    (lane_operand_a[l]),
      .operand_b    (lane_operand_b[l]),
      .issue        (lane_issue[l]),
      .first        (lane_first[l]),
      .last         (lane_last[l]),
      .conj_a       (lane_conj_a[l]),
      .conj_b       (lane_conj_b[l]),
      .negate       (lane_negate[l]),
      .shift        (lane_shift[l]),
      .tag          (lane_tag[l]),
      .sum          (lane_sum[l]),
      .sum_valid    (lane_sum_valid[l]),
      .sum_tag      (lane_sum_tag[l]),
      .result       (lane_result[l]),
      .result_valid (lane_result_valid[l]),
      .result_tag   (lane_result_tag[l])
    );
  end

  // INVERSION UNIT
  kerria_inversion u_inversion (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .gram_start       (gram_start),
    .rho              (current_rho),
    .sum              (lane_sum),
    .sum_valid        (lane_sum_valid),
    .sum_tag          (lane_sum_tag),
    .result           (lane_result),
    .result_valid     (lane_result_valid),
    .result_tag       (lane_result_tag),
    .gram_shift       (gram_shift),
    .gram_shift_valid (gram_shift_valid),
    .inversion_start  (inversion_start),
    .gram_done        (gram_done),
    .inversion_done   (inversion_done),
    .inverse_shift    (inverse_shift),
    .lane_operand_a   (inversion_operand_a),
    .lane_operand_b   (inversion_operand_b),
    .lane_issue       (inversion_issue),
    .lane_first       (inversion_first),
    .lane_last        (inversion_last),
    .lane_conj_a      (inversion_conj_a),
    .lane_conj_b      (inversion_conj_b),
    .lane_negate      (inversion_negate),
    .lane_shift       (inversion_shift),
    .lane_tag         (inversion_tag),
    .read_select      (inverse_select),
    .read_data        (inverse_data)
  );

  // POWER AND DUAL UPDATE
  kerria_power #(
    .LIMIT_COPIES (LIMIT_COPIES)
  ) u_power (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .subband           (current_subband),
    .exponent          (current_exponent),
    .step              (current_step),
    .limit_exponent    (current_limit_exponent),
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
    .weight            (lane_result),
    .weight_index      (weight_index),
    .update_done       (update_done),
    .all_within_limits (all_within_limits),
    .scale_start       (scale_start),
    .scale_done        (scale_done),
    .scale_mantissa    (scale_mantissa),
    .scale_shift       (scale_shift)
  );

  // QUANTIZER
  kerria_quantizer u_quantizer (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .start         (quantizer_start),
    .block_shift   (block_shift),
    .product_valid (product_valid),
    .product       (lane_sum),
    .product_index (product_index),
    .row_write     (row_write),
    .row_index     (row_index),
    .row_data      (row_data),
    .row_exponent  (row_exponent),
    .done          (quantizer_done),
    .load_done     (egress_load_done)
  );

  // EGRESS
  kerria_egress u_egress (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .row_write     (row_write),
    .row_index     (row_index),
    .row_data      (row_data),
    .row_exponent  (row_exponent),
    .load_done     (egress_load_done),
    .load_subband  (current_subband),
    .empty         (egress_empty),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_exponent  (out_exponent),
    .out_subband   (out_subband),
    .out_last      (out_last)
  );

  // SEQUENCER
  kerria_sequencer u_sequencer (
    .clk                    (clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .iteration_cap          (iteration_cap),
    .rho                    (rho),
    .step                   (step),
    .limit_exponent         (limit_exponent),
    .clear_duals_request    (clear_duals_request),
    .clear_duals_done       (clear_duals_done),
    .busy                   (busy),
    .duals_ready            (duals_ready),
    .last_converged         (last_converged),
    .last_iterations        (last_iterations),
    .last_subband           (last_subband),
    .subband_done           (subband_done),
    .bank_ready             (bank_ready),
    .bank_index             (bank_index),
    .bank_subband           (bank_subband),
    .bank_exponent          (bank_exponent),
    .bank_take              (bank_take),
    .bank_release           (bank_release),
    .channel_read           (channel_read),
    .channel_address        (channel_address),
    .channel_word           (channel_word),
    .current_subband        (current_subband),
    .current_exponent       (current_exponent),
    .current_step           (current_step),
    .current_limit_exponent (current_limit_exponent),
    .current_rho            (current_rho),
    .clear_start            (clear_start),
    .clear_done             (clear_done),
    .prepare_start          (prepare_start),
    .prepare_done           (prepare_done),
    .d_fetch                (d_fetch),
    .d_fetch_group          (d_fetch_group),
    .d_word                 (d_word),
    .update_start           (update_start),
    .weight_exponent        (weight_exponent),
    .weight_valid           (weight_valid),
    .weight_index           (weight_index),
    .update_done            (update_done),
    .all_within_limits      (all_within_limits),
    .scale_start            (scale_start),
    .scale_done             (scale_done),
    .scale_mantissa         (scale_mantissa),
    .scale_shift            (scale_shift),
    .gram_start             (gram_start),
    .gram_shift             (gram_shift),
    .gram_shift_valid       (gram_shift_valid),
    .inversion_start        (inversion_start),
    .gram_done              (gram_done),
    .inversion_done         (inversion_done),
    .inverse_shift          (inverse_shift),
    .inversion_operand_a    (inversion_operand_a),
    .inversion_operand_b    (inversion_operand_b),
    .inversion_issue        (inversion_issue),
    .inversion_first        (inversion_first),
    .inversion_last         (inversion_last),
    .inversion_conj_a       (inversion_conj_a),
    .inversion_conj_b       (inversion_conj_b),
    .inversion_negate       (inversion_negate),
    .inversion_shift        (inversion_shift),
    .inversion_tag          (inversion_tag),
    .inverse_select         (inverse_select),
    .inverse_data           (inverse_data),
    .quantizer_start        (quantizer_start),
    .block_shift            (block_shift),
    .product_valid          (product_valid),
    .product_index          (product_index),
    .quantizer_done         (quantizer_done),
    .egress_empty           (egress_empty),
    .lane_operand_a         (lane_operand_a),
    .lane_operand_b         (lane_operand_b),
    .lane_issue             (lane_issue),
    .lane_first             (lane_first),
    .lane_last              (lane_last),
    .lane_conj_a            (lane_conj_a),
    .lane_conj_b            (lane_conj_b),
    .lane_negate            (lane_negate),
    .lane_shift             (lane_shift),
    .lane_tag               (lane_tag),
    .lane_result            (lane_result),
    .lane_result_valid      (lane_result_valid),
    .lane_result_tag        (lane_result_tag),
    .lane_sum_valid         (lane_sum_valid),
    .lane_sum_tag           (lane_sum_tag)
  );

endmodule

// Unit testbench of the AXI slave and the register file with both resets and both clocks.
module kerria_axi_regfile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_MIN_PS = 2823;       // 3 clk periods
  localparam int AXI_RESET_MIN_PS = 7528;        // 4 axi_clk periods

  // A synchronizer whose first sample resolves late sees one edge fewer, so the sweeps also
  // run with one period less than the minimum.
  localparam int CORE_RESET_SHORT_PS = 1883;
  localparam int AXI_RESET_SHORT_PS = 5647;
  localparam int TIMEOUT_CYCLES = 200;

  // Reset windows of the specification
  localparam int AXI_QUIET_EDGE = 3;             // axi_clk edge after axi_rst_n falls from which the readies and responses are 0
  localparam int CORE_LAST_ACCEPT_EDGE = 2;      // last axi_clk edge after rst_n falls that may accept an access

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_CAP = 12'h00C;
  localparam logic [11:0] ADDRESS_RHO = 12'h010;
  localparam logic [11:0] ADDRESS_STEP = 12'h014;
  localparam logic [11:0] ADDRESS_EXPONENT = 12'h018;
  localparam logic [11:0] ADDRESS_COUNT = 12'h01C;
  localparam logic [11:0] ADDRESS_LIMIT = 12'h100;

  // CLOCKS
  // Both clocks come from one process so that their common rising edges fall in one time step.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      clk = 1'b1;
      axi_clk = 1'b1;
      #0.470;
      clk = 1'b0;
      #0.471;
      clk = 1'b1;
      #0.470;
      clk = 1'b0;
      axi_clk = 1'b0;
      #0.471;
    end
  end

  // DEVICE UNDER TEST
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_reset;
  logic axi_reset;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic axi_combined_reset;
  logic request_toggle;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic [3:0] request_strobe;
  logic acknowledge_toggle;
  logic [31:0] response_read_data;
  logic response_error;

  logic [3:0] iteration_cap;
  logic [31:0] rho;
  logic [15:0] step;
  logic [5:0] limit_exponent;
  logic clear_duals_request;
  logic clear_duals_done = 1'b0;
  localparam int LIMIT_COPIES = 6;
  logic [LIMIT_COPIES-1:0][7:0] limit_group_select = '0;
  logic [127:0] limit_word;
  logic busy = 1'b0;
  logic duals_ready = 1'b0;
  logic ingress_error = 1'b0;
  logic last_converged = 1'b0;
  logic [3:0] last_iterations = '0;
  logic [4:0] last_subband = '0;
  logic subband_done = 1'b0;

  kerria_reset_sync u_core_reset_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .scan_mode(scan_mode),
    .reset    (core_reset)
  );

  kerria_reset_sync u_axi_reset_sync (
    .clk      (axi_clk),
    .reset_n  (axi_rst_n),
    .scan_mode(scan_mode),
    .reset    (axi_reset)
  );

  kerria_axi_slave u_slave (
    .axi_clk           (axi_clk),
    .reset             (axi_reset),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (3'b000),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (3'b000),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .combined_reset    (axi_combined_reset),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_write_data(request_write_data),
    .request_strobe    (request_strobe),
    .acknowledge_toggle(acknowledge_toggle),
    .response_read_data(response_read_data),
    .response_error    (response_error)
  );

  kerria_regfile #(
    .LIMIT_COPIES (LIMIT_COPIES)
  ) u_regfile (
    .clk                (clk),
    .reset              (core_reset),
    .axi_combined_reset (axi_combined_reset),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .acknowledge_toggle (acknowledge_toggle),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .iteration_cap      (iteration_cap),
    .rho                (rho),
    .step               (step),
    .limit_exponent     (limit_exponent),
    .clear_duals_request(clear_duals_request),
    .clear_duals_done   (clear_duals_done),
    .limit_group_select (limit_group_select),
    .limit_word         (limit_word),
    .busy               (busy),
    .duals_ready        (duals_ready),
    .ingress_error      (ingress_error),
    .last_converged     (last_converged),
    .last_iterations    (last_iterations),
    .last_subband       (last_subband),
    .subband_done       (subband_done)
  );

  // ERROR COUNT
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // RESET WINDOWS
  // The edge counts change only after every process at an edge has sampled, so a stamp taken at
  // a pin edge is the count of edges before it. A pin that changes on an edge is seen there by
  // the synchronizer too.
  longint unsigned axi_cycle = 0;
  longint unsigned core_fall_cycle = 0;          // axi_clk edges before rst_n fell
  longint unsigned axi_fall_cycle = 0;           // axi_clk edges before axi_rst_n fell
  longint unsigned axi_rise_cycle = 0;

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
  end

  always @(negedge rst_n) begin
    core_fall_cycle = axi_cycle;
  end

  always @(negedge axi_rst_n) begin
    axi_fall_cycle = axi_cycle;
  end

  always @(posedge axi_rst_n) begin
    axi_rise_cycle = axi_cycle;
  end

  // Outputs sampled at an edge were set by the edge before it, whose number after the fall of
  // axi_rst_n this gives, or 0 when it came before the fall or after the release.
  function automatic longint unsigned axi_reset_edge();
    if (axi_cycle <= axi_fall_cycle) return 0;
    if (axi_rst_n && axi_cycle > axi_rise_cycle) return 0;
    return axi_cycle - axi_fall_cycle;
  endfunction

  // ACCESS MONITOR
  // Accepted accesses, responses and register file executions are counted at the ports and
  // at the execute strobe, so a lost, doubled or phantom access shows as a count mismatch.
  int writes_accepted = 0;
  int reads_accepted = 0;
  int writes_answered = 0;
  int reads_answered = 0;
  int executions = 0;
  int effective_executions = 0;         // executions while the register file is out of reset
  int core_reset_edges = 0;
  longint rho_expected = 0;
  bit armed = 1'b0;                     // set once the first reset has acted
  realtime release_time = 0;
  int release_latency [2];              // axi_clk edges from release to the first acceptance

  bit measure_release = 1'b0;
  int measure_kind = 0;

  always @(negedge axi_clk) begin
    if (measure_release && s_axi_arvalid && s_axi_arready) begin
      if (edges_since_release() > release_latency[measure_kind])
        release_latency[measure_kind] = edges_since_release();
      measure_release = 1'b0;
    end
  end

  function automatic int edges_since_release();
    return int'(($realtime - release_time) / 1.882 + 0.5);
  endfunction

  // Handshakes are counted at the rising edge that takes them. axi_rst_n ends every open access
  // and holds the master in reset, so no response is counted while it is low, and every one from
  // the release on is. A response without an accepted access is reported once and not counted.
  always @(posedge axi_clk) begin
    if (armed && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
      writes_accepted++;
    if (armed && s_axi_arvalid && s_axi_arready)
      reads_accepted++;
    if (armed && !axi_rst_n) begin
      writes_answered = writes_accepted;
      reads_answered = reads_accepted;
    end
    if (armed && axi_rst_n && s_axi_bvalid && s_axi_bready) begin
      check(writes_answered < writes_accepted, $sformatf("write response without an accepted write, axi_clk edge %0d after axi_rst_n rose", axi_cycle - axi_rise_cycle + 1));
      if (writes_answered < writes_accepted)
        writes_answered++;
    end
    if (armed && axi_rst_n && s_axi_rvalid && s_axi_rready) begin
      check(reads_answered < reads_accepted, $sformatf("read response without an accepted read, axi_clk edge %0d after axi_rst_n rose", axi_cycle - axi_rise_cycle + 1));
      if (reads_answered < reads_accepted)
        reads_answered++;
    end
  end

  always @(negedge clk) begin
    if (armed && u_regfile.execute) begin
      executions++;
      if (!core_reset)
        effective_executions++;
      if (u_regfile.request_write && request_address == ADDRESS_RHO)
        rho_expected = request_write_data;
    end
    if (core_reset) begin
      core_reset_edges++;
      rho_expected = 0;
    end
    check(executions <= writes_accepted + reads_accepted, "execution without an accepted access");
  end

  always @(negedge axi_clk) begin
    if (armed && (axi_reset || axi_combined_reset))
      check(!s_axi_awready && !s_axi_arready, "ready high during reset");
  end

  always @(posedge axi_clk) begin
    longint unsigned accept_edge;
    accept_edge = axi_cycle - core_fall_cycle + 1;
    if (armed && axi_reset_edge() >= AXI_QUIET_EDGE
        && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      errors++;
      $display("ERROR %0t: ready or response high from axi_clk edge %0d after axi_rst_n fell", $realtime,
               axi_reset_edge());
    end
    if (armed && !rst_n && accept_edge > CORE_LAST_ACCEPT_EDGE
        && ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))) begin
      errors++;
      $display("ERROR %0t: access accepted at axi_clk edge %0d after rst_n fell", $realtime, accept_edge);
    end
  end

  // AXI MASTER
  task automatic wait_axi(input int cycles);
    repeat (cycles) @(negedge axi_clk);
  endtask

  task automatic start_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
  endtask

  task automatic start_read(input logic [11:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
  endtask

  // The master acts only on the falling edge, so every change it makes is settled before the
  // rising edge that samples it.
  task automatic finish_write(output logic [1:0] response, output bit done);
    int cycles = 0;
    bit handshake = 1'b0;
    done = 1'b0;
    while (s_axi_awvalid && cycles < TIMEOUT_CYCLES) begin
      @(negedge axi_clk);
      cycles++;
      if (handshake) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end else begin
        handshake = s_axi_awvalid && s_axi_awready;
      end
    end
    s_axi_bready = 1'b1;
    while (!done && cycles < TIMEOUT_CYCLES) begin
      if (s_axi_bvalid) begin
        response = s_axi_bresp;
        done = 1'b1;
      end
      @(negedge axi_clk);
      cycles++;
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic finish_read(output logic [31:0] data, output logic [1:0] response, output bit done);
    int cycles = 0;
    bit handshake = 1'b0;
    done = 1'b0;
    while (s_axi_arvalid && cycles < TIMEOUT_CYCLES) begin
      @(negedge axi_clk);
      cycles++;
      if (handshake)
        s_axi_arvalid = 1'b0;
      else
        handshake = s_axi_arvalid && s_axi_arready;
    end
    s_axi_rready = 1'b1;
    while (!done && cycles < TIMEOUT_CYCLES) begin
      if (s_axi_rvalid) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        done = 1'b1;
      end
      @(negedge axi_clk);
      cycles++;
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected_response);
    logic [1:0] response;
    bit done;
    @(negedge axi_clk);
    start_write(address, data, strobe);
    finish_write(response, done);
    check(done, $sformatf("write to %h timed out", address));
    check(response == expected_response, $sformatf("write to %h: response %0d, expected %0d", address, response, expected_response));
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    @(negedge axi_clk);
    start_read(address);
    finish_read(data, response, done);
    check(done, $sformatf("read of %h timed out", address));
    check(response == expected_response, $sformatf("read of %h: response %0d, expected %0d", address, response, expected_response));
    check(data == expected, $sformatf("read of %h: %h, expected %h", address, data, expected));
  endtask

  // RESETS
  // The raw resets start at a random point inside the clk period.
  task automatic pulse_reset(input bit core, input bit axi, input int length_ps);
    #($urandom_range(0, 940) * 1ps);
    if (core)
      rst_n = 1'b0;
    if (axi)
      axi_rst_n = 1'b0;
    #(length_ps * 1ps);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_time = $realtime;
  endtask

  task automatic wait_quiet();
    int count = 0;
    while ((core_reset || axi_reset || axi_combined_reset || u_regfile.combined_reset) && count < 100) begin
      @(negedge axi_clk);
      count++;
    end
    wait_axi(2);
  endtask

  task automatic check_balance(input string label);
    check(writes_accepted == writes_answered, $sformatf("%s: %0d writes accepted, %0d answered", label, writes_accepted, writes_answered));
    check(reads_accepted == reads_answered, $sformatf("%s: %0d reads accepted, %0d answered", label, reads_accepted, reads_answered));
  endtask

  // TESTS
  task automatic test_registers();
    read_register(ADDRESS_ID, 32'h4B50_5243, 2'b00);
    read_register(ADDRESS_CONTROL, 32'd1, 2'b00);
    read_register(ADDRESS_CAP, 32'd8, 2'b00);
    read_register(ADDRESS_RHO, 32'd0, 2'b00);
    read_register(ADDRESS_STEP, 32'd0, 2'b00);
    read_register(ADDRESS_EXPONENT, 32'd32, 2'b00);
    read_register(ADDRESS_COUNT, 32'd0, 2'b00);
    for (int a = 0; a < 64; a++)
      read_register(ADDRESS_LIMIT + 12'(4 * a), 32'h0000_FFFF, 2'b00);

    // clamps and strobes
    write_register(ADDRESS_CAP, 32'd0, 4'hF, 2'b00);
    read_register(ADDRESS_CAP, 32'd1, 2'b00);
    write_register(ADDRESS_CAP, 32'd9, 4'hF, 2'b00);
    read_register(ADDRESS_CAP, 32'd8, 2'b00);
    write_register(ADDRESS_CAP, 32'd5, 4'hF, 2'b00);
    write_register(ADDRESS_CAP, 32'd15, 4'hE, 2'b00);
    read_register(ADDRESS_CAP, 32'd5, 2'b00);
    write_register(ADDRESS_CAP, 32'd15, 4'h1, 2'b00);
    read_register(ADDRESS_CAP, 32'd8, 2'b00);
    write_register(ADDRESS_RHO, 32'hAABB_CCDD, 4'hF, 2'b00);
    write_register(ADDRESS_RHO, 32'h1122_3344, 4'h5, 2'b00);
    read_register(ADDRESS_RHO, 32'hAA22_CC44, 2'b00);
    write_register(ADDRESS_STEP, 32'hFFFF_1234, 4'hF, 2'b00);
    read_register(ADDRESS_STEP, 32'h0000_1234, 2'b00);
    write_register(ADDRESS_EXPONENT, 32'hFFFF_FFC7, 4'hF, 2'b00);
    read_register(ADDRESS_EXPONENT, 32'd7, 2'b00);
    write_register(ADDRESS_LIMIT + 12'd8, 32'd0, 4'hF, 2'b00);
    read_register(ADDRESS_LIMIT + 12'd8, 32'd1, 2'b00);
    write_register(ADDRESS_LIMIT + 12'd12, 32'h0000_0100, 4'hF, 2'b00);
    write_register(ADDRESS_LIMIT + 12'd12, 32'h0000_0000, 4'h1, 2'b00);
    read_register(ADDRESS_LIMIT + 12'd12, 32'h0000_0100, 2'b00);
    write_register(ADDRESS_LIMIT + 12'd12, 32'h0000_0000, 4'h2, 2'b00);
    read_register(ADDRESS_LIMIT + 12'd12, 32'h0000_0001, 2'b00);
    for (int a = 0; a < 64; a++)
      write_register(ADDRESS_LIMIT + 12'(4 * a), 32'(1000 + a), 4'hF, 2'b00);
    for (int g = 0; g < 8; g++) begin
      limit_group_select = {LIMIT_COPIES{8'd1 << g}};
      #0.1;
      for (int k = 0; k < 8; k++)
        check(limit_word[16*k +: 16] == 16'(1000 + 8 * g + k), $sformatf("limit word %0d lane %0d", g, k));
    end

    // copy c selects bits c x 128 / LIMIT_COPIES onwards, and no select gives a zero word
    limit_group_select = '0;
    for (int c = 0; c < LIMIT_COPIES; c++)
      limit_group_select[c] = 8'd1 << (c % 8);
    #0.1;
    for (int i = 0; i < 128; i++) begin
      logic [15:0] expected;
      expected = 16'(1000 + 8 * ((i * LIMIT_COPIES / 128) % 8) + i / 16);
      check(limit_word[i] == expected[i % 16], $sformatf("limit word bit %0d with mixed copies", i));
    end
    limit_group_select = '0;
    #0.1;
    check(limit_word == '0, "limit word with no group selected");
    check(iteration_cap == 4'd8 && rho == 32'hAA22_CC44 && step == 16'h1234 && limit_exponent == 6'd7, "configuration outputs");

    // read-only, unmapped and status
    write_register(ADDRESS_ID, 32'd0, 4'hF, 2'b00);
    read_register(ADDRESS_ID, 32'h4B50_5243, 2'b00);
    write_register(12'h020, 32'd0, 4'hF, 2'b10);
    read_register(12'h020, 32'd0, 2'b10);
    read_register(12'h200, 32'd0, 2'b10);
    read_register(12'hFFC, 32'd0, 2'b10);
    read_register(12'h0FC, 32'd0, 2'b10);
    @(negedge clk);
    ingress_error = 1'b1;
    busy = 1'b1;
    duals_ready = 1'b1;
    last_converged = 1'b1;
    last_iterations = 4'd6;
    last_subband = 5'd17;
    subband_done = 1'b1;
    @(negedge clk);
    ingress_error = 1'b0;
    @(negedge clk);
    @(negedge clk);
    subband_done = 1'b0;
    read_register(ADDRESS_STATUS, 32'h0000_116F, 2'b00);
    read_register(ADDRESS_COUNT, 32'd3, 2'b00);
    write_register(ADDRESS_STATUS, 32'h0000_0000, 4'hF, 2'b00);
    read_register(ADDRESS_STATUS, 32'h0000_116F, 2'b00);
    write_register(ADDRESS_STATUS, 32'h0000_0004, 4'hF, 2'b00);
    read_register(ADDRESS_STATUS, 32'h0000_116B, 2'b00);
    @(negedge clk);
    clear_duals_done = 1'b1;
    @(negedge clk);
    clear_duals_done = 1'b0;
    read_register(ADDRESS_CONTROL, 32'd0, 2'b00);
    write_register(ADDRESS_CONTROL, 32'd1, 4'hF, 2'b00);
    read_register(ADDRESS_CONTROL, 32'd1, 2'b00);
    check(clear_duals_request, "clear request after a write of 1");
    @(negedge clk);
    clear_duals_done = 1'b1;
    @(negedge clk);
    clear_duals_done = 1'b0;
    read_register(ADDRESS_CONTROL, 32'd0, 2'b00);
  endtask

  // A write and a read presented on the same edge act write first.
  task automatic test_together();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_done;
    bit read_done;
    for (int n = 0; n < 8; n++) begin
      @(negedge axi_clk);
      start_write(ADDRESS_RHO, 32'(32'h5000_0000 + n), 4'hF);
      start_read(ADDRESS_RHO);
      fork
        finish_write(write_response, write_done);
        finish_read(data, read_response, read_done);
      join
      check(write_done && read_done, "write and read together timed out");
      check(write_response == 2'b00 && read_response == 2'b00, "write and read together: response");
      check(data == 32'(32'h5000_0000 + n), $sformatf("write and read together: read %h before the write", data));
    end

    // read presented one edge ahead of the write goes first
    write_register(ADDRESS_STEP, 32'd77, 4'hF, 2'b00);
    @(negedge axi_clk);
    start_read(ADDRESS_STEP);
    fork
      begin
        @(negedge axi_clk);
        start_write(ADDRESS_STEP, 32'd78, 4'hF);
        finish_write(write_response, write_done);
      end
      finish_read(data, read_response, read_done);
    join
    check(data == 32'd77, $sformatf("earlier read returned %0d", data));
    check_balance("together");
  endtask

  // Random traffic with random response back-pressure; every access executes exactly once.
  task automatic test_once();
    int start_executions = executions;
    int start_accesses = writes_accepted + reads_accepted;
    logic [31:0] model_step = 32'(step);
    for (int n = 0; n < 200; n++) begin
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      int kind = $urandom_range(0, 2);
      if (kind == 0) begin
        model_step = 32'($urandom_range(0, 65535));
        @(negedge axi_clk);
        start_write(ADDRESS_STEP, model_step, 4'hF);
        fork
          finish_write(response, done);
          begin
            wait_axi($urandom_range(0, 3));
          end
        join
      end else if (kind == 1) begin
        @(negedge axi_clk);
        start_read(ADDRESS_STEP);
        finish_read(data, response, done);
        check(data == model_step, $sformatf("random read %h, expected %h", data, model_step));
      end else begin
        // response held back for a while
        @(negedge axi_clk);
        start_write(ADDRESS_COUNT, 32'd0, 4'hF);
        do
          @(negedge axi_clk);
        while (!s_axi_awready);
        @(negedge axi_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        wait_axi($urandom_range(1, 12));
        finish_write(response, done);
      end
      check(done, $sformatf("random access of kind %0d timed out", kind));
      wait_axi($urandom_range(0, 2));
    end
    wait_axi(4);
    check(executions - start_executions == writes_accepted + reads_accepted - start_accesses,
          $sformatf("%0d executions for %0d accesses", executions - start_executions, writes_accepted + reads_accepted - start_accesses));
    check_balance("once");
  endtask

  // One reset alone after an odd or even number of accesses, then an access in the first cycle after it ends.
  task automatic test_reset_alone(input bit core, input int accesses);
    int start_executions;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    write_register(ADDRESS_RHO, 32'h0000_0A0A, 4'hF, 2'b00);
    for (int n = 1; n < accesses; n++)
      read_register(ADDRESS_RHO, 32'h0000_0A0A, 2'b00);
    start_executions = executions;
    if (core)
      pulse_reset(1'b1, 1'b0, CORE_RESET_MIN_PS);
    else
      pulse_reset(1'b0, 1'b1, AXI_RESET_MIN_PS);
    @(negedge axi_clk);
    start_read(ADDRESS_RHO);
    measure_kind = core;
    measure_release = 1'b1;
    finish_read(data, response, done);
    check(done && response == 2'b00, "first read after the reset");
    check(data == (core ? 32'd0 : 32'h0000_0A0A), $sformatf("%s reset alone: RHO %h", core ? "core" : "AXI", data));
    check(executions - start_executions == 1, $sformatf("%0d executions for one access after the reset", executions - start_executions));
    @(negedge axi_clk);
    start_write(ADDRESS_RHO, 32'h0000_0B0B, 4'hF);
    finish_write(response, done);
    read_register(ADDRESS_RHO, 32'h0000_0B0B, 2'b00);
    check(executions - start_executions == 3, "executions after the reset");
    check_balance(core ? "core reset alone" : "AXI reset alone");
  endtask

  // A reset of minimum length starting in each clk cycle of one access.
  task automatic test_reset_sweep(input bit core, input bit axi, input bit write, input bit short_reset);
    int error_responses = 0;
    int unexecuted = 0;
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      int start_executions;
      int start_effective;
      int accepted_before;
      write_register(ADDRESS_STEP, 32'h0000_1234, 4'hF, 2'b00);
      wait_quiet();
      start_executions = executions;
      start_effective = effective_executions;
      accepted_before = writes_accepted + reads_accepted;
      @(negedge axi_clk);
      if (write)
        start_write(ADDRESS_RHO, 32'h0C0C_0000 + 32'(offset), 4'hF);
      else
        start_read(ADDRESS_STEP);
      fork
        begin
          repeat (offset) @(negedge clk);
          if (short_reset)
            pulse_reset(core, axi, axi ? AXI_RESET_SHORT_PS : CORE_RESET_SHORT_PS);
          else
            pulse_reset(core, axi, axi ? AXI_RESET_MIN_PS : CORE_RESET_MIN_PS);
        end
        begin
          // An AXI master holds its valids low in its own reset. This one leaves its reset with
          // both response readies high, so that a response that the reset did not clear is taken
          // and counted.
          if (axi) begin
            fork
              begin
                if (write) finish_write(response, done);
                else finish_read(data, response, done);
              end
              begin
                wait (!axi_rst_n);
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
                s_axi_arvalid = 1'b0;
                s_axi_bready = 1'b1;
                s_axi_rready = 1'b1;
              end
            join_any
            disable fork;
            done = 1'b1;
          end else begin
            if (write) finish_write(response, done);
            else finish_read(data, response, done);
            check(done, $sformatf("offset %0d: access hung", offset));
          end
        end
      join
      wait_quiet();
      if (!axi) begin
        check_balance($sformatf("sweep offset %0d", offset));
        check(executions - start_executions <= 1, $sformatf("offset %0d: executed %0d times", offset, executions - start_executions));
        if (response == 2'b10)
          error_responses++;
        if (executions == start_executions)
          unexecuted++;
        if (response == 2'b00)
          check(effective_executions - start_effective == 1, $sformatf("offset %0d: OKAY for an access the register file did not execute out of reset", offset));
        if (executions == start_executions)
          check(response == 2'b10, $sformatf("offset %0d: unexecuted access answered %0d", offset, response));
        if (!write && response == 2'b00)
          check(data == 32'h1234 || data == 32'd0,
                $sformatf("offset %0d: read %h", offset, data));
      end else begin
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        check_balance($sformatf("sweep offset %0d", offset));
        check(executions - start_executions <= 1, $sformatf("offset %0d: executed %0d times", offset, executions - start_executions));
      end
      check(rho == 32'(rho_expected), $sformatf("offset %0d: RHO %h, expected %h", offset, rho, rho_expected));

      // the next access acts exactly once
      start_executions = executions;
      @(negedge axi_clk);
      start_read(ADDRESS_RHO);
      finish_read(data, response, done);
      check(done && response == 2'b00 && data == 32'(rho_expected), $sformatf("offset %0d: access after the reset", offset));
      check(executions - start_executions == 1, $sformatf("offset %0d: %0d executions after the reset", offset, executions - start_executions));
      check_balance($sformatf("after sweep offset %0d", offset));
      if (core)
        write_register(ADDRESS_STEP, 32'h0000_1234, 4'hF, 2'b00);
    end
    $display("reset sweep core %0d AXI %0d write %0d short %0d: %0d SLVERR, %0d not executed of 16", core, axi, write, short_reset, error_responses, unexecuted);
  endtask

  // Both resets at their minimum lengths, starting at random phases of each other.
  task automatic test_reset_together();
    for (int n = 0; n < 12; n++) begin
      int start_executions;
      write_register(ADDRESS_RHO, 32'h0000_0D0D, 4'hF, 2'b00);
      fork
        begin
          #($urandom_range(0, 4000) * 1ps);
          rst_n = 1'b0;
          #(CORE_RESET_MIN_PS * 1ps);
          rst_n = 1'b1;
        end
        begin
          #($urandom_range(0, 4000) * 1ps);
          axi_rst_n = 1'b0;
          #(AXI_RESET_MIN_PS * 1ps);
          axi_rst_n = 1'b1;
        end
      join
      wait_quiet();
      start_executions = executions;
      read_register(ADDRESS_RHO, 32'd0, 2'b00);
      check(executions - start_executions == 1, "executions after both resets");
      check_balance("both resets");
    end
  endtask

  // SEQUENCE
  initial begin
    #(10ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_quiet();
    armed = 1'b1;

    test_registers();
    $display("registers: %0d errors", errors);
    test_together();
    $display("write and read together: %0d errors", errors);
    test_once();
    $display("each access once: %0d errors", errors);
    for (int accesses = 1; accesses <= 12; accesses++) begin
      test_reset_alone(1'b1, accesses);
      test_reset_alone(1'b0, accesses);
    end
    $display("each reset alone: %0d errors, acceptance at most %0d axi_clk cycles after rst_n and %0d after axi_rst_n",
             errors, release_latency[1], release_latency[0]);
    for (int short_reset = 0; short_reset < 2; short_reset++) begin
      test_reset_sweep(1'b1, 1'b0, 1'b1, short_reset[0]);
      test_reset_sweep(1'b1, 1'b0, 1'b0, short_reset[0]);
      $display("core reset sweep: %0d errors", errors);
      test_reset_sweep(1'b0, 1'b1, 1'b1, short_reset[0]);
      test_reset_sweep(1'b0, 1'b1, 1'b0, short_reset[0]);
      $display("AXI reset sweep: %0d errors", errors);
      test_reset_sweep(1'b1, 1'b1, 1'b1, short_reset[0]);
      test_reset_sweep(1'b1, 1'b1, 1'b0, short_reset[0]);
    end
    test_reset_together();
    $display("both resets: %0d errors", errors);

    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(2ms);
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule

module kerria_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PERIOD_PS = 941;
  localparam int CORE_RESET_PS = 2823;          // minimum rst_n low time, 3 clk cycles
  localparam int AXI_RESET_PS = 3764;           // minimum axi_rst_n low time, 2 axi_clk cycles
  localparam int SETTLE_EDGES = 2;              // synchronizer stages behind each reset pin
  localparam int WATCH_CYCLES = 200;
  localparam int AXI_TIMEOUT = 400;             // axi_clk cycles for one handshake
  localparam int MAX_REPORTS = 20;
  localparam int CYCLE_LIMIT = 40_000;

  localparam logic [11:0] ITERATION_CAP = 12'h00C;
  localparam logic [11:0] RHO = 12'h010;

  // CLOCKS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  int cycle = 0;
  realtime drive_skew = (PERIOD_PS / 4) * 1ps;

  initial begin
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2) * 1ps);
      axi_clk = !axi_clk;
      clk = 1'b1;
      #((PERIOD_PS / 2) * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PORTS
  // The inputs are driven from the start, and the design itself starts unknown.
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic [4:0] in_exponent = 5'd2;
  logic [4:0] in_subband = '0;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic [4:0] out_exponent;
  logic [4:0] out_subband;
  logic out_last;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  kerria_prc dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_exponent(in_exponent),
    .in_subband(in_subband),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_exponent(out_exponent),
    .out_subband(out_subband),
    .out_last(out_last),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string scenario = "";
  int misses = 0;
  int samples = 0;
  int resets = 0;
  bit core_watched = 1'b0;              // core outputs checked from here on
  bit axi_watched = 1'b0;               // AXI outputs checked from here on
  logic [31:0] random_state = 32'h1357_9BDF;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void miss(string message);
    misses++;
    if (misses <= MAX_REPORTS) begin
      $display("MISS %s cycle %0d (%0.3f ns): %s", scenario, cycle, $realtime, message);
    end
  endfunction

  // OUTPUT MONITOR
  // Sampled at the falling edge of clk, half a period clear of every update. Data outputs
  // count only while their valid is high.
  function automatic void check_known(string name, logic [255:0] value, int width);
    string bits;
    samples++;
    if ($isunknown(value)) begin
      bits = $sformatf("%b", value);
      miss($sformatf("%s is %s", name, bits.substr(256 - width, 255)));
    end
  endfunction

  always @(negedge clk) begin
    if (core_watched) begin
      check_known("in_ready", 256'(in_ready), 1);
      check_known("out_valid", 256'(out_valid), 1);
      check_known("scan_out", 256'(scan_out), 32);
      if (out_valid === 1'b1) begin
        check_known("out_data", out_data, 256);
        check_known("out_exponent", 256'(out_exponent), 5);
        check_known("out_subband", 256'(out_subband), 5);
        check_known("out_last", 256'(out_last), 1);
      end
    end
    if (axi_watched) begin
      check_known("s_axi_awready", 256'(s_axi_awready), 1);
      check_known("s_axi_wready", 256'(s_axi_wready), 1);
      check_known("s_axi_arready", 256'(s_axi_arready), 1);
      check_known("s_axi_bvalid", 256'(s_axi_bvalid), 1);
      check_known("s_axi_bresp", 256'(s_axi_bresp), 2);
      check_known("s_axi_rvalid", 256'(s_axi_rvalid), 1);
      check_known("s_axi_rresp", 256'(s_axi_rresp), 2);
      if (s_axi_rvalid === 1'b1) begin
        check_known("s_axi_rdata", 256'(s_axi_rdata), 32);
      end
    end
  end

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("MISS %s: watchdog at %0d cycles", scenario, cycle);
      $display("RESET_X FAIL %s", scenario);
      $finish;
    end
  end

  // RESETS
  // Asserted a quarter period after a clk edge, in the first clk cycle of an axi_clk cycle
  // (late_phase 0) or in the second, and released at the first drive point of the reset's own
  // clock that completes its minimum length. In the first cycle axi_rst_n is low for exactly
  // its minimum and its first sample comes as late as it can. The watch of a domain starts
  // once its synchronizer has passed the release.
  task automatic apply_reset(input bit core, input bit axi, input bit late_phase);
    realtime start;
    @(posedge clk);
    if (axi_clk == late_phase) @(posedge clk);
    #(drive_skew);
    start = $realtime;
    if (core) rst_n = 1'b0;
    if (axi) axi_rst_n = 1'b0;
    resets++;
    $display("reset %0d: %s%s at %0.3f ns, %s clk cycle of axi_clk", resets, core ? "rst_n " : "",
             axi ? "axi_rst_n " : "", start, late_phase ? "second" : "first");
    fork
      if (core) begin
        do begin
          @(posedge clk);
          #(drive_skew);
        end while ($realtime - start < CORE_RESET_PS * 1ps - 0.0005);
        rst_n = 1'b1;
        $display("  rst_n low for %0d ps", $rtoi(($realtime - start) * 1000.0 + 0.5));
        repeat (SETTLE_EDGES) @(posedge clk);
        core_watched = 1'b1;
      end
      if (axi) begin
        do begin
          @(posedge axi_clk);
          #(drive_skew);
        end while ($realtime - start < AXI_RESET_PS * 1ps - 0.0005);
        axi_rst_n = 1'b1;
        $display("  axi_rst_n low for %0d ps", $rtoi(($realtime - start) * 1000.0 + 0.5));
        repeat (SETTLE_EDGES) @(posedge axi_clk);
        axi_watched = 1'b1;
      end
    join
  endtask

  // AXI MASTER
  // An access gives up when axi_rst_n is seen low, as a master does under an AXI reset.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int n;
    @(posedge axi_clk);
    #(drive_skew);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (n = 0; n < AXI_TIMEOUT; n++) begin
      @(posedge axi_clk);
      if (!axi_rst_n || s_axi_awready === 1'b1) break;
    end
    #(drive_skew);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (axi_rst_n && n == AXI_TIMEOUT) miss($sformatf("write %h not accepted", address));
    if (!axi_rst_n || n == AXI_TIMEOUT) return;
    s_axi_bready = 1'b1;
    for (n = 0; n < AXI_TIMEOUT; n++) begin
      @(posedge axi_clk);
      if (!axi_rst_n || s_axi_bvalid === 1'b1) break;
    end
    #(drive_skew);
    s_axi_bready = 1'b0;
    if (axi_rst_n && n == AXI_TIMEOUT) miss($sformatf("write %h had no response", address));
  endtask

  task automatic axi_read(input logic [11:0] address);
    int n;
    @(posedge axi_clk);
    #(drive_skew);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (n = 0; n < AXI_TIMEOUT; n++) begin
      @(posedge axi_clk);
      if (!axi_rst_n || s_axi_arready === 1'b1) break;
    end
    #(drive_skew);
    s_axi_arvalid = 1'b0;
    if (axi_rst_n && n == AXI_TIMEOUT) miss($sformatf("read %h not accepted", address));
    if (!axi_rst_n || n == AXI_TIMEOUT) return;
    s_axi_rready = 1'b1;
    for (n = 0; n < AXI_TIMEOUT; n++) begin
      @(posedge axi_clk);
      if (!axi_rst_n || s_axi_rvalid === 1'b1) break;
    end
    #(drive_skew);
    s_axi_rready = 1'b0;
    if (axi_rst_n && n == AXI_TIMEOUT) miss($sformatf("read %h had no response", address));
  endtask

  // Every register word, so that an unknown field shows in s_axi_rdata.
  task automatic read_registers();
    for (int offset = 0; offset < 'h20; offset += 4) axi_read(12'(offset));
    for (int a = 0; a < 64; a++) axi_read(12'('h100 + 4 * a));
  endtask

  // INGRESS SOURCE
  // One subband of random samples, cut short by a core reset.
  task automatic send_subband(input logic [4:0] subband);
    int beat;
    beat = 0;
    @(posedge clk);
    #(drive_skew);
    while (beat < 128 && rst_n) begin
      in_valid = 1'b1;
      in_subband = subband;
      in_last = beat == 127;
      in_data = {random_word(), random_word(), random_word(), random_word()};
      @(posedge clk);
      if (in_ready === 1'b1) beat++;
      #(drive_skew);
    end
    in_valid = 1'b0;
    in_last = 1'b0;
    $display("subband %0d: %0d beats taken by cycle %0d", subband, beat, cycle);
  endtask

  // EGRESS SINK
  // The sink holds out_ready low unless told otherwise, so that a valid flop left unknown
  // by a reset is held and seen instead of drained.
  bit sink_random = 1'b0;

  always @(posedge clk) begin
    #(drive_skew);
    out_ready = sink_random && random_word() % 2 == 1;
  end

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    #(drive_skew);
  endtask

  task automatic wait_rows(input int count);
    int rows;
    rows = 0;
    while (rows < count) begin
      @(posedge clk);
      if (out_valid === 1'b1 && out_ready) rows++;
    end
    #(drive_skew);
    $display("%0d rows taken by cycle %0d", rows, cycle);
  endtask

  // SCENARIOS
  task automatic from_unknown_both();
    apply_reset(1'b1, 1'b1, 1'b0);
    wait_clk(WATCH_CYCLES);
    read_registers();
    axi_write(RHO, 32'h0000_0100);
    axi_read(RHO);
    wait_clk(WATCH_CYCLES);
  endtask

  // The AXI side never sees a reset here, so only the core outputs are judged.
  task automatic from_unknown_core();
    apply_reset(1'b1, 1'b0, 1'b0);
    wait_clk(WATCH_CYCLES);
    $display("note: AXI outputs after rst_n alone from an unknown start (not judged): awready %b wready %b arready %b bvalid %b bresp %b rvalid %b rresp %b",
             s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp);
  endtask

  // The core never sees a reset here, so only the AXI outputs are judged. ID is a constant, so
  // its read must come back known through an unknown register file.
  task automatic from_unknown_axi();
    apply_reset(1'b0, 1'b1, 1'b0);
    wait_clk(WATCH_CYCLES);
    axi_read(12'h000);
    wait_clk(WATCH_CYCLES);
    $display("note: core outputs after axi_rst_n alone from an unknown start (not judged): in_ready %b out_valid %b",
             in_ready, out_valid);
  endtask

  // Each reset alone and both together in traffic, each with an AXI access open.
  task automatic in_traffic();
    apply_reset(1'b1, 1'b1, 1'b0);
    sink_random = 1'b1;
    read_registers();
    axi_write(ITERATION_CAP, 32'd1);

    // rst_n alone while a subband leaves
    send_subband(5'd3);
    wait_rows(20);
    fork
      axi_write(RHO, 32'h0000_0200);
      begin
        wait_clk(1);
        apply_reset(1'b1, 1'b0, 1'b1);
      end
    join
    wait_clk(WATCH_CYCLES);
    read_registers();
    axi_write(ITERATION_CAP, 32'd1);

    // axi_rst_n alone while a subband enters
    fork
      send_subband(5'd4);
      begin
        wait_clk(60);
        fork
          axi_read(RHO);
          begin
            wait_clk(2);
            apply_reset(1'b0, 1'b1, 1'b0);
          end
        join
      end
    join
    wait_clk(WATCH_CYCLES);
    read_registers();

    // both together while that subband leaves
    wait_rows(10);
    fork
      axi_write(RHO, 32'h0000_0300);
      begin
        wait_clk(3);
        apply_reset(1'b1, 1'b1, 1'b1);
      end
    join
    wait_clk(WATCH_CYCLES);
    read_registers();
    axi_write(ITERATION_CAP, 32'd1);
    send_subband(5'd5);
    wait_rows(64);
    wait_clk(WATCH_CYCLES);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      $display("RESET_X FAIL: no +scenario=NAME");
      $finish;
    end

    // Both clocks run for a few cycles before any reset, so the unknown state moves.
    wait_clk(6);
    // Icarus compares strings in if but not in case.
    if (scenario == "unknown_both") begin
      from_unknown_both();
    end else if (scenario == "unknown_core") begin
      from_unknown_core();
    end else if (scenario == "unknown_axi") begin
      from_unknown_axi();
    end else if (scenario == "traffic") begin
      in_traffic();
    end else begin
      $display("RESET_X FAIL %s: unknown scenario", scenario);
      $finish;
    end

    $display("%s: %0d resets, %0d samples, %0d unknown, %0d cycles", scenario, resets, samples, misses, cycle);
    if (samples == 0 || misses != 0) begin
      $display("RESET_X FAIL %s", scenario);
    end else begin
      $display("RESET_X PASS %s", scenario);
    end
    $finish;
  end

endmodule

// AXI4-Lite slave on axi_clk that passes one access at a time to the register file.
module kerria_axi_slave (
  input  logic axi_clk,
  input  logic reset,                   // synchronized axi_rst_n
  input  logic core_reset,              // synchronized rst_n, clk domain
  input  logic scan_en,

  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0] s_axi_awprot,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0] s_axi_arprot,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  output logic combined_reset,          // core or AXI reset, axi_clk copy
  output logic request_toggle,
  output logic request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0] request_strobe,
  input  logic acknowledge_toggle,
  input  logic [31:0] response_read_data,
  input  logic response_error
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // RESET STATE
  logic core_reset_state;               // axi_clk copy of the core reset

  always_ff @(posedge axi_clk) begin
    core_reset_state <= core_reset;
    combined_reset <= reset | core_reset;
  end

  // ACCEPT
  logic write_ready;
  logic read_ready;
  logic write_accept;
  logic read_accept;
  logic write_pending;
  logic write_flight;
  logic read_pending;
  logic read_flight;
  logic read_older;
  logic accept_allowed;

  assign accept_allowed = !combined_reset && !reset && !core_reset;
  assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_accept = read_ready && s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid && s_axi_wvalid && !write_ready && !write_pending && !write_flight && !s_axi_bvalid && accept_allowed;
      read_ready <= s_axi_arvalid && !read_ready && !read_pending && !read_flight && !s_axi_rvalid && accept_allowed;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // PAYLOAD
  logic write_clock;
  logic read_clock;
  logic [11:0] write_address;
  logic [11:0] read_address;

  kerria_clock_gate u_write_gate (
    .clk      (axi_clk),
    .enable   (write_accept),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(write_clock)
  );

  kerria_clock_gate u_read_gate (
    .clk      (axi_clk),
    .enable   (read_accept),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= s_axi_awaddr;
    request_write_data <= s_axi_wdata;
    request_strobe <= s_axi_wstrb;
  end

  always_ff @(posedge read_clock) begin
    read_address <= s_axi_araddr;
  end

  assign request_address = request_write ? write_address : read_address;

  // DISPATCH
  // A read waits behind a write accepted on the same edge or earlier, so a write and a
  // read presented together act in the order write, then read.
  logic dispatch_allowed;
  logic dispatch_write;
  logic dispatch_read;
  logic answered;

  assign dispatch_allowed = !write_flight && !read_flight && !combined_reset && !core_reset_state;
  assign dispatch_write = dispatch_allowed && write_pending && !(read_pending && read_older);
  assign dispatch_read = dispatch_allowed && read_pending && !dispatch_write;
  assign answered = (write_flight || read_flight) && (request_toggle == acknowledge_toggle);

  always_ff @(posedge axi_clk) begin
    if (combined_reset)
      request_toggle <= 1'b0;
    else if (dispatch_write || dispatch_read)
      request_toggle <= !request_toggle;
  end

  always_ff @(posedge axi_clk) begin
    if (dispatch_write || dispatch_read)
      request_write <= dispatch_write;
  end

  always_ff @(posedge axi_clk) begin
    if (reset)
      read_older <= 1'b0;
    else if (read_accept)
      read_older <= !write_pending && !write_flight && !write_accept;
    else if (write_accept)
      read_older <= read_pending || read_flight;
  end

  // WRITE RESPONSE
  // Every access still open when the core reset is seen ends with SLVERR, even if its
  // acknowledge arrives on the same edge, because the reset may already have undone it.
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      write_flight <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else if (core_reset_state && (write_pending || write_flight)) begin
      write_pending <= 1'b0;
      write_flight <= 1'b0;
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= RESPONSE_SLVERR;
    end else begin
      if (write_accept)
        write_pending <= 1'b1;
      else if (dispatch_write)
        write_pending <= 1'b0;

      if (dispatch_write)
        write_flight <= 1'b1;
      else if (answered && request_write)
        write_flight <= 1'b0;

      if (answered && request_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // READ RESPONSE
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_flight <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= 32'd0;
    end else if (core_reset_state && (read_pending || read_flight)) begin
      read_pending <= 1'b0;
      read_flight <= 1'b0;
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= RESPONSE_SLVERR;
      s_axi_rdata <= 32'd0;
    end else begin
      if (read_accept)
        read_pending <= 1'b1;
      else if (dispatch_read)
        read_pending <= 1'b0;

      if (dispatch_read)
        read_flight <= 1'b1;
      else if (answered && !request_write)
        read_flight <= 1'b0;

      if (answered && !request_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        s_axi_rdata <= response_read_data;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule

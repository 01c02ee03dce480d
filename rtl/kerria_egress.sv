// Weight egress that drains the outgoing RAM one antenna row a beat.
module kerria_egress (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic row_write,
  input  logic [5:0] row_index,
  input  logic [255:0] row_data,
  input  logic [4:0] row_exponent,
  input  logic load_done,
  input  logic [4:0] load_subband,
  output logic empty,

  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic [4:0] out_exponent,
  output logic [4:0] out_subband,
  output logic out_last
);

  // ROW EXPONENTS
  // An exponent is stored a cycle after its row, from copies of the incoming value, because
  // one register cannot reach all 64 entries within 24 loads. The delay is hidden: an entry is
  // read only after load_done, which follows the last row write by a cycle or more.
  localparam int EXPONENT_COPIES = 3;

  logic write_clock;
  logic write_pending;
  logic [7:0] write_low;                          // one-hot row_index[2:0]
  logic [7:0] write_high;                         // one-hot row_index[5:3]
  (* keep *) logic [EXPONENT_COPIES-1:0][4:0] write_exponent;
  logic exponent_clock;
  logic [63:0][4:0] exponent;                     // packed, so that synthesis keeps a register a bit

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= row_write;
    end
  end

  kerria_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (row_write),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_low <= 8'd1 << row_index[2:0];
    write_high <= 8'd1 << row_index[5:3];
    write_exponent <= {EXPONENT_COPIES{row_exponent}};
  end

  kerria_clock_gate u_exponent_gate (
    .clk      (clk),
    .enable   (write_pending),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(exponent_clock)
  );

  always_ff @(posedge exponent_clock) begin
    for (int a = 0; a < 64; a++) begin
      if (write_high[a / 8] && write_low[a % 8])
        exponent[a] <= write_exponent[a * EXPONENT_COPIES / 64];
    end
  end

  // READ ISSUE
  // The RAM read data is valid for one cycle only. A fetched row that the output register
  // cannot take is read again in the same cycle, which takes the place of a skid register.
  // This puts out_ready on the RAM enable and address through one select. Egress reports
  // empty only when no fetched row is waiting, because a waiting row may be read again.
  logic draining;
  (* keep *) logic [5:0] read_row;
  logic [4:0] drain_subband;
  logic fetched;
  logic [5:0] fetched_row;
  logic [63:0] fetched_select;                   // one-hot fetched_row for the exponent read
  logic [4:0] fetched_subband;
  logic load_out;
  logic refetch;
  logic issue;
  logic [5:0] fetch_row;

  assign load_out = fetched && (!out_valid || out_ready);
  assign refetch = fetched && !load_out;
  assign issue = draining && !refetch;
  assign fetch_row = refetch ? fetched_row : read_row;

  logic [5:0] read_row_next;
  logic [7:0] row_low;                            // one-hot read_row[2:0]
  logic [7:0] row_high;                           // one-hot read_row[5:3]

  assign read_row_next = load_done ? 6'd0 : issue ? read_row + 6'd1 : read_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      read_row <= 6'd0;
      row_low <= 8'd1;
      row_high <= 8'd1;
      fetched <= 1'b0;
    end else begin
      fetched <= issue || refetch;
      read_row <= read_row_next;
      row_low <= 8'd1 << read_row_next[2:0];
      row_high <= 8'd1 << read_row_next[5:3];
      if (load_done) begin
        draining <= 1'b1;
      end else if (issue && read_row == 6'd63) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_done)
      drain_subband <= load_subband;
  end

  logic fetch_clock;

  kerria_clock_gate u_fetch_gate (
    .clk      (clk),
    .enable   (issue),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetched_row <= read_row;
    fetched_subband <= drain_subband;
    for (int a = 0; a < 64; a++) begin
      fetched_select[a] <= row_high[a / 8] && row_low[a % 8];
    end
  end

  assign empty = !draining && !fetched;

  // OUTGOING RAM
  logic [255:0] read_data;

  kerria_sram_64x256 u_out_ram (
    .clk       (clk),
    .enable    (row_write || issue || refetch),
    .write     (row_write),
    .address   (row_write ? row_index : fetch_row),
    .write_data(row_data),
    .read_data (read_data)
  );

  // OUTPUT REGISTER
  // The exponent is read with a one-hot select, so that each select register drives the five
  // bits of one entry.
  logic out_clock;
  logic [4:0] fetched_exponent;

  always_comb begin
    fetched_exponent = '0;
    for (int a = 0; a < 64; a++) begin
      fetched_exponent = fetched_exponent | ({5{fetched_select[a]}} & exponent[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load_out || (out_valid && !out_ready);
    end
  end

  kerria_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (load_out),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= read_data;
    out_exponent <= fetched_exponent;
    out_subband <= fetched_subband;
    out_last <= fetched_row == 6'd63;
  end

endmodule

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
  logic exponent_clock;
  logic [4:0] exponent [64];

  kerria_clock_gate u_exponent_gate (
    .clk      (clk),
    .enable   (row_write),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(exponent_clock)
  );

  always_ff @(posedge exponent_clock) begin
    exponent[row_index] <= row_exponent;
  end

  // READ ISSUE
  // The RAM read data is valid for one cycle only. A fetched row that the output register
  // cannot take is read again in the same cycle, which takes the place of a skid register.
  // This puts out_ready on the RAM enable and address through one select. Egress reports
  // empty only when no fetched row is waiting, because a waiting row may be read again.
  logic draining;
  logic [5:0] read_row;
  logic [4:0] drain_subband;
  logic fetched;
  logic [5:0] fetched_row;
  logic [4:0] fetched_subband;
  logic load_out;
  logic refetch;
  logic issue;
  logic [5:0] fetch_row;

  assign load_out = fetched && (!out_valid || out_ready);
  assign refetch = fetched && !load_out;
  assign issue = draining && !refetch;
  assign fetch_row = refetch ? fetched_row : read_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      read_row <= 6'd0;
      fetched <= 1'b0;
    end else begin
      fetched <= issue || refetch;
      if (load_done) begin
        draining <= 1'b1;
        read_row <= 6'd0;
      end else if (issue) begin
        read_row <= read_row + 6'd1;
        if (read_row == 6'd63)
          draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_done)
      drain_subband <= load_subband;
    if (issue) begin
      fetched_row <= read_row;
      fetched_subband <= drain_subband;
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
  logic out_clock;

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
    out_exponent <= exponent[fetched_row];
    out_subband <= fetched_subband;
    out_last <= fetched_row == 6'd63;
  end

endmodule

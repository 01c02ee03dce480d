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
  // A row is read only when a slot will be free for it on the next edge, because the RAM
  // read data is valid for one cycle only.
  logic draining;
  logic [5:0] read_row;
  logic [4:0] drain_subband;
  logic fetched;
  logic [5:0] fetched_row;
  logic [4:0] fetched_subband;
  logic spare_valid;
  logic consume;
  logic issue;
  logic [1:0] occupied;

  assign consume = out_valid && out_ready;
  assign occupied = 2'(out_valid) + 2'(spare_valid) + 2'(fetched);
  assign issue = draining && (occupied - 2'(consume)) <= 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      read_row <= 6'd0;
      fetched <= 1'b0;
    end else begin
      fetched <= issue;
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

  assign empty = !draining;

  // OUTGOING RAM
  logic [255:0] read_data;

  kerria_sram_64x256 u_out_ram (
    .clk       (clk),
    .enable    (row_write || issue),
    .write     (row_write),
    .address   (row_write ? row_index : read_row),
    .write_data(row_data),
    .read_data (read_data)
  );

  // OUTPUT SLOTS
  logic load_out;
  logic load_spare;
  logic out_clock;
  logic spare_clock;
  logic [255:0] spare_data;
  logic [4:0] spare_exponent;
  logic [4:0] spare_subband;
  logic spare_last;

  assign load_out = (!out_valid || out_ready) && (spare_valid || fetched);
  assign load_spare = fetched && !(load_out && !spare_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= load_out || (out_valid && !out_ready);
      spare_valid <= load_spare || (spare_valid && !load_out);
    end
  end

  kerria_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (load_out),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(out_clock)
  );

  kerria_clock_gate u_spare_gate (
    .clk      (clk),
    .enable   (load_spare),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= read_data;
    spare_exponent <= exponent[fetched_row];
    spare_subband <= fetched_subband;
    spare_last <= fetched_row == 6'd63;
  end

  always_ff @(posedge out_clock) begin
    if (spare_valid) begin
      out_data <= spare_data;
      out_exponent <= spare_exponent;
      out_subband <= spare_subband;
      out_last <= spare_last;
    end else begin
      out_data <= read_data;
      out_exponent <= exponent[fetched_row];
      out_subband <= fetched_subband;
      out_last <= fetched_row == 6'd63;
    end
  end

endmodule

// Channel ingress into two ping-pong banks of the channel RAM.
module kerria_ingress
  import kerria_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0] in_exponent,
  input  logic [4:0] in_subband,
  input  logic in_last,

  input  logic channel_read,
  input  logic [7:0] channel_address,
  output logic [127:0] channel_word,

  output logic bank_ready,
  output logic bank_index,
  output logic [4:0] bank_subband,
  output logic [4:0] bank_exponent,
  input  logic bank_take,
  input  logic bank_release,

  output logic ingress_error
);

  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_FULL = 2'd1;
  localparam logic [1:0] BANK_TAKEN = 2'd2;

  // SKID BUFFER
  logic [1:0] entry_valid;
  logic write_pointer;
  logic read_pointer;
  logic accept;
  logic pop;
  logic [1:0] entry_valid_next;
  logic [127:0] entry_data [2];
  logic [4:0] entry_exponent [2];
  logic [4:0] entry_subband [2];
  logic [1:0] entry_last;

  assign accept = in_valid && in_ready;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clock;
    logic [127:0] data;
    logic [4:0] exponent;
    logic [4:0] subband;
    logic last;

    kerria_clock_gate u_gate (
      .clk      (clk),
      .enable   (accept && write_pointer == e),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= in_data;
      exponent <= in_exponent;
      subband <= in_subband;
      last <= in_last;
    end

    assign entry_data[e] = data;
    assign entry_exponent[e] = exponent;
    assign entry_subband[e] = subband;
    assign entry_last[e] = last;

    assign entry_valid_next[e] = (entry_valid[e] && !(pop && read_pointer == e)) || (accept && write_pointer == e);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (accept)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      in_ready <= !(entry_valid_next[0] && entry_valid_next[1]);
    end
  end

  // HEAD SELECT
  // The read pointer chooses every bit of the head entry, so it is kept in copies, each of
  // which selects one slice of HEAD_SLICE bits.
  localparam int HEAD_BITS = 139;                  // data, exponent, subband, last
  localparam int HEAD_SLICE = 11;
  localparam int HEAD_COPIES = (HEAD_BITS + HEAD_SLICE - 1) / HEAD_SLICE;

  (* keep *) logic [HEAD_COPIES-1:0] head_select;
  logic [HEAD_BITS-1:0] entry_word [2];
  logic [HEAD_BITS-1:0] head_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_select <= '0;
    end else if (pop) begin
      head_select <= ~head_select;
    end
  end

  assign entry_word[0] = {entry_last[0], entry_subband[0], entry_exponent[0], entry_data[0]};
  assign entry_word[1] = {entry_last[1], entry_subband[1], entry_exponent[1], entry_data[1]};

  always_comb begin
    for (int b = 0; b < HEAD_BITS; b++) begin
      head_word[b] = head_select[b / HEAD_SLICE] ? entry_word[1][b] : entry_word[0][b];
    end
  end

  // BEAT COUNT AND DISCARD
  logic head_valid;
  logic [127:0] head_data;
  logic [4:0] head_exponent;
  logic [4:0] head_subband;
  logic head_last;
  logic [6:0] beat_count;
  logic discarding;
  logic first_beat;
  logic drop_head;
  logic fill_bank;
  logic [1:0] bank_state [2];
  logic bank_writable;
  logic write_go;
  logic subband_complete;

  assign head_valid = entry_valid[read_pointer];
  assign head_data = head_word[127:0];
  assign head_exponent = head_word[132:128];
  assign head_subband = head_word[137:133];
  assign head_last = head_word[138];

  assign first_beat = beat_count == 7'd0;
  assign drop_head = discarding || (first_beat && head_subband >= 5'(SUBBANDS));
  assign bank_writable = bank_state[fill_bank] == BANK_FREE;
  assign write_go = head_valid && !drop_head && bank_writable && !channel_read;
  assign pop = head_valid && (drop_head || write_go);
  assign subband_complete = pop && head_last && !drop_head && beat_count == 7'd127;

  // A subband ends only at in_last, so the count restarts there whatever happened before.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 7'd0;
      discarding <= 1'b0;
      ingress_error <= 1'b0;
    end else begin
      ingress_error <= pop && head_last && !subband_complete;
      if (pop && head_last) begin
        beat_count <= 7'd0;
        discarding <= 1'b0;
      end else if (pop && (drop_head || beat_count == 7'd127)) begin
        discarding <= 1'b1;
      end else if (pop) begin
        beat_count <= beat_count + 7'd1;
      end
    end
  end

  // BANKS
  logic take_bank;
  logic release_bank;
  logic [4:0] stored_subband [2];
  logic [4:0] stored_exponent [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_bank <= 1'b0;
      take_bank <= 1'b0;
      release_bank <= 1'b0;
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
    end else begin
      if (subband_complete) begin
        bank_state[fill_bank] <= BANK_FULL;
        fill_bank <= !fill_bank;
      end
      if (bank_take && bank_ready) begin
        bank_state[take_bank] <= BANK_TAKEN;
        take_bank <= !take_bank;
      end
      if (bank_release && bank_state[release_bank] == BANK_TAKEN) begin
        bank_state[release_bank] <= BANK_FREE;
        release_bank <= !release_bank;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_stored
    logic stored_clock;
    logic [4:0] subband;
    logic [4:0] exponent;

    kerria_clock_gate u_stored_gate (
      .clk      (clk),
      .enable   (write_go && first_beat && fill_bank == b),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .gated_clk(stored_clock)
    );

    always_ff @(posedge stored_clock) begin
      subband <= head_subband;
      exponent <= head_exponent;
    end

    assign stored_subband[b] = subband;
    assign stored_exponent[b] = exponent;
  end

  assign bank_ready = bank_state[take_bank] == BANK_FULL;
  assign bank_index = take_bank;
  assign bank_subband = stored_subband[take_bank];
  assign bank_exponent = stored_exponent[take_bank];

  // CHANNEL RAM
  kerria_sram_256x128 u_channel_ram (
    .clk       (clk),
    .enable    (channel_read || write_go),
    .write     (write_go),
    .address   (channel_read ? channel_address : {fill_bank, beat_count}),
    .write_data(head_data),
    .read_data (channel_word)
  );

endmodule

// Unit testbench of channel ingress and weight egress with discards, bank conflicts and back-pressure.
module kerria_stream_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_MIN_PS = 2823;       // 3 clk periods

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset;

  initial begin
    forever begin
      clk = 1'b1;
      #0.470;
      clk = 1'b0;
      #0.471;
    end
  end

  kerria_reset_sync u_reset_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .scan_mode(1'b0),
    .reset    (reset)
  );

  // DEVICES UNDER TEST
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic [4:0] in_exponent = '0;
  logic [4:0] in_subband = '0;
  logic in_last = 1'b0;
  logic channel_read = 1'b0;
  logic [7:0] channel_address = '0;
  logic [127:0] channel_word;
  logic bank_ready;
  logic bank_index;
  logic [4:0] bank_subband;
  logic [4:0] bank_exponent;
  logic bank_take = 1'b0;
  logic bank_release = 1'b0;
  logic ingress_error;

  logic row_write = 1'b0;
  logic [5:0] row_index = '0;
  logic [255:0] row_data = '0;
  logic [4:0] row_exponent = '0;
  logic load_done = 1'b0;
  logic [4:0] load_subband = '0;
  logic empty;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic [4:0] out_exponent;
  logic [4:0] out_subband;
  logic out_last;

  kerria_ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_exponent    (in_exponent),
    .in_subband     (in_subband),
    .in_last        (in_last),
    .channel_read   (channel_read),
    .channel_address(channel_address),
    .channel_word   (channel_word),
    .bank_ready     (bank_ready),
    .bank_index     (bank_index),
    .bank_subband   (bank_subband),
    .bank_exponent  (bank_exponent),
    .bank_take      (bank_take),
    .bank_release   (bank_release),
    .ingress_error  (ingress_error)
  );

  kerria_egress u_egress (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .row_write   (row_write),
    .row_index   (row_index),
    .row_data    (row_data),
    .row_exponent(row_exponent),
    .load_done   (load_done),
    .load_subband(load_subband),
    .empty       (empty),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_exponent(out_exponent),
    .out_subband (out_subband),
    .out_last    (out_last)
  );

  // ERROR COUNT
  int errors = 0;
  bit armed = 1'b0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // Every stimulus changes on the falling edge and every check samples there.
  function automatic logic [127:0] beat_pattern(input int subband, input int beat);
    return {4{8'(subband), 8'(beat), 16'(subband * 997 + beat * 31)}};
  endfunction

  // INGRESS SOURCE
  int beats_accepted = 0;

  task automatic send_beat(input int subband, input int exponent, input int beat, input bit last);
    in_valid = 1'b1;
    in_data = beat_pattern(subband, beat);
    in_exponent = 5'(exponent);
    in_subband = 5'(subband);
    in_last = last;
    while (!in_ready)
      @(negedge clk);
    beats_accepted++;
    @(negedge clk);
    in_valid = 1'b0;
    if ($urandom_range(0, 3) == 0)
      repeat ($urandom_range(1, 3)) @(negedge clk);
  endtask

  task automatic send_subband(input int subband, input int exponent, input int beats);
    for (int b = 0; b < beats; b++)
      send_beat(subband, exponent, b, b == beats - 1);
  endtask

  // INGRESS SINK
  // The sink plays the sequencer: it takes each full bank, reads it back in bursts that block
  // ingress writes, and releases it after a random hold.
  int expected_subbands [$];
  int expected_exponents [$];
  int banks_checked = 0;
  int errors_seen = 0;
  bit sink_busy = 1'b0;
  int hold_cycles = 20;

  int ingress_stalls = 0;

  always @(negedge clk) begin
    if (armed && ingress_error)
      errors_seen++;
    if (armed && in_valid && !in_ready)
      ingress_stalls++;
  end

  task automatic drain_bank();
    int subband;
    int exponent;
    int bank;
    logic [127:0] expected;
    while (!bank_ready)
      @(negedge clk);
    sink_busy = 1'b1;
    bank = int'(bank_index);
    subband = int'(bank_subband);
    exponent = int'(bank_exponent);
    check(expected_subbands.size() > 0, "bank ready with no subband expected");
    if (expected_subbands.size() > 0) begin
      check(subband == expected_subbands[0], $sformatf("bank subband %0d, expected %0d", subband, expected_subbands[0]));
      check(exponent == expected_exponents[0], $sformatf("bank exponent %0d, expected %0d", exponent, expected_exponents[0]));
      void'(expected_subbands.pop_front());
      void'(expected_exponents.pop_front());
    end
    bank_take = 1'b1;
    @(negedge clk);
    bank_take = 1'b0;

    // two passes, the second one a long unbroken burst
    for (int pass = 0; pass < 2; pass++) begin
      int beat = 0;
      bit pending = 1'b0;
      while (beat < 128 || pending) begin
        if (pending) begin
          expected = beat_pattern(subband, beat - 1);
          check(channel_word == expected, $sformatf("bank %0d beat %0d: %h, expected %h", bank, beat - 1, channel_word, expected));
        end
        pending = beat < 128 && (pass == 1 || $urandom_range(0, 2) != 0);
        channel_read = pending;
        channel_address = 8'(bank * 128 + beat);
        if (pending)
          beat++;
        @(negedge clk);
      end
      channel_read = 1'b0;
    end

    repeat (hold_cycles) @(negedge clk);
    bank_release = 1'b1;
    @(negedge clk);
    bank_release = 1'b0;
    banks_checked++;
    sink_busy = 1'b0;
  endtask

  // EGRESS SOURCE AND SINK
  logic [255:0] sent_rows [64];
  logic [4:0] sent_exponents [64];
  int rows_received = 0;
  int subbands_received = 0;
  int expected_row = 0;
  int stall_mode = 0;
  logic [4:0] current_subband;
  bit previous_stalled = 1'b0;
  logic [255:0] previous_data;

  task automatic load_rows(input int subband);
    int order [64];
    while (!empty)
      @(negedge clk);
    for (int a = 0; a < 64; a++)
      order[a] = a;
    order.shuffle();
    for (int n = 0; n < 64; n++) begin
      int a = order[n];
      sent_rows[a] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      sent_exponents[a] = 5'($urandom_range(0, 31));
      row_write = 1'b1;
      row_index = 6'(a);
      row_data = sent_rows[a];
      row_exponent = sent_exponents[a];
      @(negedge clk);
      row_write = 1'b0;
    end
    current_subband = 5'(subband);
    load_done = 1'b1;
    load_subband = 5'(subband);
    @(negedge clk);
    load_done = 1'b0;
  endtask

  // The ready for the coming rising edge is chosen first, so each check pairs it with the
  // valid and data that the same edge samples.
  always @(negedge clk) begin
    if (armed) begin
      case (stall_mode)
        0: out_ready = 1'b1;
        1: out_ready = $urandom_range(0, 1) == 1;
        default: out_ready = $urandom_range(0, 199) == 0;
      endcase

      if (previous_stalled && !reset)
        check(out_valid && out_data == previous_data, "out_data changed under back-pressure");
      if (out_valid && out_ready) begin
        check(out_data == sent_rows[expected_row], $sformatf("egress row %0d data", expected_row));
        check(out_exponent == sent_exponents[expected_row], $sformatf("egress row %0d exponent", expected_row));
        check(out_subband == current_subband, $sformatf("egress row %0d subband", expected_row));
        check(out_last == (expected_row == 63), $sformatf("egress row %0d last", expected_row));
        rows_received++;
        if (expected_row == 63) begin
          subbands_received++;
          expected_row = 0;
        end else begin
          expected_row++;
        end
      end
      previous_stalled = out_valid && !out_ready;
      previous_data = out_data;
    end
  end

  // TESTS
  task automatic reset_pulse();
    @(negedge clk);
    #($urandom_range(0, 940) * 1ps);
    rst_n = 1'b0;
    #(CORE_RESET_MIN_PS * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic test_ingress();
    int errors_before;

    // good subbands with the sink busy, so the second and third wait on a bank in use
    hold_cycles = 600;
    fork
      begin
        for (int s = 0; s < 4; s++) begin
          expected_subbands.push_back(s);
          expected_exponents.push_back(s + 3);
          send_subband(s, s + 3, 128);
        end
      end
      begin
        repeat (300) @(negedge clk);
        repeat (4) drain_bank();
      end
    join
    check(banks_checked == 4, $sformatf("%0d banks checked, expected 4", banks_checked));
    check(errors_seen == 0, "ingress error on good subbands");
    check(ingress_stalls > 500, $sformatf("ingress waited %0d cycles for a bank in use", ingress_stalls));
    $display("good subbands: %0d errors", errors);

    // discard cases
    hold_cycles = 20;
    errors_before = errors_seen;
    fork
      begin
        send_subband(5, 1, 50);
        send_subband(6, 2, 140);
        send_subband(18, 3, 128);
        send_subband(31, 3, 128);
        send_subband(7, 4, 1);
        send_subband(8, 5, 127);
        expected_subbands.push_back(9);
        expected_exponents.push_back(6);
        send_subband(9, 6, 128);
      end
      drain_bank();
    join
    wait_cycles(4);
    check(errors_seen - errors_before == 6, $sformatf("%0d ingress errors for 6 bad subbands", errors_seen - errors_before));
    check(expected_subbands.size() == 0, "good subband after the discards was not delivered");
    $display("discards: %0d errors", errors);

    // core reset in mid-subband, then the source finishes the old subband
    errors_before = errors_seen;
    fork
      begin
        for (int b = 0; b < 60; b++)
          send_beat(10, 1, b, 1'b0);
      end
    join
    reset_pulse();
    wait_cycles(6);
    errors_before = errors_seen;
    for (int b = 60; b < 128; b++)
      send_beat(10, 1, b, b == 127);
    expected_subbands.push_back(11);
    expected_exponents.push_back(2);
    fork
      send_subband(11, 2, 128);
      drain_bank();
    join
    wait_cycles(4);
    check(errors_seen - errors_before == 1, $sformatf("%0d ingress errors after the reset, expected 1", errors_seen - errors_before));
    $display("reset in mid-subband: %0d errors", errors);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_rows(input int subbands, input int limit);
    int count = 0;
    while (subbands_received < subbands && count < 200000) begin
      @(negedge clk);
      count++;
    end
    check(subbands_received >= subbands, "egress drain timed out");
    check(count <= limit, $sformatf("egress drain took %0d cycles, limit %0d", count, limit));
  endtask

  task automatic test_egress();
    for (int mode = 0; mode < 3; mode++) begin
      stall_mode = mode;
      load_rows(mode);
      wait_rows(mode + 1, mode == 0 ? 68 : 200000);
    end
    $display("egress with back-pressure: %0d errors", errors);

    // reset while draining, then a full subband
    stall_mode = 1;
    load_rows(20);
    wait_cycles(40);
    reset_pulse();
    wait_cycles(4);
    check(!out_valid && empty, "egress not cleared by the reset");
    expected_row = 0;
    subbands_received = 0;
    load_rows(21);
    wait_rows(1, 200000);
    $display("egress reset: %0d errors", errors);
  endtask

  // SEQUENCE
  initial begin
    #(10ns);
    rst_n = 1'b1;
    wait_cycles(4);
    armed = 1'b1;
    test_ingress();
    test_egress();
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  // The ready and valid flops fall on the first edge that samples the reset.
  bit reset_seen = 1'b0;

  always @(negedge clk) begin
    if (armed && reset && reset_seen)
      check(!in_ready && !out_valid, "ready or valid high during reset");
    reset_seen = reset;
  end

  initial begin
    #(2ms);
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule

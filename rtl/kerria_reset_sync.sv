// Reset synchronizer that asserts and releases the domain reset on a clock edge.
module kerria_reset_sync (
  input  logic clk,
  input  logic reset_n,                 // asynchronous, active low
  input  logic scan_mode,
  output logic reset
);

  logic stage_first;
  logic stage_second;

  // SAMPLE ON THE DOMAIN CLOCK
  always_ff @(posedge clk) begin
    stage_first <= !reset_n;
    stage_second <= stage_first;
  end

  // Scan mode takes the pin directly so that shift never waits on the synchronizer.
  assign reset = scan_mode ? !reset_n : stage_second;

endmodule

// Integrated clock gate of the kit, opened by the enable or by a reset.
module kerria_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,                   // every reset that clears a flop behind the gate
  input  logic scan_en,
  output logic gated_clk
);

  logic cell_enable;

  assign cell_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (cell_enable),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule

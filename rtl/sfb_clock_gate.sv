// Integrated clock gate built on the ASAP7 latch-based ICG cell.
module sfb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule

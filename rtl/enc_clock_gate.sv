// ==================================================================
// enc_clock_gate.sv : integrated clock gate with scan enable
// ==================================================================

module enc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_mode),
    .GCLK (gated_clk)
  );

endmodule

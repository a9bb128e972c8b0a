// ==================================================================
// enc_sram_2048x39.sv : 2048 x 39 single-port SRAM wrapper
// ==================================================================

module enc_sram_2048x39 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wd,
  output logic [38:0] rd
);

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule

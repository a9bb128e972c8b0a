// ==================================================================
// enc_table_store.sv : table memory with flop rows 256 and 257
// ==================================================================

module enc_table_store (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [8:0]   addr,
  input  logic [127:0] wd,
  output logic [127:0] rd
);

  logic         ram_ce;
  logic [127:0] ram_rd;
  logic [127:0] row_256;
  logic [127:0] row_257;
  logic         read_flop_row;
  logic         read_row_257;

  // Rows 0 to 255
  assign ram_ce = ce & ~addr[8];

  enc_sram_256x128 u_ram (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (we),
    .addr (addr[7:0]),
    .wd   (wd),
    .rd   (ram_rd)
  );

  // Rows 256 and 257
  always_ff @(posedge clk) begin
    if (ce & we & addr[8] & ~addr[0]) begin
      row_256 <= wd;
    end
    if (ce & we & addr[8] & addr[0]) begin
      row_257 <= wd;
    end
  end

  // Read source, held until the next access like the macro output
  always_ff @(posedge clk) begin
    if (ce) begin
      read_flop_row <= addr[8];
      read_row_257  <= addr[0];
    end
  end

  always_comb begin
    if (!read_flop_row) begin
      rd = ram_rd;
    end else if (read_row_257) begin
      rd = row_257;
    end else begin
      rd = row_256;
    end
  end

endmodule

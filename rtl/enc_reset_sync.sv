// ==================================================================
// enc_reset_sync.sv : reset synchronizer with scan bypass
// ==================================================================

module enc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic rst_next
);

  logic meta;
  logic stable;
  logic held;

  // Assertion and release both pass the two synchronizer flops
  always_ff @(posedge clk) begin
    meta   <= ~rst_n;
    stable <= meta;
  end

  // The domain reset is one register behind the synchronizer output. Port
  // handshake flops clear on the synchronizer output, so they drop on the
  // edge on which the domain reset rises, and the first stage feeds
  // nothing but the second.
  always_ff @(posedge clk) begin
    held <= stable;
  end

  // The tester drives the reset pin directly in scan mode
  assign rst      = scan_mode ? ~rst_n : held;
  assign rst_next = scan_mode ? ~rst_n : stable;

endmodule

// ==================================================================
// clock_duty_monitor.sv : gated macro clock against its enable
// ==================================================================

module enc_clock_duty_monitor #(
  parameter string MEMORY = ""
) (
  input logic clk,
  input logic scan_mode,
  input logic ce,
  input logic gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MISMATCH_LINES = 5;

  longint  cycles          = 0;
  longint  ce_cycles       = 0;
  longint  gated_edges     = 0;
  longint  edges_ce_low    = 0;
  longint  ce_without_edge = 0;
  longint  extra_edges     = 0;
  longint  scan_cycles     = 0;
  longint  start_cycles    = 0;
  longint  unknown_cycles  = 0;
  int      mismatch_lines  = 0;
  string   path;

  bit      started     = 1'b0;
  bit      cycle_open  = 1'b0;
  logic    cycle_ce;
  logic    cycle_scan;
  int      cycle_edges = 0;
  realtime cycle_time;

  initial path = $sformatf("%m");

  // Sample at the rising edge
  // The clock gate's latch closes on this edge, and the design's
  // registers update only after it, so ce here is the enable that the
  // gate holds for the cycle.
  always @(posedge clk) begin
    cycle_open = 1'b1;
    cycle_ce   = ce;
    cycle_scan = scan_mode;
    cycle_time = $realtime;
  end

  always @(posedge gated_clk) begin
    cycle_edges++;
  end

  // Close the cycle at the falling edge
  // Cycles before ce is first known fall in the power-up reset, while the
  // reset synchronizer still holds X, and are counted apart. An unknown ce
  // after that is a mismatch.
  always @(negedge clk) begin
    if (cycle_open) begin
      if (cycle_scan !== 1'b0) begin
        scan_cycles++;
      end
      else if (cycle_ce !== 1'b0 && cycle_ce !== 1'b1) begin
        if (started) begin
          unknown_cycles++;
          mismatch("ce unknown");
        end
        else begin
          start_cycles++;
        end
      end
      else begin
        started = 1'b1;
        cycles++;
        gated_edges += cycle_edges;
        if (cycle_edges > 1) begin
          extra_edges += cycle_edges - 1;
          mismatch($sformatf("%0d gated edges in one cycle", cycle_edges));
        end
        if (cycle_ce === 1'b1) begin
          ce_cycles++;
          if (cycle_edges == 0) begin
            ce_without_edge++;
            mismatch("ce high without a gated edge");
          end
        end
        else if (cycle_edges > 0) begin
          edges_ce_low++;
          mismatch("gated edge with ce low");
        end
      end
    end
    cycle_open  = 1'b0;
    cycle_edges = 0;
  end

  function automatic void mismatch(input string text);
    if (mismatch_lines < MISMATCH_LINES) begin
      $display("CLOCK DUTY MISMATCH %s memory %s at %0.3f ns: %s", path, MEMORY, cycle_time, text);
    end
    mismatch_lines++;
  endfunction

  // Totals
  final begin
    $display("CLOCK DUTY %m memory %s cycles %0d ce_high %0d gated_edges %0d edges_ce_low %0d ce_high_no_edge %0d extra_edges %0d scan_cycles %0d start_cycles %0d unknown_cycles %0d",
             MEMORY, cycles, ce_cycles, gated_edges, edges_ce_low, ce_without_edge, extra_edges,
             scan_cycles, start_cycles, unknown_cycles);
  end

endmodule

// ================================================================
// One monitor in every macro wrapper
// ================================================================

bind enc_sram_2048x39 enc_clock_duty_monitor #(.MEMORY("2048x39")) u_clock_duty (
  .clk       (clk),
  .scan_mode (scan_mode),
  .ce        (ce),
  .gated_clk (gated_clk)
);

bind enc_sram_256x256 enc_clock_duty_monitor #(.MEMORY("256x256")) u_clock_duty (
  .clk       (clk),
  .scan_mode (scan_mode),
  .ce        (ce),
  .gated_clk (gated_clk)
);

bind enc_sram_256x128 enc_clock_duty_monitor #(.MEMORY("256x128")) u_clock_duty (
  .clk       (clk),
  .scan_mode (scan_mode),
  .ce        (ce),
  .gated_clk (gated_clk)
);

bind enc_sram_64x256 enc_clock_duty_monitor #(.MEMORY("64x256")) u_clock_duty (
  .clk       (clk),
  .scan_mode (scan_mode),
  .ce        (ce),
  .gated_clk (gated_clk)
);

bind enc_sram_128x64 enc_clock_duty_monitor #(.MEMORY("128x64")) u_clock_duty (
  .clk       (clk),
  .scan_mode (scan_mode),
  .ce        (ce),
  .gated_clk (gated_clk)
);

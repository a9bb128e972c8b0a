// ==================================================================
// reset_xcheck_tb.sv : known control outputs after each reset
// ==================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  // ================================================================
  // Constants
  // ================================================================

  localparam realtime     CORE_HALF     = 0.625;
  localparam realtime     RING_HALF     = 5.0;
  localparam realtime     RING_PHASE    = 3.337;
  localparam realtime     ASSERT_OFFSET = 1.1;
  localparam realtime     RESET_NS      = 40.0;
  localparam int          SYNC_EDGES    = 3;
  localparam int          QUIET_CYCLES  = 300;
  localparam int          STATUS_AFTER  = 100;
  localparam int          SEGMENT_BITS  = 64;
  localparam logic [63:0] MARKER        = 64'h8000_0000_0000_0000;

  // Ring configuration word {threshold, table_limit, enable} at its defaults
  localparam logic [63:0] CFG_DEFAULT   = {51'd0, 9'd128, 3'd6, 1'b1};

  // Resets of each phase
  localparam int PHASES = 4;
  localparam int RESET_CORE = 1;
  localparam int RESET_RING = 2;
  localparam int RESET_BOTH = 3;

  localparam int    PHASE_RESET [PHASES] = '{RESET_BOTH, RESET_CORE, RESET_RING, RESET_BOTH};
  localparam string PHASE_NAME  [PHASES] = '{"both from X", "core alone", "ring alone", "both"};

  // ================================================================
  // Ports and design
  // ================================================================

  logic        core_clk   = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        ring_in     = 1'b0;
  logic        ring_shift  = 1'b0;
  logic        ring_update = 1'b0;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        ring_out;
  logic [7:0]  scan_out;

  // Functional mode with idle inputs and a ready sink
  enargite_enc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (32'd0),
    .in_last     (1'b0),
    .in_origin   (12'd0),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_data    (out_data),
    .out_last    (out_last),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // ================================================================
  // Clocks
  // ================================================================

  always #CORE_HALF core_clk = ~core_clk;

  initial begin
    #RING_PHASE;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // ================================================================
  // Monitors
  // ================================================================

  // Armed once the first release has passed its synchronizer, and never
  // disarmed, so later resets must keep the outputs known throughout.
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;
  int   phase      = -1;

  int core_unknown  [PHASES];
  int ring_unknown  [PHASES];
  int marker_beats  [PHASES];
  int other_beats   [PHASES];
  int ready_cycles  [PHASES];
  int core_known_at [PHASES];
  int ring_known_at [PHASES];

  logic [63:0] status [PHASES];

  always @(negedge core_clk) begin
    if (core_armed) begin
      if ($isunknown({in_ready, out_valid, out_last})) begin
        if (core_unknown[phase] == 0) begin
          $error("%s: in_ready %b out_valid %b out_last %b at %0.3f ns", PHASE_NAME[phase], in_ready, out_valid, out_last, $realtime);
        end
        core_unknown[phase]++;
      end else if (out_valid) begin
        if (out_data === MARKER && out_last === 1'b1) begin
          marker_beats[phase]++;
        end else begin
          $error("%s: beat %h out_last %b at %0.3f ns, only the reset marker expected", PHASE_NAME[phase], out_data, out_last, $realtime);
          other_beats[phase]++;
        end
      end
      if (in_ready === 1'b1) begin
        ready_cycles[phase]++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed && $isunknown(ring_out)) begin
      if (ring_unknown[phase] == 0) begin
        $error("%s: ring_out %b at %0.3f ns", PHASE_NAME[phase], ring_out, $realtime);
      end
      ring_unknown[phase]++;
    end
  end

  // Report column of the known edge
  function automatic string known_edge(int resets, int domain, int edge_count);
    if ((resets & domain) == 0) begin
      return "-";
    end
    if (edge_count < 0) begin
      return "late";
    end
    return $sformatf("%0d", edge_count);
  endfunction

  // Edges from the release until the domain's outputs are first known
  task automatic count_core_edges(int index);
    for (int edge_count = 1; edge_count <= SYNC_EDGES; edge_count++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (core_known_at[index] < 0 && !$isunknown({in_ready, out_valid, out_last})) begin
        core_known_at[index] = edge_count;
      end
    end
    core_armed = 1'b1;
  endtask

  task automatic count_ring_edges(int index);
    for (int edge_count = 1; edge_count <= SYNC_EDGES; edge_count++) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      if (ring_known_at[index] < 0 && !$isunknown(ring_out)) begin
        ring_known_at[index] = edge_count;
      end
    end
    ring_armed = 1'b1;
  endtask

  // The status word crosses from the core, so every bit that ring_out
  // carries out of the segment must be known too. The configuration
  // shifted in first is the default, so the core keeps taking input.
  task automatic read_status(int index);
    for (int position = 0; position < SEGMENT_BITS; position++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in    = CFG_DEFAULT[position];
    end
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_in     = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    for (int position = 0; position < SEGMENT_BITS; position++) begin
      status[index][position] = ring_out;
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
  endtask

  // ================================================================
  // Phases
  // ================================================================

  task automatic run_phase(int index);
    int resets;
    resets = PHASE_RESET[index];
    phase  = index;

    // Reset pins change away from either clock's edges, so that no
    // synchronizer samples them in the step in which they move.
    @(negedge ring_clk);
    #ASSERT_OFFSET;

    // Minimum length: four ring_clk cycles with both clocks running
    if (resets & RESET_CORE) begin
      core_rst_n = 1'b0;
    end
    if (resets & RESET_RING) begin
      ring_rst_n = 1'b0;
    end
    #RESET_NS;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    fork
      if (resets & RESET_CORE) begin
        count_core_edges(index);
      end
      if (resets & RESET_RING) begin
        count_ring_edges(index);
      end
    join

    repeat (STATUS_AFTER) begin
      @(posedge ring_clk);
    end
    read_status(index);
    repeat (QUIET_CYCLES - STATUS_AFTER - 2 * SEGMENT_BITS - 2) begin
      @(posedge ring_clk);
    end
  endtask

  initial begin
    string report_path;
    int    report_file;
    int    failed;

    if (!$value$plusargs("report=%s", report_path)) begin
      $fatal(1, "reset_xcheck_tb: no +report=FILE given");
    end
    for (int index = 0; index < PHASES; index++) begin
      core_unknown[index]  = 0;
      ring_unknown[index]  = 0;
      marker_beats[index]  = 0;
      other_beats[index]   = 0;
      ready_cycles[index]  = 0;
      core_known_at[index] = -1;
      ring_known_at[index] = -1;
    end

    for (int index = 0; index < PHASES; index++) begin
      run_phase(index);
    end

    // Each core reset sends one reset marker, and the core takes input
    // again once its configuration has crossed from the ring.
    failed = 0;
    report_file = $fopen(report_path, "w");
    if (report_file == 0) begin
      $fatal(1, "reset_xcheck_tb: cannot write %s", report_path);
    end
    $fdisplay(report_file, "# %s : resets of the routed netlist from X, written by reset_xcheck_tb", report_path);
    $fdisplay(report_file, "Four-state reset run of the netlist from X: core_clk 800 MHz, ring_clk 100 MHz, functional mode.");
    $fdisplay(report_file, "Each reset is held %0.1f ns, then %0d ring_clk cycles pass with idle streams and out_ready high.", RESET_NS, QUIET_CYCLES);
    $fdisplay(report_file, "The ring status is read out %0d ring_clk cycles after each release.", STATUS_AFTER);
    $fdisplay(report_file, "Outputs are sampled on falling edges from %0d edges after the first release to the end.", SYNC_EDGES);
    $fdisplay(report_file, "");
    $fdisplay(report_file, "core_known_edge  ring_known_edge  core_unknown  ring_unknown  markers  other_beats  in_ready_cycles  status            result  phase");
    for (int index = 0; index < PHASES; index++) begin
      int    markers_expected;
      logic  core_late;
      logic  ring_late;
      string result;
      markers_expected = (PHASE_RESET[index] & RESET_CORE) ? 1 : 0;
      core_late = (PHASE_RESET[index] & RESET_CORE) != 0 && core_known_at[index] < 0;
      ring_late = (PHASE_RESET[index] & RESET_RING) != 0 && ring_known_at[index] < 0;
      if (core_late || ring_late) begin
        $error("%s: outputs still unknown %0d edges after the release", PHASE_NAME[index], SYNC_EDGES);
      end
      if (marker_beats[index] != markers_expected) begin
        $error("%s: %0d reset markers, %0d expected", PHASE_NAME[index], marker_beats[index], markers_expected);
      end
      if (ready_cycles[index] == 0) begin
        $error("%s: in_ready never rose", PHASE_NAME[index]);
      end
      result = "pass";
      if (core_late || ring_late || core_unknown[index] != 0 || ring_unknown[index] != 0 || other_beats[index] != 0
          || marker_beats[index] != markers_expected || ready_cycles[index] == 0) begin
        result = "FAIL";
        failed++;
      end
      $fdisplay(report_file, "%15s  %15s  %12d  %12d  %7d  %11d  %15d  %h  %6s  %s", known_edge(PHASE_RESET[index], RESET_CORE, core_known_at[index]), known_edge(PHASE_RESET[index], RESET_RING, ring_known_at[index]), core_unknown[index], ring_unknown[index], marker_beats[index], other_beats[index], ready_cycles[index], status[index], result, PHASE_NAME[index]);
    end
    $fdisplay(report_file, "");
    $fdisplay(report_file, "A known edge counts the domain's clock edges from the release until its outputs were known:");
    $fdisplay(report_file, "late is not within %0d edges, and a dash marks a domain that the phase does not reset.", SYNC_EDGES);
    $fclose(report_file);

    if (failed != 0) begin
      $error("RESET XCHECK FAIL: %0d of %0d phases", failed, PHASES);
    end else begin
      $display("RESET XCHECK PASS: %0d phases, no unknown control output after release", PHASES);
    end
    $finish;
  end

endmodule

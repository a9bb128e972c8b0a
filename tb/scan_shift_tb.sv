// ==================================================================
// scan_shift_tb.sv : scan shift through every chain of the netlist
// ==================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chain_table::*;

  // ================================================================
  // Constants
  // ================================================================

  localparam realtime HALF_PERIOD = 5.0;
  localparam int      SEGMENTS    = 4;
  localparam int      FILL        = LENGTH_MAX;
  localparam int      SHIFTS      = (SEGMENTS + 1) * FILL;

  // Segments of the shifted stream, each one chain length long. The
  // fourth and the draining fifth are random.
  localparam int SEGMENT_ZEROS = 0;
  localparam int SEGMENT_ONES  = 1;
  localparam int SEGMENT_PAIRS = 2;

  // ================================================================
  // Ports and design
  // ================================================================

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [7:0]  scan_in  = '0;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        ring_out;
  logic [7:0]  scan_out;

  // Shift mode: resets held released, stream and ring inputs idle
  enargite_enc dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b1),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (32'd0),
    .in_last     (1'b0),
    .in_origin   (12'd0),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_data    (out_data),
    .out_last    (out_last),
    .ring_in     (1'b0),
    .ring_out    (ring_out),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_chain_cells cells ();

  // Both clocks from one process, so their pins rise in the same step
  always begin
    #HALF_PERIOD;
    core_clk = ~core_clk;
    ring_clk = ~ring_clk;
  end

  // ================================================================
  // Shifted stream
  // ================================================================

  logic stream [CHAINS][SHIFTS];

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic build_stream(input int seed);
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'(seed) * 32'd2654435761) ^ (32'(chain + 1) << 20);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        case (shift / FILL)
          SEGMENT_ZEROS: stream[chain][shift] = 1'b0;
          SEGMENT_ONES:  stream[chain][shift] = 1'b1;
          SEGMENT_PAIRS: stream[chain][shift] = shift[1];
          default: begin
            state = next_random(state);
            stream[chain][shift] = state[31];
          end
        endcase
      end
    end
  endtask

  // Bits held after a number of shifts, unknown before the stream arrives
  function automatic logic expected_cell(int chain, int position, int edge_count);
    int index;
    index = edge_count - 1 - position;
    if (index < 0) begin
      return 1'bx;
    end
    return stream[chain][index] ^ PARITY[chain][position];
  endfunction

  function automatic logic expected_out(int chain, int edge_count);
    int index;
    index = edge_count - LENGTH[chain];
    if (index < 0) begin
      return 1'bx;
    end
    return stream[chain][index] ^ INVERSIONS[chain][0];
  endfunction

  // ================================================================
  // Shift and compare
  // ================================================================

  int    measured        [CHAINS];
  int    out_mismatches  [CHAINS];
  int    first_mismatch  [CHAINS];
  int    cell_mismatches [CHAINS];
  string first_cell      [CHAINS];
  int    report_file;
  int    seed;
  string report_path;

  task automatic compare_out(int edge_count);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0 && scan_out[chain] !== 1'bx) begin
        measured[chain] = edge_count;
      end
      expected = expected_out(chain, edge_count);
      if (scan_out[chain] !== expected) begin
        if (out_mismatches[chain] == 0) begin
          first_mismatch[chain] = edge_count;
          $error("chain %0d: scan_out %b after %0d shifts, %b expected", chain, scan_out[chain], edge_count, expected);
        end
        out_mismatches[chain]++;
      end
    end
  endtask

  // Every flop of the report must hold its bit at the end of a segment
  task automatic compare_cells(int edge_count);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        expected = expected_cell(chain, position, edge_count);
        if (cells.value[chain][position] !== expected) begin
          if (cell_mismatches[chain] == 0) begin
            first_cell[chain] = $sformatf("position %0d after %0d shifts", position, edge_count);
            $error("chain %0d: flop at position %0d holds %b after %0d shifts, %b expected", chain, position, cells.value[chain][position], edge_count, expected);
          end
          cell_mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    int failed;
    int flops;
    int lockups;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("report=%s", report_path)) begin
      $fatal(1, "scan_shift_tb: no +report=FILE given");
    end
    if (CHAINS != 8) begin
      $fatal(1, "scan_shift_tb: %0d chains in the table, 8 expected", CHAINS);
    end

    build_stream(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain]        = -1;
      out_mismatches[chain]  = 0;
      first_mismatch[chain]  = -1;
      cell_mismatches[chain] = 0;
      first_cell[chain]      = "none";
    end

    // Input changes on the falling edge, output read on the next one
    for (int edge_count = 1; edge_count <= SHIFTS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][edge_count - 1];
      end
      @(posedge core_clk);
      @(negedge core_clk);
      compare_out(edge_count);
      if (edge_count % FILL == 0 && edge_count <= SEGMENTS * FILL) begin
        compare_cells(edge_count);
      end
    end

    // Report
    failed  = 0;
    flops   = 0;
    lockups = 0;
    report_file = $fopen(report_path, "w");
    if (report_file == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", report_path);
    end
    $fdisplay(report_file, "# %s : scan shift of the routed netlist, written by scan_shift_tb", report_path);
    $fdisplay(report_file, "Scan shift of the netlist: %0d shifts at 100 MHz in shift mode, seed %0d.", SHIFTS, seed);
    $fdisplay(report_file, "Stream: %0d zeros, %0d ones, %0d of 0011, %0d random bits, then %0d random bits to drain.", FILL, FILL, FILL, FILL, FILL);
    $fdisplay(report_file, "Flops checked at the end of each of the first four segments.");
    $fdisplay(report_file, "");
    $fdisplay(report_file, "chain  reported  measured  lockups  inversions  out_mismatches  flop_mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      result = "pass";
      if (measured[chain] != LENGTH[chain] || out_mismatches[chain] != 0 || cell_mismatches[chain] != 0) begin
        result = "FAIL";
        if (out_mismatches[chain] != 0) begin
          result = {result, $sformatf(", first output mismatch after %0d shifts", first_mismatch[chain])};
        end
        if (cell_mismatches[chain] != 0) begin
          result = {result, ", first flop mismatch at ", first_cell[chain]};
        end
        failed++;
      end
      flops   += LENGTH[chain];
      lockups += LOCKUPS[chain];
      $fdisplay(report_file, "%5d  %8d  %8d  %7d  %10d  %14d  %15d  %s", chain, LENGTH[chain], measured[chain], LOCKUPS[chain], INVERSIONS[chain], out_mismatches[chain], cell_mismatches[chain], result);
    end
    $fdisplay(report_file, "");
    $fdisplay(report_file, "Measured is the number of shifts until scan_out was first known, -1 if never.");
    $fclose(report_file);

    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains differ from the chain report", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d lockup latches, %0d shifts", CHAINS, flops, lockups, SHIFTS);
    end
    $finish;
  end

endmodule

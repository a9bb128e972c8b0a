// ==================================================================
// enc_tb.sv : self-checking top-level testbench of enargite_enc
// ==================================================================

`timescale 1ns / 1ps

// ================================================================
// Table store write probe
// ================================================================

// The probe is bound into the table store, which only the RTL holds as a
// module. The sign-off bench check allows no access inside the design, so
// the bind is built only where ENC_TB_STORE_PROBE is defined. Without the
// probe the bench reports the store's writes as not checked.
package enc_tb_store;
  bit           present = 1'b0;
  logic [8:0]   write_addr [$];
  logic [127:0] write_data [$];
endpackage

`ifdef ENC_TB_STORE_PROBE

module enc_tb_store_probe (
  input logic         clk,
  input logic         ce,
  input logic         we,
  input logic [8:0]   addr,
  input logic [127:0] wd
);

  initial enc_tb_store::present = 1'b1;

  always @(posedge clk) begin
    if (ce === 1'b1 && we === 1'b1) begin
      enc_tb_store::write_addr.push_back(addr);
      enc_tb_store::write_data.push_back(wd);
    end
  end

endmodule

bind enc_table_store enc_tb_store_probe u_store_probe (
  .clk  (clk),
  .ce   (ce),
  .we   (we),
  .addr (addr),
  .wd   (wd)
);

`endif

module enc_tb;

  // ================================================================
  // Constants
  // ================================================================

  localparam int          MAX_LINES     = 32768;
  localparam int          MAX_BEATS     = 16384;
  localparam int          MAX_BLOCKS    = 64;
  localparam int          MAX_BLOCK_OUT = 4096;
  localparam int          BLOCK_BEATS   = 1024;
  localparam logic [63:0] MARKER        = 64'h8000_0000_0000_0000;
  localparam realtime     RING_HALF     = 5.0;
  localparam realtime     RING_PHASE    = 3.337;
  localparam realtime     RESET_NS      = 40.0;
  localparam realtime     QUIET_NS      = 400.0;
  localparam realtime     SETTLED_NS    = 300.0;
  localparam realtime     STUCK_NS      = 30.0;
  localparam realtime     EDGE_MARGIN   = 0.15;
  localparam realtime     RUN_LIMIT_NS  = 1500000.0;
  localparam int          STALL_CYCLES  = 30000;
  localparam int          RING_SWEEP    = 8;
  localparam int          CORE_SWEEP    = 56;
  localparam int          RESET_SWEEP   = 32;
  localparam int          STORE_ROWS    = 258;
  localparam int          COUNT_BITS    = 13;
  localparam int          TABLES        = 6;

  // Allowed configurations of a block that starts now
  localparam int ALLOW_0   = 1;
  localparam int ALLOW_1   = 2;
  localparam int ALLOW_OFF = 4;

  // Contents of the ring segment
  localparam int SEG_UNKNOWN  = 0;
  localparam int SEG_SNAPSHOT = 1;
  localparam int SEG_CLEARED  = 2;
  localparam int SEG_WRITTEN  = 3;

  // Framing outcome of an accepted beat
  localparam int BEAT_BODY     = 0;
  localparam int BEAT_BLOCK    = 1;
  localparam int BEAT_FRAGMENT = 2;
  localparam int BEAT_OVERRUN  = 3;
  localparam int BEAT_DISCARD  = 4;

  // Work seen at the ports
  localparam int WORK_UNKNOWN = 0;
  localparam int WORK_IDLE    = 1;
  localparam int WORK_BUSY    = 2;

  // out_ready policies
  localparam int READY_ALWAYS    = 0;
  localparam int READY_ALTERNATE = 1;
  localparam int READY_RANDOM    = 2;

  // Configuration words {threshold, table_limit, enable}
  localparam logic [12:0] CFG_DEFAULT = {9'd128, 3'd6, 1'b1};
  localparam logic [12:0] CFG_ZERO    = 13'd0;

  // ================================================================
  // Ports and design
  // ================================================================

  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        ring_clk    = 1'b0;
  logic        ring_rst_n  = 1'b0;
  logic        in_valid    = 1'b0;
  logic        in_ready;
  logic [31:0] in_data     = 32'd0;
  logic        in_last     = 1'b0;
  logic [11:0] in_origin   = 12'd0;
  logic        out_valid;
  logic        out_ready   = 1'b1;
  logic [63:0] out_data;
  logic        out_last;
  logic        ring_in     = 1'b0;
  logic        ring_out;
  logic        ring_shift  = 1'b0;
  logic        ring_update = 1'b0;
  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic [7:0]  scan_in     = 8'd0;
  logic [7:0]  scan_out;

  enargite_enc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_origin   (in_origin),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ================================================================
  // Clocks
  // ================================================================

  realtime core_half = 0.625;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.25;
    core_half = period / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  // The ring clock starts at a phase that no core edge shares.
  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // ================================================================
  // Bench state
  // ================================================================

  // one random source for each process, so their order does not matter
  logic [31:0] rng_main  = 32'h2545_f491;
  logic [31:0] rng_drive = 32'h9e37_79b9;
  logic [31:0] rng_ready = 32'h7f4a_7c15;

  // case data
  logic [44:0] in_mem       [MAX_LINES];
  logic [64:0] out_mem_0    [MAX_BEATS];
  logic [64:0] out_mem_1    [MAX_BEATS];
  logic [31:0] cfg_mem      [16];
  string       case_dir     = "tests/cases";
  string       slot_name    [2];
  logic [12:0] slot_config  [2];
  int          slot_blocks  [2];
  int          block_start  [2][MAX_BLOCKS];
  int          block_length [2][MAX_BLOCKS];
  int          in_lines     = 0;
  int          in_blocks    = 0;
  int          in_errors    = 0;
  int          in_block_end [MAX_BLOCKS];
  int          period_bound = 0;
  int          period_trail = 0;
  logic [77:0] cnt_mem_0    [MAX_BLOCKS * STORE_ROWS];
  logic [77:0] cnt_mem_1    [MAX_BLOCKS * STORE_ROWS];

  // input driver
  bit          drv_on       = 1'b0;
  int          drv_pos      = 0;
  int          drv_hold     = 0;
  bit          drv_gaps     = 1'b0;
  int          drv_gap      = 0;

  // output ready policy
  int          ready_mode   = READY_ALWAYS;
  int          ready_low    = 0;
  int          stall_last   = 0;
  int          stall_left   = 0;
  int          stall_beat   = -1;
  int          long_at      = -1;
  int          long_length  = 0;

  // core reset window
  int          reset_phase  = 1;
  int          reset_edges  = 0;
  bit          powerup      = 1'b1;

  // framing as the design sees it
  int          fr_count     = 0;
  bit          fr_discard   = 1'b0;
  int          fr_allow     = 0;
  int          allow_now    = ALLOW_0;

  // expected blocks
  int          exp_block    [$];
  int          exp_allow    [$];
  longint      exp_in_cycle [$];
  bit          marker_due   = 1'b0;
  bit          cur_active   = 1'b0;
  int          cur_block    = 0;
  int          cur_allow    = 0;
  longint      cur_in_cycle = 0;
  int          cur_beat     = 0;
  bit          cur_match    [2];
  int          miss_beat    [2];
  logic [64:0] miss_expect  [2];
  logic [64:0] miss_got     [2];
  longint      cur_cycles   [MAX_BLOCK_OUT];

  // results
  longint      cycle        = 0;
  int          blocks_done  = 0;
  int          errors_seen  = 0;
  int          last_beats   = -1;
  int          total_blocks = 0;
  int          total_beats  = 0;
  int          out_beats    = 0;
  int          markers_seen = 0;
  int          accepted     = 0;
  longint      done_in      [$];
  longint      done_first   [$];
  longint      done_second  [$];
  longint      done_code    [$];
  longint      done_last    [$];

  // block period at the intake, from the acceptance of beat 3
  bit          offer_gap    = 1'b1;
  longint      fr_third     = -1;
  bit          fr_third_gap = 1'b1;
  longint      third_cycle  [MAX_BLOCKS];
  bit          third_gap    [MAX_BLOCKS];
  longint      count_start  [MAX_BLOCKS];

  // table store passes, count then code for each block
  int          cnt_block    [$];
  int          cnt_allow    [$];
  int          pass_mask    [$];
  bit          store_code   = 1'b0;
  int          store_row    = 0;
  int          pass_block   = 0;
  int          pass_allow   = 0;
  bit          pass_match   [2];
  int          pass_miss    [2];
  logic [77:0] pass_expect  [2];
  logic [77:0] pass_got     [2];
  logic [77:0] pass_counts  [STORE_ROWS];
  bit          code_rows    [STORE_ROWS];
  int          count_passes = 0;
  int          code_passes  = 0;

  // protocol and watchdogs
  bit          hold_pending = 1'b0;
  logic [64:0] hold_value   = 65'd0;
  int          out_wait     = 0;
  int          in_wait      = 0;
  bit          failed       = 1'b0;
  int          work_now     = WORK_UNKNOWN;
  realtime     work_since   = 0.0;

  // ring and configuration
  int          seg_state       = SEG_UNKNOWN;
  logic [63:0] seg_written     = 64'd0;
  logic [12:0] current_cfg     = CFG_DEFAULT;
  realtime     core_fall       = 0.0;
  realtime     core_release    = 0.0;
  realtime     config_event    = 0.0;
  realtime     update_time     = 0.0;
  bit          request_stuck   = 1'b0;
  bit          status_zero     = 1'b0;
  int          snap_pending    = -1;
  int          snap_busy       = -1;
  bit          snap_counters   = 1'b0;
  bit          snap_zero       = 1'b0;
  int          snap_done       = 0;
  int          snap_errors     = 0;
  int          snap_last       = -1;
  int          status_reads    = 0;

  // ================================================================
  // Helpers
  // ================================================================

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [64:0] expected_beat(input int slot, input int index);
    if (slot == 0) return out_mem_0[index];
    return out_mem_1[index];
  endfunction

  function automatic logic [77:0] expected_counts(input int slot, input int block, input int row);
    if (slot == 0) return cnt_mem_0[block * STORE_ROWS + row];
    return cnt_mem_1[block * STORE_ROWS + row];
  endfunction

  // Table count T from the header of a block's expected stream
  function automatic int expected_tables(input int slot, input int block);
    logic [64:0] head;
    head = expected_beat(slot, block_start[slot][block]);
    return int'(head[33:31]);
  endfunction

  function automatic realtime edge_distance(input realtime when, input realtime first,
                                            input realtime period);
    realtime phase;
    phase = when - first;
    phase = phase - period * $floor(phase / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  task automatic bench_fail(input string why);
    failed = 1'b1;
    $display("[%0.3f ns] %s", $realtime, why);
    $display("BENCH FAIL");
    $error("bench failed");
    $finish;
  endtask

  task automatic note(input string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endtask

  // Asynchronous pins change no closer than EDGE_MARGIN to an edge of either
  // clock, so the cycle in which a synchronizer sees them is defined.
  task automatic wait_until_safe(input realtime target);
    realtime when;
    when = (target > $realtime) ? target : $realtime;
    while (edge_distance(when, core_half, 2.0 * core_half) < EDGE_MARGIN
           || edge_distance(when, RING_PHASE, 2.0 * RING_HALF) < EDGE_MARGIN)
      when = when + 0.2;
    if (when > $realtime) #(when - $realtime);
  endtask

  // The main sequence acts at falling edges, apart from the port process.
  task automatic wait_core(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_line(input int line);
    while (drv_pos < line) @(negedge core_clk);
  endtask

  task automatic wait_blocks(input int count);
    while (total_blocks < count) begin
      @(negedge core_clk);
      if (drv_pos >= in_lines && work_now == WORK_IDLE && $realtime - work_since > QUIET_NS)
        bench_fail($sformatf("input exhausted with %0d of %0d blocks done", total_blocks, count));
    end
  endtask

  task automatic wait_quiet();
    while (!(work_now == WORK_IDLE && $realtime - work_since >= QUIET_NS))
      @(negedge core_clk);
  endtask

  // ================================================================
  // Case files
  // ================================================================

  // Framing of one accepted beat
  task automatic framing_step(inout int count, inout bit discard, input bit last,
                              output bit first, output int outcome);
    first = 1'b0;
    if (discard) begin
      outcome = BEAT_DISCARD;
      if (last) discard = 1'b0;
    end else begin
      count = count + 1;
      first = (count == 1);
      if (last && count == BLOCK_BEATS) begin
        outcome = BEAT_BLOCK;
        count = 0;
      end else if (last) begin
        outcome = BEAT_FRAGMENT;
        count = 0;
      end else if (count == BLOCK_BEATS) begin
        outcome = BEAT_OVERRUN;
        count = 0;
        discard = 1'b1;
      end else begin
        outcome = BEAT_BODY;
      end
    end
  endtask

  task automatic load_config(input string name);
    for (int i = 0; i < 16; i++) cfg_mem[i] = 32'd0;
    $readmemh({case_dir, "/", name, ".cfg.hex"}, cfg_mem);
    if (cfg_mem[3] == 0 || cfg_mem[4] == 0)
      bench_fail($sformatf("case %s is missing or empty in %s", name, case_dir));
  endtask

  task automatic load_output(input string name, input int slot);
    int start;
    int blocks;
    logic [64:0] beat;
    load_config(name);
    if (cfg_mem[4] > MAX_BEATS || cfg_mem[5] > MAX_BLOCKS)
      bench_fail($sformatf("case %s exceeds the bench's memories", name));
    if (slot == 0) $readmemh({case_dir, "/", name, ".out.hex"}, out_mem_0);
    else           $readmemh({case_dir, "/", name, ".out.hex"}, out_mem_1);
    slot_name[slot]   = name;
    slot_config[slot] = {cfg_mem[2][8:0], cfg_mem[1][2:0], cfg_mem[0][0]};
    start  = 0;
    blocks = 0;
    for (int i = 0; i < int'(cfg_mem[4]); i++) begin
      beat = expected_beat(slot, i);
      if ($isunknown(beat)) bench_fail($sformatf("case %s output line %0d unreadable", name, i));
      if (beat[64]) begin
        block_start[slot][blocks]  = start;
        block_length[slot][blocks] = i + 1 - start;
        blocks = blocks + 1;
        start  = i + 1;
      end
    end
    if (blocks != int'(cfg_mem[5]) || start != int'(cfg_mem[4]))
      bench_fail($sformatf("case %s: %0d blocks in the output file, %0d in its header",
                           name, blocks, cfg_mem[5]));
    slot_blocks[slot] = blocks;
    load_counts(name, slot, blocks);
  endtask

  // Count pass rows of every block, as the model gives them
  task automatic load_counts(input string name, input int slot, input int blocks);
    string path;
    int    handle;
    path   = {case_dir, "/", name, ".cnt.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) bench_fail($sformatf("case %s has no count file %s", name, path));
    $fclose(handle);
    if (slot == 0) $readmemh(path, cnt_mem_0);
    else           $readmemh(path, cnt_mem_1);
    for (int i = 0; i < blocks * STORE_ROWS; i++)
      if ($isunknown(expected_counts(slot, 0, i)))
        bench_fail($sformatf("case %s count line %0d unreadable", name, i));
  endtask

  task automatic load_input(input string name);
    int  count;
    bit  discard;
    bit  first;
    int  outcome;
    load_config(name);
    if (cfg_mem[3] > MAX_LINES) bench_fail($sformatf("case %s exceeds the bench's memories", name));
    $readmemh({case_dir, "/", name, ".in.hex"}, in_mem);
    in_lines  = cfg_mem[3];
    in_blocks = 0;
    in_errors = 0;
    count     = 0;
    discard   = 1'b0;
    for (int i = 0; i < in_lines; i++) begin
      if ($isunknown(in_mem[i])) bench_fail($sformatf("case %s input line %0d unreadable", name, i));
      framing_step(count, discard, in_mem[i][44], first, outcome);
      if (outcome == BEAT_BLOCK) begin
        in_block_end[in_blocks] = i;
        in_blocks = in_blocks + 1;
      end
      if (outcome == BEAT_FRAGMENT || outcome == BEAT_OVERRUN) in_errors = in_errors + 1;
    end
    if (in_blocks != int'(cfg_mem[5]) || in_errors != int'(cfg_mem[6]))
      bench_fail($sformatf("case %s: framing gives %0d blocks and %0d errors, header %0d and %0d",
                           name, in_blocks, in_errors, cfg_mem[5], cfg_mem[6]));
    drv_pos = 0;
  endtask

  function automatic int find_block(input int line);
    for (int k = 0; k < in_blocks; k++)
      if (in_block_end[k] == line) return k;
    return -1;
  endfunction

  // ================================================================
  // Core-side ports, sampled at every core_clk edge
  // ================================================================

  always @(posedge core_clk) port_edge();

  task automatic port_edge();
    bit in_fire;
    bit out_fire;
    bit legal;
    bit drop;
    bit old_traffic;

    // reset window: transfers complete up to the third edge after
    // core_rst_n falls and resume after the synchronizer releases
    drop = 1'b0;
    if (core_rst_n !== 1'b1) begin
      if (reset_phase != 1) begin
        reset_phase = 1;
        reset_edges = 0;
      end
      reset_edges = reset_edges + 1;
      drop = (reset_edges == 3);
    end else if (reset_phase == 1) begin
      reset_phase = 2;
      reset_edges = 1;
    end else if (reset_phase == 2) begin
      reset_edges = reset_edges + 1;
    end
    legal = (reset_phase == 0) || (reset_phase == 1 && reset_edges <= 3)
            || (reset_phase == 2 && reset_edges > 3);
    if (reset_phase == 2 && reset_edges > 3) reset_phase = 0;
    old_traffic = powerup && reset_phase == 1;

    // handshakes
    if (!(reset_phase == 1 && reset_edges <= 3) && $isunknown({in_ready, out_valid}))
      bench_fail($sformatf("in_ready %b out_valid %b unknown after reset", in_ready, out_valid));
    in_fire  = (in_valid === 1'b1) && (in_ready === 1'b1);
    out_fire = (out_valid === 1'b1) && (out_ready === 1'b1);
    if ((in_fire || out_fire) && !legal)
      bench_fail($sformatf("%s transfer completed %0d edges into core reset %s",
                           in_fire ? "intake" : "output", reset_edges,
                           reset_phase == 1 ? "assertion" : "release"));

    // output holds its word through a stall
    if (hold_pending && reset_phase == 0) begin
      if (out_valid !== 1'b1 || {out_last, out_data} !== hold_value)
        bench_fail($sformatf("output changed during a stall: held %h, now valid %b word %h",
                             hold_value, out_valid, {out_last, out_data}));
    end
    hold_pending = (reset_phase == 0) && (out_valid === 1'b1) && (out_ready !== 1'b1);
    hold_value   = {out_last, out_data};

    // An edge with no beat on offer before beat 3 of a block is taken can
    // delay that beat, so no period is measured from it.
    if (fr_count < 3 && in_valid !== 1'b1) offer_gap = 1'b1;

    if (in_fire) take_input(old_traffic);
    if (out_fire) take_output(old_traffic);
    if (drop) reset_drop();
    track_work();
    watch(in_fire, out_fire);
    drive_input(in_fire);
    cycle = cycle + 1;
  endtask

  task automatic take_input(input bit old_traffic);
    int  line;
    bit  first;
    int  outcome;
    int  index;
    if (drv_pos >= in_lines) bench_fail("beat accepted beyond the end of the stream");
    if ({in_last, in_origin, in_data} !== in_mem[drv_pos])
      bench_fail($sformatf("driver fault at line %0d", drv_pos));
    line     = drv_pos;
    drv_pos  = drv_pos + 1;
    accepted = accepted + 1;
    if (old_traffic) return;

    framing_step(fr_count, fr_discard, in_last, first, outcome);
    if (outcome == BEAT_BODY && fr_count == 3) begin
      fr_third     = cycle;
      fr_third_gap = offer_gap;
      offer_gap    = 1'b0;
    end
    if (first) begin
      if ((allow_now & (ALLOW_0 | ALLOW_1)) == 0)
        bench_fail($sformatf("block started at line %0d while the configuration disables the intake",
                             line));
      fr_allow = allow_now & (ALLOW_0 | ALLOW_1);
    end
    if (outcome == BEAT_BLOCK) begin
      index = find_block(line);
      if (index < 0) bench_fail($sformatf("block ending at line %0d has no expected stream", line));
      exp_block.push_back(index);
      exp_allow.push_back(fr_allow);
      exp_in_cycle.push_back(cycle);
      third_cycle[index] = fr_third;
      third_gap[index]   = fr_third_gap;
      fr_third           = -1;
      fr_third_gap       = 1'b1;
      cnt_block.push_back(index);
      cnt_allow.push_back(fr_allow);
    end
    if (outcome == BEAT_FRAGMENT || outcome == BEAT_OVERRUN) errors_seen = errors_seen + 1;
  endtask

  task automatic take_output(input bit old_traffic);
    logic [64:0] got;
    logic [64:0] want;
    got = {out_last, out_data};
    if ($isunknown(got)) bench_fail($sformatf("output word %h unknown", got));
    out_beats = out_beats + 1;
    if (old_traffic) return;

    // reset marker
    if (marker_due) begin
      if (got !== {1'b1, MARKER}) begin
        $display("reset marker expected: expected %h got %h", {1'b1, MARKER}, got);
        bench_fail("reset marker missing");
      end
      marker_due   = 1'b0;
      markers_seen = markers_seen + 1;
      return;
    end

    // next expected block
    if (!cur_active) begin
      if (exp_block.size() == 0) bench_fail($sformatf("output beat %h with no block expected", got));
      cur_block    = exp_block.pop_front();
      cur_allow    = exp_allow.pop_front();
      cur_in_cycle = exp_in_cycle.pop_front();
      cur_beat     = 0;
      cur_match[0] = cur_allow[0];
      cur_match[1] = cur_allow[1];
      cur_active   = 1'b1;
    end

    // compare with every configuration still allowed
    for (int slot = 0; slot < 2; slot++) begin
      if (cur_match[slot]) begin
        want = (cur_beat < block_length[slot][cur_block])
               ? expected_beat(slot, block_start[slot][cur_block] + cur_beat) : 65'bx;
        if (want !== got) begin
          cur_match[slot]   = 1'b0;
          miss_beat[slot]   = cur_beat;
          miss_expect[slot] = want;
          miss_got[slot]    = got;
        end
      end
    end
    if (cur_beat < MAX_BLOCK_OUT) cur_cycles[cur_beat] = cycle;
    if (!cur_match[0] && !cur_match[1]) begin
      for (int slot = 0; slot < 2; slot++)
        if (cur_allow[slot])
          $display("block %0d (%s) beat %0d (stream beat %0d): expected %h got %h",
                   cur_block, slot_name[slot], miss_beat[slot],
                   total_beats + miss_beat[slot] - cur_beat, miss_expect[slot], miss_got[slot]);
      bench_fail($sformatf("output mismatch in block %0d", cur_block));
    end
    cur_beat    = cur_beat + 1;
    total_beats = total_beats + 1;
    if (got[64]) complete_block();
  endtask

  task automatic complete_block();
    int          slot;
    logic [63:0] head;
    int          groups;
    int          tables;
    int          code_beat;
    if (cur_match[0] && cur_match[1])
      bench_fail($sformatf("block %0d matches both configurations", cur_block));
    slot      = cur_match[0] ? 0 : 1;
    head      = expected_beat(slot, block_start[slot][cur_block]);
    groups    = head[30:25];
    tables    = head[33:31];
    code_beat = (34 + 3 * groups + 1032 * tables) / 64;
    done_in.push_back(cur_in_cycle);
    done_first.push_back(cur_cycles[0]);
    done_second.push_back(cur_beat > 2 ? cur_cycles[2] : -1);
    done_code.push_back(code_beat < cur_beat ? cur_cycles[code_beat] : -1);
    done_last.push_back(cycle);
    if (enc_tb_store::present) begin
      if (pass_mask.size() == 0)
        bench_fail($sformatf("block %0d sent with no count pass seen at the table store", cur_block));
      if ((pass_mask.pop_front() & (1 << slot)) == 0)
        bench_fail($sformatf("block %0d matches %s at the ports but not in its count pass",
                             cur_block, slot_name[slot]));
    end
    blocks_done  = blocks_done + 1;
    total_blocks = total_blocks + 1;
    last_beats   = cur_beat;
    cur_active   = 1'b0;
    note($sformatf("block %0d of %s: %0d beats, %0d groups, %0d tables", cur_block,
                   slot_name[slot], cur_beat, groups, tables));
  endtask

  task automatic reset_drop();
    exp_block.delete();
    exp_allow.delete();
    exp_in_cycle.delete();
    cnt_block.delete();
    cnt_allow.delete();
    pass_mask.delete();
    store_code   = 1'b0;
    store_row    = 0;
    cur_active   = 1'b0;
    fr_count     = 0;
    fr_discard   = 1'b0;
    blocks_done  = 0;
    errors_seen  = 0;
    last_beats   = -1;
    marker_due   = 1'b1;
    powerup      = 1'b0;
    hold_pending = 1'b0;
    offer_gap    = 1'b1;
    fr_third     = -1;
    fr_third_gap = 1'b1;
  endtask

  task automatic track_work();
    int work;
    if (reset_phase != 0 || marker_due || fr_discard) work = WORK_UNKNOWN;
    else if (cur_active || exp_block.size() > 0 || fr_count > 0) work = WORK_BUSY;
    else work = WORK_IDLE;
    if (work != work_now) begin
      work_now   = work;
      work_since = $realtime;
    end
  endtask

  task automatic watch(input bit in_fire, input bit out_fire);
    if (out_fire || reset_phase != 0 || !(cur_active || exp_block.size() > 0 || marker_due))
      out_wait = 0;
    else
      out_wait = out_wait + 1;
    if (out_wait > STALL_CYCLES)
      bench_fail($sformatf("no output beat for %0d cycles while output is due", STALL_CYCLES));
    if (in_fire || reset_phase != 0 || in_valid !== 1'b1 || (allow_now & ALLOW_OFF) != 0)
      in_wait = 0;
    else
      in_wait = in_wait + 1;
    if (in_wait > STALL_CYCLES)
      bench_fail($sformatf("intake refused beats for %0d cycles with an enabled configuration",
                           STALL_CYCLES));
  endtask

  task automatic drive_input(input bit in_fire);
    if (in_valid === 1'b1 && !in_fire) return;
    rng_drive = xorshift(rng_drive);
    if (in_fire && drv_gaps && rng_drive[1:0] == 2'd0) drv_gap = 1 + rng_drive[7:4] % 12;
    if (drv_gap > 0) begin
      drv_gap = drv_gap - 1;
    end else if (drv_on && drv_pos < in_lines && drv_pos < drv_hold) begin
      in_valid <= 1'b1;
      {in_last, in_origin, in_data} <= in_mem[drv_pos];
      return;
    end
    in_valid  <= 1'b0;
    in_data   <= rng_drive;
    in_last   <= rng_drive[8];
    in_origin <= rng_drive[31:20];
  endtask

  // ================================================================
  // Table store writes, taken from the probe at the falling edge
  // ================================================================

  // Ownership passes the store from the count pass to the sorter's code
  // pass and back, so the writes after a core reset come in passes of 258
  // rows, count and code in turn. Writes in a reset window belong to a
  // pass that the reset cuts and are dropped.
  always @(negedge core_clk) store_edge();

  task automatic store_edge();
    logic [8:0]   addr;
    logic [127:0] data;
    while (enc_tb_store::write_addr.size() > 0) begin
      addr = enc_tb_store::write_addr.pop_front();
      data = enc_tb_store::write_data.pop_front();
      if (reset_phase == 0) begin
        if (store_code) code_write(addr, data);
        else            count_write(addr, data);
      end
    end
  endtask

  // Count pass: rows 0 to 257 in order, each the model's counts of the
  // block's tables and zero in the fields of tables it does not use
  task automatic count_write(input logic [8:0] addr, input logic [127:0] data);
    logic [77:0] want;
    if (store_row == 0) begin
      if (cnt_block.size() == 0) bench_fail("count pass at the table store with no block taken");
      pass_block    = cnt_block.pop_front();
      pass_allow    = cnt_allow.pop_front();
      // The port process has already counted the edge of this write.
      count_start[pass_block] = cycle - 1;
      pass_match[0] = pass_allow[0];
      pass_match[1] = pass_allow[1];
    end
    if (addr !== 9'(store_row))
      bench_fail($sformatf("count pass wrote table store row %0d where row %0d was due", addr, store_row));
    if (data[127:78] !== '0)
      bench_fail($sformatf("count pass wrote %h above bit 77 of row %0d", data, addr));
    pass_counts[store_row] = data[77:0];
    for (int slot = 0; slot < 2; slot++) begin
      if (pass_match[slot]) begin
        want = expected_counts(slot, pass_block, store_row);
        if (want !== data[77:0]) begin
          pass_match[slot]  = 1'b0;
          pass_miss[slot]   = store_row;
          pass_expect[slot] = want;
          pass_got[slot]    = data[77:0];
        end
      end
    end
    if (!pass_match[0] && !pass_match[1]) count_mismatch();
    store_row = store_row + 1;
    if (store_row == STORE_ROWS) begin
      pass_mask.push_back({30'd0, pass_match[1], pass_match[0]});
      count_passes = count_passes + 1;
      store_row    = 0;
      store_code   = 1'b1;
      for (int row = 0; row < STORE_ROWS; row++) code_rows[row] = 1'b0;
    end
  endtask

  task automatic count_mismatch();
    logic [12:0] want;
    logic [12:0] got;
    int          tables;
    for (int slot = 0; slot < 2; slot++) begin
      if (pass_allow[slot]) begin
        tables = expected_tables(slot, pass_block);
        for (int t = 0; t < TABLES; t++) begin
          want = pass_expect[slot][COUNT_BITS * t +: COUNT_BITS];
          got  = pass_got[slot][COUNT_BITS * t +: COUNT_BITS];
          if (want !== got && t >= tables)
            $display("block %0d (%s) row %0d: table %0d is unused (T = %0d) and its count field reads %0d",
                     pass_block, slot_name[slot], pass_miss[slot], t, tables, got);
          else if (want !== got)
            $display("block %0d (%s) row %0d: count of table %0d is %0d, model gives %0d",
                     pass_block, slot_name[slot], pass_miss[slot], t, got, want);
        end
      end
    end
    bench_fail($sformatf("count pass of block %0d differs from the model", pass_block));
  endtask

  // Code pass: each row once, and zero code and length wherever the
  // count pass wrote a zero count
  task automatic code_write(input logic [8:0] addr, input logic [127:0] data);
    logic [12:0] count;
    logic [14:0] code;
    logic [3:0]  length;
    if (addr >= 9'(STORE_ROWS) || code_rows[addr])
      bench_fail($sformatf("code pass wrote table store row %0d twice or beyond row 257", addr));
    code_rows[addr] = 1'b1;
    if (data[127:114] !== '0)
      bench_fail($sformatf("code pass wrote %h above bit 113 of row %0d", data, addr));
    for (int t = 0; t < TABLES; t++) begin
      count  = pass_counts[addr][COUNT_BITS * t +: COUNT_BITS];
      code   = data[15 * t +: 15];
      length = data[90 + 4 * t +: 4];
      if (count == 0 && (code != 0 || length != 0))
        bench_fail($sformatf("code pass wrote code %h length %0d for symbol %0d, absent from table %0d",
                             code, length, addr, t));
      if (count != 0 && (length == 0 || (32'(code) >> length) != 0))
        bench_fail($sformatf("code pass wrote code %h length %0d for symbol %0d of table %0d",
                             code, length, addr, t));
    end
    store_row = store_row + 1;
    if (store_row == STORE_ROWS) begin
      code_passes = code_passes + 1;
      store_row   = 0;
      store_code  = 1'b0;
    end
  endtask

  // ================================================================
  // out_ready, decided at the falling edge from the word on offer
  // ================================================================

  always @(negedge core_clk) ready_edge();

  task automatic ready_edge();
    logic ready;
    rng_ready = xorshift(rng_ready);
    case (ready_mode)
      READY_ALTERNATE: ready = ~out_ready;
      READY_RANDOM:    ready = (rng_ready % 100) >= ready_low;
      default:         ready = 1'b1;
    endcase
    if (stall_last > 0 && out_valid === 1'b1 && out_last === 1'b1 && stall_beat != out_beats) begin
      stall_beat = out_beats;
      stall_left = stall_last;
    end
    if (long_at >= 0 && out_beats == long_at && out_valid === 1'b1) begin
      long_at    = -1;
      stall_left = long_length;
    end
    if (stall_left > 0) begin
      ready      = 1'b0;
      stall_left = stall_left - 1;
    end
    out_ready = ready;
  endtask

  // ================================================================
  // Resets
  // ================================================================

  task automatic core_reset_assert();
    wait_until_safe($realtime);
    core_rst_n = 1'b0;
    core_fall  = $realtime;
  endtask

  task automatic core_reset_release();
    wait_until_safe($realtime);
    core_rst_n    = 1'b1;
    core_release  = $realtime;
    config_event  = $realtime;
    request_stuck = 1'b0;
    status_zero   = 1'b0;
  endtask

  task automatic ring_reset_assert();
    wait_until_safe($realtime);
    ring_rst_n = 1'b0;
    seg_state  = SEG_CLEARED;
  endtask

  task automatic ring_reset_release();
    wait_until_safe($realtime);
    ring_rst_n   = 1'b1;
    config_event = $realtime;
    seg_state    = SEG_CLEARED;
    if (core_rst_n === 1'b0 && $realtime - core_fall >= STUCK_NS) request_stuck = 1'b1;
    status_zero = (core_rst_n === 1'b0 && $realtime - core_fall >= STUCK_NS);
  endtask

  // The next block is offered once the reset has acted, and stays offered
  // through the release, so none of it is taken as traffic the reset cuts.
  task automatic offer_in_reset();
    realtime start;
    start = core_fall;
    wait_core(4);
    drv_hold = drv_pos + BLOCK_BEATS;
    wait_until_safe(start + RESET_NS);
  endtask

  task automatic pulse_core_reset();
    core_reset_assert();
    #(RESET_NS);
    core_reset_release();
  endtask

  task automatic power_up(input bit traffic_in_reset);
    drv_on = traffic_in_reset;
    #(RESET_NS);
    ring_reset_release();
    #(0.9);
    core_reset_release();
    drv_on = 1'b1;
  endtask

  // ================================================================
  // Ring segment access
  // ================================================================

  task automatic ring_shift_bits(input logic [127:0] word, input int count,
                                 output logic [127:0] read);
    read = 128'd0;
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      read[i]    = ring_out;
      ring_in    = word[i];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    rng_main   = xorshift(rng_main);
    ring_shift = 1'b0;
    ring_in    = rng_main[0];
  endtask

  // The update may come with ring_shift high, which it must override.
  task automatic update_begin();
    @(negedge ring_clk);
    rng_main    = xorshift(rng_main);
    ring_update = 1'b1;
    ring_shift  = rng_main[0];
    ring_in     = rng_main[1];
    @(posedge ring_clk);
    record_snapshot();
    update_time  = $realtime;
    config_event = $realtime;
    if (core_rst_n === 1'b0 && $realtime - core_fall >= STUCK_NS) request_stuck = 1'b1;
    seg_state = SEG_SNAPSHOT;
  endtask

  task automatic update_end();
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_shift  = 1'b0;
  endtask

  task automatic ring_pulse_update();
    update_begin();
    update_end();
  endtask

  task automatic reset_assert(input bit core, input bit ring);
    if (core) core_reset_assert();
    if (ring) ring_reset_assert();
  endtask

  // Update, then a reset of the given domains after offset from its edge
  task automatic update_then_reset(input realtime offset, input bit core, input bit ring);
    realtime start;
    update_begin();
    if (offset < RING_HALF - 1.0) begin
      wait_until_safe(update_time + offset);
      reset_assert(core, ring);
      start = $realtime;
      update_end();
    end else begin
      update_end();
      wait_until_safe(update_time + offset);
      reset_assert(core, ring);
      start = $realtime;
    end
    wait_until_safe(start + RESET_NS);
    if (core) core_reset_release();
    if (ring) ring_reset_release();
  endtask

  // Status expected at this update, where the ports decide it
  task automatic record_snapshot();
    realtime now;
    now = $realtime;
    if (core_rst_n === 1'b0 && request_stuck)
      snap_pending = 1;
    else if (core_rst_n === 1'b1 && ring_rst_n === 1'b1 && now - config_event >= SETTLED_NS)
      snap_pending = 0;
    else
      snap_pending = -1;
    snap_busy     = -1;
    snap_counters = 1'b0;
    snap_zero     = status_zero;
    if (core_rst_n === 1'b1 && now - core_release >= QUIET_NS && now - work_since >= QUIET_NS) begin
      if (work_now == WORK_BUSY) snap_busy = 1;
      if (work_now == WORK_IDLE) begin
        snap_busy     = 0;
        snap_counters = 1'b1;
        snap_done     = blocks_done;
        snap_errors   = errors_seen;
        snap_last     = last_beats;
      end
    end
  endtask

  task automatic check_segment(input logic [63:0] read);
    string text;
    status_reads = status_reads + 1;
    case (seg_state)
      SEG_CLEARED: begin
        if (read !== 64'd0) bench_fail($sformatf("segment after ring reset reads %h, not zero", read));
      end
      SEG_WRITTEN: begin
        if (read !== seg_written)
          bench_fail($sformatf("segment shifted back %h, written %h", read, seg_written));
      end
      SEG_SNAPSHOT: begin
        text = $sformatf("status: done %0d last %0d errors %0d pending %0d busy %0d",
                         read[15:0], read[31:16], read[47:32], read[48], read[49]);
        if ($isunknown(read) || read[63:50] !== 14'd0)
          bench_fail($sformatf("status bits 63:50 not zero in %h", read));
        if (snap_pending >= 0 && read[48] !== snap_pending[0])
          bench_fail($sformatf("%s, configuration pending should be %0d", text, snap_pending));
        if (snap_busy >= 0 && read[49] !== snap_busy[0])
          bench_fail($sformatf("%s, busy should be %0d", text, snap_busy));
        if (snap_zero && {read[49], read[47:0]} !== 49'd0)
          bench_fail($sformatf("%s, should be zero with no status transfer since the ring reset", text));
        if (snap_counters) begin
          if (read[15:0] !== snap_done[15:0] || read[47:32] !== snap_errors[15:0])
            bench_fail($sformatf("%s, expected done %0d errors %0d", text, snap_done, snap_errors));
          if (snap_last >= 0 && read[31:16] !== snap_last[15:0])
            bench_fail($sformatf("%s, expected last %0d", text, snap_last));
        end
        note(text);
      end
      default: ;
    endcase
  endtask

  // Shift a configuration in (unused bits random) and the segment out
  task automatic ring_access(input logic [12:0] cfg, input bit update);
    logic [127:0] word;
    logic [127:0] read;
    rng_main = xorshift(rng_main);
    word[63:32] = rng_main;
    rng_main = xorshift(rng_main);
    word[31:0]  = rng_main;
    word[12:0]  = cfg;
    word[127:64] = 64'd0;
    ring_shift_bits(word, 64, read);
    check_segment(read[63:0]);
    seg_state   = SEG_WRITTEN;
    seg_written = word[63:0];
    if (update) ring_pulse_update();
  endtask

  // A new configuration is certain once a later snapshot shows none pending.
  task automatic set_config(input logic [12:0] cfg, input int allow);
    allow_now = allow_now | allow;
    ring_access(cfg, 1'b1);
    ring_access(cfg, 1'b1);
    allow_now = allow;
    ring_access(cfg, 1'b0);
    current_cfg = cfg;
  endtask

  function automatic bit slot_busy(input int slot);
    if (cur_active && cur_allow[slot]) return 1'b1;
    foreach (exp_allow[i])
      if (exp_allow[i][slot]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_status_quiet();
    wait_quiet();
    ring_access(current_cfg, 1'b1);
    ring_access(current_cfg, 1'b0);
  endtask

  function automatic int allow_of(input logic [12:0] cfg);
    if (!cfg[0]) return ALLOW_OFF;
    if (cfg == slot_config[0]) return ALLOW_0;
    if (cfg == slot_config[1]) return ALLOW_1;
    return 0;
  endfunction

  // ================================================================
  // Runs
  // ================================================================

  task automatic start_case(input string name);
    load_output(name, 0);
    load_input(name);
    slot_config[1] = 13'h1fff;
    drv_hold       = in_lines;
    period_bound   = cfg_mem[7];
    period_trail   = cfg_mem[8];
    for (int k = 0; k < MAX_BLOCKS; k++) begin
      third_cycle[k] = -1;
      third_gap[k]   = 1'b1;
      count_start[k] = -1;
    end
  endtask

  // The period of block k runs from the acceptance of beat 3 of block
  // k + 1 to that of beat 3 of block k + 2, with every beat offered. The
  // case's trailing blocks close the periods of the blocks before them and
  // have none of their own. Every period from block first on is checked,
  // and their mean is printed as the figure.
  task automatic check_periods(input int first, input string figure);
    int     last;
    longint period;
    longint store_period;
    longint longest;
    int     longest_block;
    longint offset;
    longint offset_low;
    longint offset_high;
    int     over;
    real    mean;
    if (period_bound <= 0) bench_fail($sformatf("case %s gives no block period bound", slot_name[0]));
    if (period_trail < 2)
      bench_fail($sformatf("case %s ends with %0d trailing blocks, so its last blocks have no period",
                           slot_name[0], period_trail));
    if (total_blocks != in_blocks)
      bench_fail($sformatf("%0d blocks sent for the %0d of case %s", total_blocks, in_blocks, slot_name[0]));
    last = in_blocks - 1 - period_trail;
    if (last < first) bench_fail($sformatf("case %s has no block period to check", slot_name[0]));

    longest       = 0;
    longest_block = -1;
    offset_low    = -1;
    offset_high   = -1;
    over          = 0;
    for (int k = first; k <= last; k++) begin
      for (int j = k + 1; j <= k + 2; j++) begin
        if (third_cycle[j] < 0)
          bench_fail($sformatf("block %0d has no period: beat 3 of block %0d was not taken", k, j));
        if (third_gap[j])
          bench_fail($sformatf("block %0d has no period: the source left a gap before beat 3 of block %0d",
                               k, j));
      end
      period = third_cycle[k + 2] - third_cycle[k + 1];
      note($sformatf("block %0d of %s: period %0d cycles", k, slot_name[0], period));

      // With the probe, the same period between count pass starts
      if (enc_tb_store::present) begin
        if (count_start[k] < 0 || count_start[k + 1] < 0)
          bench_fail($sformatf("block %0d has no count pass start at the table store", k));
        store_period = count_start[k + 1] - count_start[k];
        if (store_period != period)
          bench_fail($sformatf("block %0d: %0d cycles between count pass starts, %0d between beats 3",
                               k, store_period, period));
        offset = third_cycle[k + 1] - count_start[k];
        if (offset_low < 0 || offset < offset_low) offset_low = offset;
        if (offset > offset_high) offset_high = offset;
      end

      if (period > longest) begin
        longest       = period;
        longest_block = k;
      end
      if (period > period_bound) begin
        note($sformatf("block %0d of %s took %0d cycles, over the bound of %0d",
                       k, slot_name[0], period, period_bound));
        over = over + 1;
      end
    end

    mean = real'(third_cycle[last + 2] - third_cycle[first + 1]) / real'(last + 1 - first);
    if (figure != "") $display("FIGURE %s %0.1f", figure, mean);
    note($sformatf("periods of blocks %0d to %0d checked, longest %0d cycles (block %0d), bound %0d",
                   first, last, longest, longest_block, period_bound));
    if (first > 0)
      note($sformatf("blocks before block %0d run alone and have no period", first));
    note($sformatf("blocks %0d to %0d trail the case and have no period", last + 1, in_blocks - 1));
    if (enc_tb_store::present)
      note($sformatf("beat 3 of block k + 1 taken %0d to %0d cycles after the count pass of block k starts",
                     offset_low, offset_high));
    else
      note("periods not compared with the count pass starts: no probe is bound in the design");
    if (over > 0) bench_fail($sformatf("%0d block periods of %s over the bound", over, slot_name[0]));
  endtask

  task automatic apply_case_config();
    if (slot_config[0] != current_cfg) set_config(slot_config[0], ALLOW_0);
    else allow_now = ALLOW_0;
  endtask

  // sustained workload, with the phases of an isolated first block
  task automatic run_workload();
    longint  count_cycles;
    longint  sort_cycles;
    longint  code_cycles;
    start_case("workload");
    drv_hold = 0;
    power_up(1'b0);
    apply_case_config();
    drv_hold = BLOCK_BEATS;
    wait_blocks(1);
    count_cycles = done_first[0] - done_in[0];
    sort_cycles  = done_second[0] - done_first[0];
    code_cycles  = done_code[0] - done_second[0];
    if (done_second[0] < 0 || done_code[0] < 0) bench_fail("isolated block too short for phase figures");
    wait_quiet();
    drv_hold = in_lines;
    wait_blocks(in_blocks);
    if (in_blocks < 5) bench_fail("workload needs at least five blocks");
    check_status_quiet();
    $display("FIGURE count_cycles %0d", count_cycles);
    $display("FIGURE sort_cycles %0d", sort_cycles);
    $display("FIGURE code_cycles %0d", code_cycles);
    check_periods(1, "block_cycles");
  endtask

  // back-to-back blocks of one case, for the worst, random and mixed runs
  task automatic run_stream(input string name, input string figure);
    start_case(name);
    drv_hold = 0;
    power_up(1'b0);
    apply_case_config();
    drv_hold = in_lines;
    wait_blocks(in_blocks);
    if (in_blocks < 3) bench_fail({name, " case needs at least three blocks"});
    check_status_quiet();
    check_periods(0, figure);
  endtask

  // random gaps and stalls, every other cycle, long, and on last beats
  task automatic run_stalls(input int seed);
    start_case("stalls");
    rng_drive = rng_drive ^ (seed * 32'h0101_0101 + 32'h55);
    rng_ready = rng_ready ^ (seed * 32'h0011_0011 + 32'h99);
    drv_hold = 0;
    power_up(1'b0);
    apply_case_config();
    drv_gaps   = 1'b1;
    ready_mode = READY_ALTERNATE;
    drv_hold   = in_lines;
    wait_blocks(1);
    ready_mode  = READY_RANDOM;
    ready_low   = 30 + 10 * (seed % 3);
    long_at     = out_beats + 40 + seed % 50;
    long_length = 250;
    wait_blocks(2);
    ready_low  = 20;
    stall_last = 7 + seed % 5;
    wait_blocks(3);
    ready_low  = 65;
    stall_last = 3;
    wait_blocks(in_blocks);
    ready_mode = READY_ALWAYS;
    stall_last = 0;
    drv_gaps   = 1'b0;
    check_status_quiet();
  endtask

  task automatic run_directed();
    string names [19];
    int    slot;
    names = '{"dir_all258", "dir_late_ff", "dir_equal14", "dir_zero", "dir_period2",
              "dir_equal_counts", "dir_random", "dir_limit0", "dir_limit7", "dir_deep_codes",
              "dir_single_counts", "dir_distinct_80", "dir_distinct_81", "dir_distinct_121",
              "dir_distinct_122", "dir_distinct_173", "dir_distinct_174", "dir_eob_join",
              "dir_eob_found"};
    power_up(1'b0);
    for (int index = 0; index < $size(names); index++) begin
      slot = index % 2;

      // previous input taken and this slot's last block checked
      wait_line(in_lines);
      while (fr_count != 0 || slot_busy(slot)) @(negedge core_clk);

      load_output(names[index], slot);
      if (slot_config[slot] != current_cfg) set_config(slot_config[slot], 1 << slot);
      else allow_now = 1 << slot;
      load_input(names[index]);
      drv_hold = in_lines;
    end
    wait_blocks($size(names));
    check_status_quiet();
  endtask

  task automatic run_framing();
    start_case("framing");
    drv_hold = 0;
    power_up(1'b0);
    apply_case_config();
    drv_hold = in_lines;
    wait_blocks(in_blocks);
    check_status_quiet();
    if (errors_seen != in_errors) bench_fail("framing errors differ from the case");
  endtask

  // configuration updates in every phase of the handshake
  task automatic run_ring();
    int          x_slot;
    int          y_slot;
    logic [12:0] off_cfg;
    realtime     offset;
    int          boundary;
    load_output("ring_a", 0);
    load_input("ring_a");
    load_output("ring_b", 1);
    if (slot_blocks[0] != slot_blocks[1] || slot_config[0] == slot_config[1])
      bench_fail("ring cases must hold the same blocks under two configurations");
    if (slot_config[0] != CFG_DEFAULT) bench_fail("ring_a must use the reset defaults");
    off_cfg = {slot_config[1][12:1], 1'b0};
    drv_hold  = 0;
    allow_now = ALLOW_0;
    power_up(1'b0);

    // new configuration while a block is in intake
    drv_hold = 2 * BLOCK_BEATS;
    while (fr_count < 200) @(negedge core_clk);
    set_config(slot_config[1], ALLOW_1);
    wait_blocks(2);
    x_slot = 1;

    // update swept over the resend that a core reset starts
    for (int step = 0; step < RING_SWEEP; step++) begin
      wait_quiet();
      y_slot = 1 - x_slot;
      ring_access(slot_config[y_slot], 1'b0);
      allow_now = (1 << x_slot) | (1 << y_slot);
      @(negedge ring_clk);
      #(2.0 * RING_HALF - 1.5);
      core_reset_assert();
      offer_in_reset();
      core_reset_release();
      offset = 0.3 + 10.0 * step;
      wait_until_safe(core_release + offset);
      ring_pulse_update();
      wait_line(drv_hold);
      ring_access(slot_config[y_slot], 1'b1);
      allow_now = 1 << y_slot;
      ring_access(slot_config[y_slot], 1'b0);
      current_cfg = slot_config[y_slot];
      x_slot = y_slot;
    end

    // two updates while the core is held in reset
    wait_quiet();
    y_slot = 1 - x_slot;
    core_reset_assert();
    offer_in_reset();
    allow_now = (1 << y_slot) | ALLOW_OFF;
    wait_ring(5);
    ring_access(off_cfg, 1'b1);
    ring_access(slot_config[y_slot], 1'b1);
    ring_access(slot_config[y_slot], 1'b0);
    if (snap_pending != 1) bench_fail("pending status was not checked with the core in reset");
    core_reset_release();
    current_cfg = slot_config[y_slot];
    wait_line(drv_hold);
    check_status_quiet();
    allow_now = 1 << y_slot;

    // intake disabled, then enabled again
    boundary = drv_pos;
    set_config(off_cfg, ALLOW_OFF);
    drv_hold = drv_pos + BLOCK_BEATS;
    wait_core(2000);
    if (drv_pos != boundary) bench_fail("beats accepted with the intake disabled");
    set_config(slot_config[0], ALLOW_0);
    wait_line(drv_hold);
    check_status_quiet();
  endtask

  task automatic wait_both_streams();
    int tries;
    tries = 0;
    while (!(cur_active && cur_beat >= 3 && fr_count >= 100)) @(negedge core_clk);
    @(negedge core_clk);
    while (!(in_ready === 1'b1 && out_valid === 1'b1 && cur_active)) begin
      tries = tries + 1;
      if (tries > 4000) bench_fail("no cycle with in_ready and out_valid both high");
      @(negedge core_clk);
    end
    #(0.2);
  endtask

  // resets alone, together, and across a configuration transfer
  task automatic run_resets();
    logic [127:0] word;
    logic [127:0] read;
    logic [12:0]  cfg;
    int           count_before;
    realtime      start;
    count_before = 0;
    start_case("resets");
    if (slot_config[0] != CFG_DEFAULT) bench_fail("resets must use the reset defaults");
    allow_now = ALLOW_0;

    // power-up with both streams offered from the first cycle
    drv_hold = in_lines;
    power_up(1'b1);

    // core reset alone while both streams transfer
    wait_both_streams();
    note("core reset alone");
    pulse_core_reset();
    drv_hold = (drv_pos / BLOCK_BEATS + 2) * BLOCK_BEATS;
    wait_blocks(total_blocks + 1);
    check_status_quiet();

    // ring reset alone, in the middle of a shift, then a shift at once
    drv_hold = drv_pos + 2 * BLOCK_BEATS;
    while (fr_count < 200) @(negedge core_clk);
    note("ring reset alone");
    rng_main = xorshift(rng_main);
    word = {64'd0, rng_main, ~rng_main};
    ring_shift_bits(word, 30, read);
    @(negedge ring_clk);
    ring_shift = 1'b1;
    #(1.7);
    ring_reset_assert();
    start = $realtime;
    while ($realtime < start + RESET_NS - RING_HALF) begin
      @(negedge ring_clk);
      rng_main    = xorshift(rng_main);
      ring_in     = rng_main[0];
      ring_update = rng_main[1];
    end
    ring_update = 1'b0;
    ring_shift  = 1'b0;
    wait_until_safe(start + RESET_NS);
    ring_reset_release();
    word = 128'd0;
    word[65:2] = {51'h5_5555_5555_5555, CFG_DEFAULT};
    ring_shift_bits(word, 66, read);
    if (read[65:0] !== 66'd0) bench_fail($sformatf("segment after ring reset reads %h", read[65:0]));
    seg_state   = SEG_WRITTEN;
    seg_written = word[65:2];
    ring_pulse_update();
    wait_line(drv_hold);
    check_status_quiet();

    // both resets together
    drv_hold = drv_pos + 3 * BLOCK_BEATS;
    wait_both_streams();
    note("core and ring reset together");
    count_before = total_blocks;
    core_reset_assert();
    #(2.9);
    ring_reset_assert();
    #(RESET_NS - 2.9);
    core_reset_release();
    #(2.9);
    ring_reset_release();
    wait_blocks(count_before + 1);
    wait_quiet();

    // core reset in each core cycle of a configuration transfer
    note("core reset swept over a configuration transfer");
    drv_hold = in_lines;
    for (int step = 0; step < CORE_SWEEP; step++) begin
      cfg = step % 2 ? CFG_DEFAULT : CFG_ZERO;
      allow_now = allow_now | allow_of(cfg);
      ring_access(cfg, 1'b0);
      if (current_cfg[0] && accepted == count_before && step > 0)
        bench_fail("intake did not resume after a core reset with the intake enabled");
      update_then_reset(0.3 + 2.0 * core_half * step, 1'b1, 1'b0);
      allow_now   = allow_of(cfg);
      current_cfg = cfg;
      count_before = accepted;
      wait_ring(25);
    end
    ring_access(CFG_DEFAULT, 1'b1);
    ring_access(CFG_DEFAULT, 1'b0);
    allow_now   = ALLOW_0;
    current_cfg = CFG_DEFAULT;

    // ring reset across a transfer of a disabling configuration
    note("ring reset swept over a configuration transfer");
    allow_now = ALLOW_0 | ALLOW_OFF;
    ring_access(CFG_ZERO, 1'b0);
    for (int step = 0; step < RESET_SWEEP; step++) begin
      update_then_reset(0.3 + 2.5 * step, 1'b0, 1'b1);
      wait_ring(20);
    end
    ring_access(CFG_DEFAULT, 1'b1);
    allow_now   = ALLOW_0;
    current_cfg = CFG_DEFAULT;
    ring_access(CFG_DEFAULT, 1'b0);

    // two whole blocks after it all
    wait_blocks(total_blocks + 2);
    drv_hold = ((drv_pos + BLOCK_BEATS - 1) / BLOCK_BEATS) * BLOCK_BEATS;
    check_status_quiet();

    // ring reset with the core held in reset, so no status transfer
    // reaches the ring and its status reads zero
    note("ring reset with the core held in reset");
    core_reset_assert();
    wait_ring(4);
    ring_reset_assert();
    #(RESET_NS);
    ring_reset_release();
    if (!status_zero) bench_fail("ring reset released too early to check the status");

    // the segment shifts again from edge 4 of the release
    wait_ring(4);
    ring_access(CFG_DEFAULT, 1'b1);
    ring_access(CFG_DEFAULT, 1'b0);
    core_reset_release();
    wait_quiet();

    // core reset in test mode, where the pin acts without the synchronizer.
    // out_ready stays low through the release window, as the marker may come
    // sooner than from a synchronized release.
    note("core reset with scan_mode at 1");
    @(negedge core_clk);
    scan_mode = 1'b1;
    count_before = markers_seen;
    core_reset_assert();
    #(RESET_NS);
    stall_left = 12;
    core_reset_release();
    for (int wait_cycles = 0; wait_cycles < 400 && markers_seen == count_before; wait_cycles++)
      @(negedge core_clk);
    if (markers_seen == count_before) bench_fail("no reset marker after a core reset in test mode");
    @(negedge core_clk);
    scan_mode = 1'b0;

    // a functional reset and one more block
    pulse_core_reset();
    if (drv_pos + BLOCK_BEATS > in_lines) bench_fail("resets case has no block left after test mode");
    drv_hold = drv_pos + BLOCK_BEATS;
    wait_blocks(total_blocks + 1);
    check_status_quiet();
  endtask

  // ================================================================
  // Main
  // ================================================================

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("cases=%s", case_dir)) note({"cases from ", case_dir});
    slot_name[0]   = "none";
    slot_name[1]   = "none";
    slot_config[0] = 13'h1fff;
    slot_config[1] = 13'h1fff;
    cur_match[0]   = 1'b0;
    cur_match[1]   = 1'b0;
    note($sformatf("test %s seed %0d core_clk %0.3f ns", test, seed, 2.0 * core_half));
    case (test)
      "workload": run_workload();
      "worst":    run_stream("worst", "block_cycles_worst");
      "random":   run_stream("random", "block_cycles_random");
      "mixed":    run_stream("mixed", "");
      "stalls":   run_stalls(seed);
      "directed": run_directed();
      "framing":  run_framing();
      "ring":     run_ring();
      "resets":   run_resets();
      default:    bench_fail({"unknown test ", test});
    endcase

    // nothing outstanding at the end
    wait_core(20);
    if (cur_active || exp_block.size() > 0 || marker_due)
      bench_fail("blocks or a reset marker still outstanding at the end");
    note($sformatf("%0d blocks, %0d markers, %0d block beats, %0d status reads checked",
                   total_blocks, markers_seen, total_beats, status_reads));
    if (enc_tb_store::present)
      note($sformatf("%0d count passes and %0d code passes checked at the table store",
                     count_passes, code_passes));
    else
      note("table store writes not checked: no probe is bound in the design");
`ifdef ENC_TB_STORE_PROBE
    if (!enc_tb_store::present) bench_fail("the table store probe found no enc_table_store to bind to");
`endif
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(RUN_LIMIT_NS);
    bench_fail($sformatf("watchdog: run longer than %0.0f ns", RUN_LIMIT_NS));
  end

endmodule

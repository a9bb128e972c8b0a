// ==================================================================
// enc_packer.sv : bit packer, output register and skid buffer
// ==================================================================

module enc_packer #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        chunk_valid,
  input  logic [23:0] chunk_data,
  input  logic [4:0]  chunk_length,
  input  logic        chunk_end,
  output logic        chunk_taken,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        block_done,
  output logic [15:0] block_beats,
  output logic        packer_busy
);

  localparam int          POINTER_WIDTH = $clog2(DEPTH);
  localparam int          COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam logic [63:0] RESET_MARKER  = 64'h8000_0000_0000_0000;

  // Chunk queue
  logic [23:0]              entry_data     [DEPTH];
  logic [5:0]               entry_position [DEPTH];
  logic [DEPTH-1:0]         entry_beat;
  logic [DEPTH-1:0]         entry_end;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   occupancy;
  logic [5:0]               write_position;
  logic [6:0]               position_sum;
  logic                     write_beat;

  // Shift and merge stages
  logic        shift_valid;
  logic [23:0] shift_data;
  logic [5:0]  shift_position;
  logic        shift_beat;
  logic        shift_end;
  logic        merge_valid;
  logic [86:0] merge_bits;
  logic        merge_beat;
  logic        merge_end;
  logic [63:0] partial;
  logic [63:0] merged;
  logic        marker_pending;

  // Output register (slot 0) and skid buffer (slots 1 and 2)
  logic [2:0]  slot_valid;
  logic [63:0] slot_data [3];
  logic [2:0]  slot_last;
  logic        push_valid;
  logic [63:0] push_data;
  logic        push_last;
  logic        take;
  logic [2:0]  fill_slot;
  logic [2:0]  beats_reserved;
  logic [15:0] beat_count;

  // ------------------------------------------------------------------
  // Chunk queue
  // ------------------------------------------------------------------

  // Each chunk gets its bit position in the beat when it is queued, and
  // a flag for whether it completes a beat.
  assign position_sum = {1'b0, write_position} + {2'd0, chunk_length};
  assign write_beat   = position_sum[6] | chunk_end;

  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      entry_data[write_pointer]     <= chunk_data;
      entry_position[write_pointer] <= write_position;
      entry_beat[write_pointer]     <= write_beat;
      entry_end[write_pointer]      <= chunk_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_position <= '0;
    end else if (chunk_valid) begin
      write_position <= chunk_end ? 6'd0 : position_sum[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (chunk_valid) begin
      write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (chunk_taken) begin
      read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + COUNT_WIDTH'(chunk_valid) - COUNT_WIDTH'(chunk_taken);
    end
  end

  // A chunk that completes a beat leaves the queue only when the output
  // slots can hold every beat already on its way, so out_ready never
  // has to reach back into the packer.
  assign beats_reserved = 3'(slot_valid[0])
                        + 3'(slot_valid[1])
                        + 3'(slot_valid[2])
                        + 3'(shift_valid & shift_beat)
                        + 3'(merge_valid & merge_beat);

  assign chunk_taken = (occupancy != '0)
                     & ~marker_pending
                     & (~entry_beat[read_pointer] | (beats_reserved < 3'd3));

  // ------------------------------------------------------------------
  // Shift stage
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= chunk_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_taken) begin
      shift_data     <= entry_data[read_pointer];
      shift_position <= entry_position[read_pointer];
      shift_beat     <= entry_beat[read_pointer];
      shift_end      <= entry_end[read_pointer];
    end
  end

  // ------------------------------------------------------------------
  // Merge stage
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      merge_bits <= {63'd0, shift_data} << shift_position;
      merge_beat <= shift_beat;
      merge_end  <= shift_end;
    end
  end

  assign merged = partial | merge_bits[63:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= '0;
    end else if (merge_valid) begin
      if (merge_end) begin
        partial <= '0;
      end else if (merge_beat) begin
        partial <= {41'd0, merge_bits[86:64]};
      end else begin
        partial <= merged;
      end
    end
  end

  // Reset marker, first beat after every reset
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_pending <= 1'b1;
    end else begin
      marker_pending <= 1'b0;
    end
  end

  assign push_valid = marker_pending | (merge_valid & merge_beat);
  assign push_data  = marker_pending ? RESET_MARKER : merged;
  assign push_last  = marker_pending | merge_end;

  // ------------------------------------------------------------------
  // Output register and skid buffer
  // ------------------------------------------------------------------

  assign take = slot_valid[0] & out_ready;

  // A new beat goes behind the last beat that stays
  always_comb begin
    if (take) begin
      fill_slot[0] = push_valid & slot_valid[0] & ~slot_valid[1];
      fill_slot[1] = push_valid & slot_valid[1] & ~slot_valid[2];
      fill_slot[2] = push_valid & slot_valid[2];
    end else begin
      fill_slot[0] = push_valid & ~slot_valid[0];
      fill_slot[1] = push_valid & slot_valid[0] & ~slot_valid[1];
      fill_slot[2] = push_valid & slot_valid[1] & ~slot_valid[2];
    end
  end

  // The valid bits drop on the edge on which the domain enters reset
  always_ff @(posedge clk) begin
    if (rst | rst_next) begin
      slot_valid <= '0;
    end else if (take) begin
      slot_valid[0] <= slot_valid[1] | fill_slot[0];
      slot_valid[1] <= slot_valid[2] | fill_slot[1];
      slot_valid[2] <= fill_slot[2];
    end else begin
      slot_valid <= slot_valid | fill_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_data[0] <= '0;
      slot_last[0] <= 1'b0;
    end else if (take & slot_valid[1]) begin
      slot_data[0] <= slot_data[1];
      slot_last[0] <= slot_last[1];
    end else if (fill_slot[0]) begin
      slot_data[0] <= push_data;
      slot_last[0] <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take & slot_valid[2]) begin
      slot_data[1] <= slot_data[2];
      slot_last[1] <= slot_last[2];
    end else if (fill_slot[1]) begin
      slot_data[1] <= push_data;
      slot_last[1] <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_slot[2]) begin
      slot_data[2] <= push_data;
      slot_last[2] <= push_last;
    end
  end

  assign out_valid = slot_valid[0];
  assign out_data  = slot_data[0];
  assign out_last  = slot_last[0];

  // ------------------------------------------------------------------
  // Block completion
  // ------------------------------------------------------------------

  // Bit 63 of a last beat tells the reset marker from a block end
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count  <= '0;
      block_done  <= 1'b0;
      block_beats <= '0;
    end else begin
      block_done <= take & slot_last[0] & ~slot_data[0][63];
      if (take & slot_last[0]) begin
        beat_count <= '0;
      end else if (take) begin
        beat_count <= beat_count + 16'd1;
      end
      if (take & slot_last[0] & ~slot_data[0][63]) begin
        block_beats <= beat_count + 16'd1;
      end
    end
  end

  assign packer_busy = (occupancy != '0) | shift_valid | merge_valid | (slot_valid != '0);

endmodule

// Slot allocator and tile state

module tamarack_zc_allocator
  import tamarack_zc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,

  // S1 issue
  input  logic         issue_valid,
  input  logic [1:0]   issue_op,
  input  logic [4:0]   issue_slot,
  input  logic [2:0]   issue_block,
  input  logic [7:0]   issue_mask,

  // selector store read data in S2
  input  logic [63:0]  selector_read_data,

  // matcher results in S5
  input  logic         match_valid,
  input  logic [7:0]   match_incoming,
  input  logic [7:0]   match_slot0,
  input  logic [7:0]   match_slot1,
  input  logic [191:0] match_depth,
  input  logic [87:0]  match_plane,

  // configuration
  input  logic [23:0]  clear_depth,
  output logic         config_valid,
  output logic [7:0]   plane_samples,

  // tile state of an evict in S5
  output logic         state_valid,
  output logic         state_open,
  output logic [7:0]   state_written,
  output logic [7:0]   state_clear_ref,
  output logic [7:0]   state_slot0_ref,
  output logic [7:0]   state_slot1_ref,
  output logic [7:0]   state_raw_ref,
  output logic [23:0]  state_clear_depth,

  // evict format in the S6 cycle after the evict
  input  logic         format_valid,
  input  logic [2:0]   format,

  // S6 write-back
  output logic         writeback_valid,
  output logic [4:0]   writeback_slot,
  output logic [2:0]   writeback_block,
  output logic [7:0]   writeback_mask,
  output logic [191:0] writeback_samples,
  output logic [15:0]  writeback_selectors,
  output logic         writeback_plane_valid,
  output logic         writeback_plane_slot,
  output logic [87:0]  writeback_plane,

  // store write ports
  output logic [5:0]   sample_write_enable,
  output logic [6:0]   sample_write_address,
  output logic [191:0] sample_write_mask,
  output logic [2:0]   plane_write_enable,
  output logic [5:0]   plane_write_address,
  output logic [191:0] plane_write_data,
  output logic [191:0] plane_write_mask,
  output logic         selector_write_enable,
  output logic [5:0]   selector_write_address,
  output logic [63:0]  selector_write_data,
  output logic [63:0]  selector_write_mask,

  // status port
  output logic         st_valid,
  output logic [4:0]   st_slot,
  output logic [2:0]   st_code
);

  localparam int LAST = MATCH_LATENCY;

  // Overlay a write's selectors on a block's selectors
  function automatic logic [15:0] overlay(logic [15:0] selectors, logic [7:0] mask, logic [15:0] update);
    logic [15:0] merged;
    for (int i = 0; i < SAMPLES; i++) begin
      merged[2*i +: 2] = mask[i] ? update[2*i +: 2] : selectors[2*i +: 2];
    end
    return merged;
  endfunction

  // Derive the status code from the sources in use
  function automatic logic [2:0] status_code(logic clear_used, logic slot0_used, logic slot1_used, logic raw_used);
    if (raw_used || (clear_used && slot0_used && slot1_used)) begin
      return STATUS_OPEN;
    end
    if ((clear_used && slot0_used) || (clear_used && slot1_used) || (slot0_used && slot1_used)) begin
      return STATUS_TWO_SOURCES;
    end
    return STATUS_ONE_SOURCE;
  endfunction

  // control pipeline, stage k holds the packet k cycles after S1
  logic [LAST:1] stage_valid;
  logic [1:0]    stage_op [1:LAST];
  logic [4:0]    stage_slot [1:LAST];
  logic [2:0]    stage_block [1:LAST];
  logic [7:0]    stage_mask [1:LAST];
  logic [LAST:1] stage_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage_op[1] <= issue_op;
      stage_slot[1] <= issue_slot;
      stage_block[1] <= issue_block;
      stage_mask[1] <= issue_mask;
    end
    for (int k = 1; k < LAST; k++) begin
      if (stage_valid[k]) begin
        stage_op[k + 1] <= stage_op[k];
        stage_slot[k + 1] <= stage_slot[k];
        stage_block[k + 1] <= stage_block[k];
        stage_mask[k + 1] <= stage_mask[k];
      end
    end
  end

  for (genvar k = 1; k <= LAST; k++) begin : gen_stage_write
    assign stage_write[k] = stage_valid[k] && stage_op[k] == OP_WRITE;
  end

  // samples of the S6 write that land on each packet's block before S5
  logic [7:0] issue_hit;
  logic [7:0] stage_hit [1:LAST-1];

  assign issue_hit = (writeback_valid && writeback_slot == issue_slot && writeback_block == issue_block) ? writeback_mask : '0;

  for (genvar k = 1; k < LAST; k++) begin : gen_stage_hit
    assign stage_hit[k] = (writeback_valid && writeback_slot == stage_slot[k] && writeback_block == stage_block[k]) ? writeback_mask : '0;
  end

  // Selector word of a write. The read in S1 shares its edge with the S6 write
  // of that cycle, which the macro returns as unknown bits, so that write is
  // kept with the packet and laid over the read data in S2. Every later S6
  // write to the same block is laid over it on its way to S5.
  logic [7:0]  early_mask;
  logic [15:0] early_selectors;
  logic [15:0] read_selectors;
  logic [15:0] stage_selectors [2:LAST];

  always_ff @(posedge clk) begin
    if (issue_valid && issue_op == OP_WRITE) begin
      early_mask <= issue_hit;
      early_selectors <= writeback_selectors;
    end
  end

  // pick the block's two rows from the word
  assign read_selectors[7:0] = selector_read_data[{stage_block[1][1], 1'b0, stage_block[1][0], 3'b000} +: 8];
  assign read_selectors[15:8] = selector_read_data[{stage_block[1][1], 1'b1, stage_block[1][0], 3'b000} +: 8];

  always_ff @(posedge clk) begin
    if (stage_write[1]) begin
      stage_selectors[2] <= overlay(overlay(read_selectors, early_mask, early_selectors), stage_hit[1], writeback_selectors);
    end
    for (int k = 2; k < LAST; k++) begin
      if (stage_write[k]) begin
        stage_selectors[k + 1] <= overlay(stage_selectors[k], stage_hit[k], writeback_selectors);
      end
    end
  end

  // S5 packet
  logic        s5_valid;
  logic [1:0]  s5_op;
  logic [4:0]  s5_slot;
  logic [2:0]  s5_block;
  logic [7:0]  s5_mask;
  logic        s5_write;
  logic        s5_clear;
  logic [7:0]  block_bit;

  assign s5_valid = stage_valid[LAST];
  assign s5_op = stage_op[LAST];
  assign s5_slot = stage_slot[LAST];
  assign s5_block = stage_block[LAST];
  assign s5_mask = stage_mask[LAST];
  assign s5_write = s5_valid && s5_op == OP_WRITE;
  assign s5_clear = s5_valid && s5_op == OP_CLEAR;
  assign block_bit = 8'b1 << s5_block;

  assign config_valid = s5_valid && s5_op == OP_CONFIG;

  // tile state
  logic [SLOTS-1:0] tile_open;
  logic [7:0]       tile_written [SLOTS];
  logic [7:0]       tile_clear_ref [SLOTS];
  logic [7:0]       tile_slot0_ref [SLOTS];
  logic [7:0]       tile_slot1_ref [SLOTS];
  logic [7:0]       tile_raw_ref [SLOTS];
  logic [23:0]      tile_clear_depth [SLOTS];

  assign state_valid = s5_valid && s5_op == OP_EVICT;

  // open an empty slot at CLEAR_DEPTH
  logic [7:0]  base_written;
  logic [7:0]  base_clear_ref;
  logic [7:0]  base_slot0_ref;
  logic [7:0]  base_slot1_ref;
  logic [7:0]  base_raw_ref;
  logic [23:0] base_clear_depth;

  assign base_written = state_open ? state_written : '0;
  assign base_clear_ref = state_open ? state_clear_ref : '1;
  assign base_slot0_ref = state_open ? state_slot0_ref : '0;
  assign base_slot1_ref = state_open ? state_slot1_ref : '0;
  assign base_raw_ref = state_open ? state_raw_ref : '0;
  assign base_clear_depth = state_open ? state_clear_depth : clear_depth;

  // Find in S4 whether the packet in S5 writes the same block, which it does in S6
  // during this packet's S5
  logic       same_block_write;
  logic [7:0] s5_hit;

  always_ff @(posedge clk) begin
    if (stage_valid[LAST - 1]) begin
      same_block_write <= s5_write && s5_slot == stage_slot[LAST - 1] && s5_block == stage_block[LAST - 1];
    end
  end

  assign s5_hit = same_block_write ? writeback_mask : '0;

  // old selectors of the block, all clear before its first write
  logic        first_write;
  logic [15:0] old_selectors;

  assign first_write = !(|(base_written & block_bit));
  assign old_selectors = first_write ? '1 : overlay(stage_selectors[LAST], s5_hit, writeback_selectors);

  // recent-plane window, entry 0 the newest packet
  logic [RECENT_WINDOW-1:0] recent_fill;
  logic [4:0]               recent_slot [RECENT_WINDOW];
  logic                     recent_plane_slot [RECENT_WINDOW];
  logic [87:0]              recent_plane [RECENT_WINDOW];
  logic [1:0]               recent;
  logic [1:0]               recent_equal;

  // find the newest fill of each plane slot of the tile
  always_comb begin
    recent = '0;
    recent_equal = '0;
    for (int k = RECENT_WINDOW - 1; k >= 0; k--) begin
      for (int p = 0; p < 2; p++) begin
        if (recent_fill[k] && recent_slot[k] == s5_slot && recent_plane_slot[k] == p[0]) begin
          recent[p] = 1'b1;
          recent_equal[p] = recent_plane[k] == match_plane;
        end
      end
    end
  end

  // choose each sample's selector, incoming plane pending
  logic [1:0]  holds;
  logic [7:0]  stored0;
  logic [7:0]  stored1;
  logic [7:0]  pending;
  logic [15:0] chosen;
  logic [3:0]  kept_uses;

  assign holds[0] = |base_slot0_ref;
  assign holds[1] = |base_slot1_ref;

  always_comb begin
    kept_uses = '0;
    for (int i = 0; i < SAMPLES; i++) begin
      stored0[i] = holds[0] && (recent[0] ? recent_equal[0] && match_incoming[i] : match_slot0[i]);
      stored1[i] = holds[1] && (recent[1] ? recent_equal[1] && match_incoming[i] : match_slot1[i]);
      pending[i] = s5_mask[i] && !stored0[i] && !stored1[i] && match_incoming[i];
      if (!s5_mask[i]) begin
        chosen[2*i +: 2] = old_selectors[2*i +: 2];
      end else if (stored0[i]) begin
        chosen[2*i +: 2] = SELECT_SLOT0;
      end else if (stored1[i]) begin
        chosen[2*i +: 2] = SELECT_SLOT1;
      end else begin
        chosen[2*i +: 2] = SELECT_RAW;
      end
      if (!pending[i]) begin
        kept_uses[chosen[2*i +: 2]] = 1'b1;
      end
    end
  end

  // give the incoming plane a slot that is free once this block is counted
  logic [7:0]  other_clear_ref;
  logic [7:0]  other_slot0_ref;
  logic [7:0]  other_slot1_ref;
  logic [7:0]  other_raw_ref;
  logic        free0;
  logic        free1;
  logic        fill;
  logic        fill_slot;
  logic [15:0] selectors;

  assign other_clear_ref = base_clear_ref & ~block_bit;
  assign other_slot0_ref = base_slot0_ref & ~block_bit;
  assign other_slot1_ref = base_slot1_ref & ~block_bit;
  assign other_raw_ref = base_raw_ref & ~block_bit;
  assign free0 = !(|other_slot0_ref) && !kept_uses[SELECT_SLOT0];
  assign free1 = !(|other_slot1_ref) && !kept_uses[SELECT_SLOT1];
  assign fill = s5_write && (|pending) && (free0 || free1);
  assign fill_slot = !free0;

  always_comb begin
    for (int i = 0; i < SAMPLES; i++) begin
      selectors[2*i +: 2] = (pending[i] && fill) ? {1'b0, fill_slot} : chosen[2*i +: 2];
    end
  end

  // Find the selectors left in the block. These come from the kept samples and
  // the fill rather than from the final selectors, to keep the S5 path short.
  logic [3:0] uses;

  assign uses[SELECT_SLOT0] = kept_uses[SELECT_SLOT0] || (fill && !fill_slot);
  assign uses[SELECT_SLOT1] = kept_uses[SELECT_SLOT1] || (fill && fill_slot);
  assign uses[SELECT_RAW] = kept_uses[SELECT_RAW] || ((|pending) && !fill);
  assign uses[SELECT_CLEAR] = kept_uses[SELECT_CLEAR];

  // update the reference masks
  logic [7:0] next_clear_ref;
  logic [7:0] next_slot0_ref;
  logic [7:0] next_slot1_ref;
  logic [7:0] next_raw_ref;
  logic [3:0] used;

  assign next_clear_ref = other_clear_ref | (uses[SELECT_CLEAR] ? block_bit : '0);
  assign next_slot0_ref = other_slot0_ref | (uses[SELECT_SLOT0] ? block_bit : '0);
  assign next_slot1_ref = other_slot1_ref | (uses[SELECT_SLOT1] ? block_bit : '0);
  assign next_raw_ref = other_raw_ref | (uses[SELECT_RAW] ? block_bit : '0);

  // sources of the tile for its status, a clear leaving only the clear depth
  assign used[SELECT_CLEAR] = s5_clear || (|other_clear_ref) || uses[SELECT_CLEAR];
  assign used[SELECT_SLOT0] = !s5_clear && ((|other_slot0_ref) || uses[SELECT_SLOT0]);
  assign used[SELECT_SLOT1] = !s5_clear && ((|other_slot1_ref) || uses[SELECT_SLOT1]);
  assign used[SELECT_RAW] = !s5_clear && ((|other_raw_ref) || uses[SELECT_RAW]);

  // new tile state, a clear leaving only the clear depth
  logic        open_load;
  logic        tile_load;
  logic        update_open;
  logic [7:0]  update_written;
  logic [7:0]  update_clear_ref;
  logic [7:0]  update_slot0_ref;
  logic [7:0]  update_slot1_ref;
  logic [7:0]  update_raw_ref;
  logic [23:0] update_clear_depth;

  assign open_load = s5_valid && s5_op != OP_CONFIG;
  assign tile_load = s5_write || s5_clear;
  assign update_open = s5_op != OP_EVICT;
  assign update_written = s5_clear ? '0 : base_written | block_bit;
  assign update_clear_ref = s5_clear ? '1 : next_clear_ref;
  assign update_slot0_ref = s5_clear ? '0 : next_slot0_ref;
  assign update_slot1_ref = s5_clear ? '0 : next_slot1_ref;
  assign update_raw_ref = s5_clear ? '0 : next_raw_ref;
  assign update_clear_depth = s5_clear ? match_depth[23:0] : base_clear_depth;

  // Shift the window on every packet. A plane moves only with a fill, because
  // an entry's plane is read only while its fill bit is set.
  always_ff @(posedge clk) begin
    if (reset || s5_valid) begin
      recent_fill <= reset ? '0 : {recent_fill[RECENT_WINDOW-2:0], fill};
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      recent_slot[0] <= s5_slot;
      recent_plane_slot[0] <= fill_slot;
      for (int k = 1; k < RECENT_WINDOW; k++) begin
        recent_slot[k] <= recent_slot[k - 1];
        recent_plane_slot[k] <= recent_plane_slot[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      recent_plane[0] <= match_plane;
    end
    for (int k = 1; k < RECENT_WINDOW; k++) begin
      if (s5_valid && recent_fill[k - 1]) begin
        recent_plane[k] <= recent_plane[k - 1];
      end
    end
  end

  // S6 registers
  logic        s6_valid;
  logic [1:0]  s6_op;
  logic [3:0]  s6_used;

  always_ff @(posedge clk) begin
    s6_valid <= s5_valid && !reset;
  end

  // An evict's slot and operation stay here through the bubble's S6.
  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_op <= s5_op;
      writeback_slot <= s5_slot;
      writeback_block <= s5_block;
      s6_used <= used;
    end
  end

  // Hold the update for S6, which writes it into the slot
  logic [SLOTS-1:0] tile_select;
  logic             s6_open_load;
  logic             s6_tile_load;
  logic             s6_open;
  logic [7:0]       s6_written;
  logic [7:0]       s6_clear_ref;
  logic [7:0]       s6_slot0_ref;
  logic [7:0]       s6_slot1_ref;
  logic [7:0]       s6_raw_ref;
  logic [23:0]      s6_clear_depth;

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      tile_select <= SLOTS'(1) << s5_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (open_load) begin
      s6_open <= update_open;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_load) begin
      s6_written <= update_written;
      s6_clear_ref <= update_clear_ref;
      s6_slot0_ref <= update_slot0_ref;
      s6_slot1_ref <= update_slot1_ref;
      s6_raw_ref <= update_raw_ref;
      s6_clear_depth <= update_clear_depth;
    end
  end

  assign s6_open_load = s6_valid && s6_op != OP_CONFIG;
  assign s6_tile_load = s6_valid && (s6_op == OP_WRITE || s6_op == OP_CLEAR);

  // write the tile state
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset || (s6_open_load && tile_select[s])) begin
        tile_open[s] <= !reset && s6_open;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (s6_tile_load && tile_select[s]) begin
        tile_written[s] <= s6_written;
        tile_clear_ref[s] <= s6_clear_ref;
        tile_slot0_ref[s] <= s6_slot0_ref;
        tile_slot1_ref[s] <= s6_slot1_ref;
        tile_raw_ref[s] <= s6_raw_ref;
        tile_clear_depth[s] <= s6_clear_depth;
      end
    end
  end

  // Read the slot of the packet in S4, so that S5 starts from flip-flops. The
  // registers miss the updates of the packets in S5 and S6, which write the
  // slot at the end of this cycle and the next, so those are taken first.
  logic [4:0] read_slot;
  logic       s5_open_hit;
  logic       s5_state_hit;
  logic       s6_open_hit;
  logic       s6_state_hit;

  assign read_slot = stage_slot[LAST - 1];
  assign s5_open_hit = open_load && s5_slot == read_slot;
  assign s5_state_hit = tile_load && s5_slot == read_slot;
  assign s6_open_hit = s6_open_load && writeback_slot == read_slot;
  assign s6_state_hit = s6_tile_load && writeback_slot == read_slot;

  always_ff @(posedge clk) begin
    if (stage_valid[LAST - 1]) begin
      if (s5_open_hit) begin
        state_open <= update_open;
      end else if (s6_open_hit) begin
        state_open <= s6_open;
      end else begin
        state_open <= tile_open[read_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[LAST - 1]) begin
      if (s5_state_hit) begin
        state_written <= update_written;
        state_clear_ref <= update_clear_ref;
        state_slot0_ref <= update_slot0_ref;
        state_slot1_ref <= update_slot1_ref;
        state_raw_ref <= update_raw_ref;
        state_clear_depth <= update_clear_depth;
      end else if (s6_state_hit) begin
        state_written <= s6_written;
        state_clear_ref <= s6_clear_ref;
        state_slot0_ref <= s6_slot0_ref;
        state_slot1_ref <= s6_slot1_ref;
        state_raw_ref <= s6_raw_ref;
        state_clear_depth <= s6_clear_depth;
      end else begin
        state_written <= tile_written[read_slot];
        state_clear_ref <= tile_clear_ref[read_slot];
        state_slot0_ref <= tile_slot0_ref[read_slot];
        state_slot1_ref <= tile_slot1_ref[read_slot];
        state_raw_ref <= tile_raw_ref[read_slot];
        state_clear_depth <= tile_clear_depth[read_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s5_write) begin
      writeback_mask <= first_write ? '1 : s5_mask;
      writeback_selectors <= selectors;
      for (int i = 0; i < SAMPLES; i++) begin
        writeback_samples[24*i +: 24] <= s5_mask[i] ? match_depth[24*i +: 24] : base_clear_depth;
      end
    end
  end

  assign writeback_valid = s6_valid && s6_op == OP_WRITE;
  assign writeback_plane_valid = writeback_valid && recent_fill[0];
  assign writeback_plane_slot = recent_plane_slot[0];
  assign writeback_plane = recent_plane[0];

  // covered samples on a plane, for the counters
  for (genvar i = 0; i < SAMPLES; i++) begin : gen_plane_sample
    assign plane_samples[i] = writeback_valid && writeback_mask[i] && !writeback_selectors[2*i + 1];
  end

  // sample store write, one block
  for (genvar i = 0; i < SAMPLES; i++) begin : gen_sample_mask
    assign sample_write_mask[24*i +: 24] = {24{writeback_mask[i]}};
  end

  for (genvar m = 0; m < 6; m++) begin : gen_sample_enable
    assign sample_write_enable[m] = writeback_valid && writeback_block[0] == 1'(m / 3) && |sample_write_mask[64*(m % 3) +: 64];
  end

  assign sample_write_address = {writeback_slot, writeback_block[2:1]};

  // Selector store write. The data repeats the block's rows at every position
  // of the word, and the mask picks the block's own.
  assign selector_write_enable = writeback_valid && |writeback_mask;
  assign selector_write_address = {writeback_slot, writeback_block[2]};
  assign selector_write_data = {2{{2{writeback_selectors[15:8]}}, {2{writeback_selectors[7:0]}}}};

  for (genvar p = 0; p < 8; p++) begin : gen_selector_mask
    for (genvar j = 0; j < 4; j++) begin : gen_sample
      assign selector_write_mask[8*p + 2*j +: 2] = {2{writeback_mask[4*((p / 2) % 2) + j]
                                                      && writeback_block[1] == 1'(p / 4)
                                                      && writeback_block[0] == 1'(p % 2)}};
    end
  end

  // plane store write, one plane slot
  assign plane_write_address = {1'b0, writeback_slot};
  assign plane_write_data = {16'b0, writeback_plane, writeback_plane};
  assign plane_write_mask = {16'b0, {88{writeback_plane_slot}}, {88{!writeback_plane_slot}}};

  for (genvar m = 0; m < 3; m++) begin : gen_plane_enable
    assign plane_write_enable[m] = writeback_plane_valid && |plane_write_mask[64*m +: 64];
  end

  // status register at the east edge
  logic st_valid_register;
  logic status_valid;
  logic [2:0] evict_code;

  assign status_valid = (s6_valid && (s6_op == OP_WRITE || s6_op == OP_CLEAR)) || format_valid;

  // Report an evict that found its slot empty with a code of its own, so that
  // the status cache can tell the fault from an ordinary empty slot
  assign evict_code = (format == STATUS_EMPTY) ? STATUS_EVICT_EMPTY : format;

  always_ff @(posedge clk) begin
    st_valid_register <= status_valid && !reset && !port_reset;
    st_slot <= writeback_slot;
    st_code <= format_valid ? evict_code : status_code(s6_used[SELECT_CLEAR], s6_used[SELECT_SLOT0], s6_used[SELECT_SLOT1], s6_used[SELECT_RAW]);
  end

  assign st_valid = st_valid_register && !port_reset;

  // Checks. Each is off while reset is high, and passes at an edge that
  // samples reset high: the values sampled there are from before the reset
  // acted at that edge.

  // matcher and control pipeline in step
  match_aligned: assert property (@(posedge clk) disable iff (reset !== 1'b0) reset || match_valid == s5_valid);

  // S5 sees the slot as it stands after the S6 write of the packet ahead
  state_open_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    reset || !s5_valid || state_open == ((s6_open_load && writeback_slot == s5_slot) ? s6_open : tile_open[s5_slot]));

  state_ahead_read: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    reset || !(s5_valid && s6_tile_load && writeback_slot == s5_slot)
    || {state_written, state_clear_ref, state_slot0_ref, state_slot1_ref, state_raw_ref, state_clear_depth}
       == {s6_written, s6_clear_ref, s6_slot0_ref, s6_slot1_ref, s6_raw_ref, s6_clear_depth});

  // an evict's format arrives while its slot is still held
  format_in_bubble: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    reset || !format_valid || (!s6_valid && s6_op == OP_EVICT));

endmodule

// Input decoder

module tamarack_zc_decoder
  import tamarack_zc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,

  // depth-write port
  input  logic         dw_valid,
  output logic         dw_ready,
  input  logic [1:0]   dw_op,
  input  logic [4:0]   dw_slot,
  input  logic [2:0]   dw_block,
  input  logic [7:0]   dw_mask,
  input  logic [191:0] dw_depth,
  input  logic [31:0]  dw_plane_z,
  input  logic [27:0]  dw_plane_dx,
  input  logic [27:0]  dw_plane_dy,

  // eviction path drained
  input  logic         evictor_idle,
  input  logic         packer_empty,

  // S1 issue
  output logic         issue_valid,
  output logic [1:0]   issue_op,
  output logic [4:0]   issue_slot,
  output logic [2:0]   issue_block,
  output logic [7:0]   issue_mask,
  output logic [191:0] issue_depth,
  output logic [87:0]  issue_plane,
  output logic         start,

  // store reads
  output logic         plane_read_enable,
  output logic [5:0]   plane_read_address,
  output logic         selector_read_enable,
  output logic [5:0]   selector_read_address,

  // port stalls
  output logic         stall_event
);

  // With four lanes a write takes two S1 cycles.
  localparam bit WRITE_GAP = (LANES == 4);

  // An evict's status leaves in the bubble's S6, which comes a cycle later when
  // the match takes five cycles. dw_ready then stays low one more cycle after
  // the evict's S1, so that the status still leaves within six edges of
  // dw_ready rising.
  localparam bit EVICT_GAP = (MATCH_LATENCY > 4);

  // cycles from S1 to a reply reaching the packer
  localparam int REPLY_DELAY = MATCH_LATENCY + 1;

  logic ready;
  logic accept;
  logic packet_valid;
  logic ordered;
  logic drained;
  logic gap_after_accept;
  logic waiting;
  logic stall_sample;
  logic evict_bubble;
  logic [REPLY_DELAY:1] reply_on_way;

  // accept at the port
  assign dw_ready = ready && !port_reset;
  assign accept = dw_valid && dw_ready;

  // S0 input register
  always_ff @(posedge clk) begin
    if (accept) begin
      issue_op <= dw_op;
      issue_slot <= dw_slot;
      issue_block <= dw_block;
      issue_mask <= dw_mask;
      issue_depth <= dw_depth;
      issue_plane <= {dw_plane_dy, dw_plane_dx, dw_plane_z};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || port_reset || accept || issue_valid) begin
      packet_valid <= accept && !reset;
    end
  end

  // Hold an evict until the evictor is free. A reply is sent from S6 and must
  // find the packer's atom buffer empty, so a configuration packet also waits
  // for that buffer and for the reply of the one before it.
  assign ordered = issue_op[1];
  assign drained = evictor_idle && (issue_op == OP_EVICT || (packer_empty && !(|reply_on_way)));
  assign issue_valid = packet_valid && !port_reset && (!ordered || drained);
  assign start = issue_valid && issue_op == OP_EVICT;

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_on_way <= '0;
    end else begin
      reply_on_way <= {reply_on_way[REPLY_DELAY-1:1], issue_valid && issue_op == OP_CONFIG};
    end
  end

  // Keep the S1 cycle after an evict empty for the second selector read
  always_ff @(posedge clk) begin
    evict_bubble <= start && !reset;
  end

  // drop dw_ready behind ordered packets, and behind writes with four lanes
  assign gap_after_accept = accept && (dw_op[1] || (WRITE_GAP && dw_op == OP_WRITE));
  assign waiting = packet_valid && ordered && !issue_valid;

  always_ff @(posedge clk) begin
    ready <= !reset && !port_reset && !gap_after_accept && !waiting && !(EVICT_GAP && start);
  end

  // store reads
  assign plane_read_enable = issue_valid && (issue_op == OP_WRITE || issue_op == OP_EVICT);
  assign plane_read_address = {1'b0, issue_slot};
  assign selector_read_enable = plane_read_enable || evict_bubble;
  assign selector_read_address = {issue_slot, evict_bubble || (issue_op == OP_WRITE && issue_block[2])};

  // A stall counts at each edge that samples rst_n high. The port is sampled at
  // that edge and qualified in the next cycle, when port_reset holds the same
  // edge's rst_n, so a stall on the edge that ends the reset is counted too.
  always_ff @(posedge clk) begin
    stall_sample <= dw_valid && !dw_ready;
    stall_event <= stall_sample && !port_reset;
  end

  // Checks. Each is off while either reset is high, and passes at an edge
  // that samples either reset high: the values sampled there are from before
  // the reset acted at that edge. Each looks back one edge, and leaves out a
  // look back at such an edge.

  // a write or clear reaches S1 at once
  accepted_moves_on: assert property (@(posedge clk) disable iff ((reset || port_reset) !== 1'b0)
    reset || port_reset || !$past(accept && !dw_op[1] && !reset && !port_reset) || issue_valid);

  // an evict or configuration packet leaves an empty S1 cycle behind it
  ordered_gap: assert property (@(posedge clk) disable iff ((reset || port_reset) !== 1'b0)
    reset || port_reset || !$past(issue_valid && ordered && !reset && !port_reset) || !issue_valid);

endmodule

// Tamarack-ZC plane matcher

module tamarack_zc_matcher
  import tamarack_zc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         issue_valid,
  input  logic         issue_write,
  input  logic [2:0]   issue_block,
  input  logic [191:0] issue_depth,
  input  logic [87:0]  issue_plane,
  input  logic [175:0] stored_planes,
  output logic         match_valid,
  output logic [7:0]   match_incoming,
  output logic [7:0]   match_slot0,
  output logic [7:0]   match_slot1,
  output logic [191:0] match_depth,
  output logic [87:0]  match_plane
);

  // Sums are kept to 34 bits, two fewer than EVAL_BITS. With z below 2^32
  // and |dx*x + dy*y| below 2^31, every value still fits exactly.
  localparam int SUM_BITS = Z_BITS + 2;
  localparam int ROUNDED_BITS = SUM_BITS - 8;
  localparam int TRIPLE_BITS = GRADIENT_BITS + 2;
  localparam int HALVES = SAMPLES / LANES;

  typedef logic signed [SUM_BITS-1:0] sum_t;
  typedef logic signed [TRIPLE_BITS-1:0] triple_t;
  typedef logic [TRIPLE_BITS-3:0] middle_t;

  // Evaluate a block row term
  function automatic sum_t row_term(logic [PLANE_BITS-1:0] plane, logic [2:0] block, logic row);
    sum_t z;
    sum_t dx;
    sum_t dy;
    sum_t dx_four;
    sum_t dy_two;
    sum_t dy_four;
    sum_t dy_one;
    z = sum_t'(plane[31:0]);
    dx = sum_t'(signed'(plane[59:32]));
    dy = sum_t'(signed'(plane[87:60]));
    dx_four = block[0] ? dx <<< 2 : sum_t'(0);
    dy_two = block[1] ? dy <<< 1 : sum_t'(0);
    dy_four = block[2] ? dy <<< 2 : sum_t'(0);
    dy_one = row ? dy : sum_t'(0);
    return z + dx_four + dy_two + dy_four + dy_one + sum_t'(128);
  endfunction

  // Triple a gradient
  // Only bits 28:1 of 3dx are kept, because its low bit and its sign are
  // those of dx.
  function automatic middle_t triple(logic [GRADIENT_BITS-1:0] gradient);
    triple_t extended;
    triple_t tripled;
    extended = triple_t'(signed'(gradient));
    tripled = (extended <<< 1) + extended;
    return tripled[TRIPLE_BITS-2:1];
  endfunction

  // Scale dx by column
  function automatic sum_t column_term(logic [GRADIENT_BITS-1:0] dx, middle_t dx_triple, int column);
    case (column)
      0: return sum_t'(0);
      1: return sum_t'(signed'(dx));
      2: return sum_t'(signed'(dx)) <<< 1;
      default: return sum_t'(triple_t'({dx[GRADIENT_BITS-1], dx_triple, dx[0]}));
    endcase
  endfunction

  // Clamp and compare a sum
  function automatic logic depth_matches(logic [ROUNDED_BITS-1:0] rounded, logic [DEPTH_BITS-1:0] depth);
    if (rounded[ROUNDED_BITS-1])
      return depth == '0;
    if (rounded[ROUNDED_BITS-2])
      return depth == '1;
    return rounded[DEPTH_BITS-1:0] == depth;
  endfunction

  // Track stage occupancy
  logic [MATCH_LATENCY:1] valid;
  logic                   second_half_s2;
  logic                   second_half_s3;
  logic                   second_half_s4;
  logic                   active_s2;
  logic                   active_s3;
  logic [HALVES-1:0]      result_load;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= {valid[MATCH_LATENCY-1:1], issue_valid};
  end

  assign match_valid = valid[MATCH_LATENCY];

  // Track second halves
  if (HALVES == 2) begin : gen_halves
    logic write_s2;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_s2 <= 1'b0;
        second_half_s2 <= 1'b0;
        second_half_s3 <= 1'b0;
        second_half_s4 <= 1'b0;
      end else begin
        write_s2 <= issue_valid && issue_write;
        second_half_s2 <= write_s2;
        second_half_s3 <= second_half_s2;
        second_half_s4 <= second_half_s3;
      end
    end

    // Load the upper results on both halves. A packet other than a write
    // has no second half and would otherwise leave them unloaded since reset.
    assign result_load = {valid[3] || second_half_s4, valid[3]};

    // Check the gap after writes. The check is off while reset is high, and
    // passes at an edge that samples reset high: the values sampled there
    // are from before the reset acted.
    write_gap: assert property (@(posedge clk) disable iff (reset !== 1'b0) reset || !(write_s2 && issue_valid));
  end else begin : gen_whole
    assign second_half_s2 = 1'b0;
    assign second_half_s3 = 1'b0;
    assign second_half_s4 = 1'b0;
    assign result_load = valid[3];
  end

  assign active_s2 = valid[1] || second_half_s2;
  assign active_s3 = valid[2] || second_half_s3;

  // Delay the plane
  logic [PLANE_BITS-1:0] plane [1:MATCH_LATENCY];

  always_ff @(posedge clk) begin
    if (issue_valid)
      plane[1] <= issue_plane;
    for (int j = 1; j < MATCH_LATENCY; j++) begin
      if (valid[j])
        plane[j + 1] <= plane[j];
    end
  end

  assign match_plane = plane[MATCH_LATENCY];

  // Evaluate incoming block terms
  logic [2:0] block_s2;
  sum_t       incoming_row_s2 [2];
  middle_t    incoming_triple_s2;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      block_s2 <= issue_block;
      incoming_row_s2[0] <= row_term(issue_plane, issue_block, 1'b0);
      incoming_row_s2[1] <= row_term(issue_plane, issue_block, 1'b1);
      incoming_triple_s2 <= triple(issue_plane[59:32]);
    end
  end

  // Evaluate stored block terms
  // These adds take the macro outputs unregistered, about 240 ps into S2,
  // and are the longest paths of the matcher.
  sum_t                     stored_row_s3 [2][2];
  logic [GRADIENT_BITS-1:0] stored_dx_s3 [2];
  middle_t                  stored_triple_s3 [2];

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      for (int s = 0; s < 2; s++) begin
        stored_row_s3[s][0] <= row_term(stored_planes[PLANE_BITS*s +: PLANE_BITS], block_s2, 1'b0);
        stored_row_s3[s][1] <= row_term(stored_planes[PLANE_BITS*s +: PLANE_BITS], block_s2, 1'b1);
        stored_dx_s3[s] <= stored_planes[PLANE_BITS*s + 32 +: GRADIENT_BITS];
        stored_triple_s3[s] <= triple(stored_planes[PLANE_BITS*s + 32 +: GRADIENT_BITS]);
      end
    end
  end

  // Build the lane slices
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    localparam int COLUMN = k % 4;
    localparam int ROW = k / 4;

    logic [DEPTH_BITS-1:0]   depth [1:MATCH_LATENCY][HALVES];
    logic [DEPTH_BITS-1:0]   compare_depth_s3;
    logic [DEPTH_BITS-1:0]   compare_depth_s4;
    sum_t                    incoming_sum;
    logic [ROUNDED_BITS-1:0] incoming_s3;
    logic                    incoming_s4;
    sum_t                    slot_sum [2];
    logic [ROUNDED_BITS-1:0] slot_s4 [2];
    logic [HALVES-1:0]       incoming_s5;
    logic [HALVES-1:0]       slot0_s5;
    logic [HALVES-1:0]       slot1_s5;

    // Delay the lane's samples
    always_ff @(posedge clk) begin
      if (issue_valid) begin
        for (int h = 0; h < HALVES; h++)
          depth[1][h] <= issue_depth[DEPTH_BITS*(k + LANES*h) +: DEPTH_BITS];
      end
      for (int j = 1; j < MATCH_LATENCY; j++) begin
        if (valid[j])
          depth[j + 1] <= depth[j];
      end
    end

    // Select the compared samples
    if (HALVES == 2) begin : gen_select
      assign compare_depth_s3 = second_half_s3 ? depth[3][1] : depth[2][0];
      assign compare_depth_s4 = second_half_s4 ? depth[4][1] : depth[3][0];
    end else begin : gen_direct
      assign compare_depth_s3 = depth[2][0];
      assign compare_depth_s4 = depth[3][0];
    end

    // Sum the incoming plane
    assign incoming_sum = (second_half_s2 ? incoming_row_s2[1] : incoming_row_s2[ROW])
                        + column_term(plane[1][59:32], incoming_triple_s2, COLUMN);

    always_ff @(posedge clk) begin
      if (active_s2)
        incoming_s3 <= incoming_sum[SUM_BITS-1:8];
    end

    // Compare the incoming plane
    always_ff @(posedge clk) begin
      if (active_s3)
        incoming_s4 <= depth_matches(incoming_s3, compare_depth_s3);
    end

    // Sum the stored planes
    for (genvar s = 0; s < 2; s++) begin : gen_slot
      assign slot_sum[s] = (second_half_s3 ? stored_row_s3[s][1] : stored_row_s3[s][ROW])
                         + column_term(stored_dx_s3[s], stored_triple_s3[s], COLUMN);
    end

    always_ff @(posedge clk) begin
      if (active_s3) begin
        slot_s4[0] <= slot_sum[0][SUM_BITS-1:8];
        slot_s4[1] <= slot_sum[1][SUM_BITS-1:8];
      end
    end

    // Compare the stored planes
    always_ff @(posedge clk) begin
      for (int h = 0; h < HALVES; h++) begin
        if (result_load[h]) begin
          incoming_s5[h] <= incoming_s4;
          slot0_s5[h] <= depth_matches(slot_s4[0], compare_depth_s4);
          slot1_s5[h] <= depth_matches(slot_s4[1], compare_depth_s4);
        end
      end
    end

    // Drive the lane's outputs
    for (genvar h = 0; h < HALVES; h++) begin : gen_sample
      localparam int SAMPLE = k + LANES*h;

      assign match_incoming[SAMPLE] = incoming_s5[h];
      assign match_slot0[SAMPLE] = slot0_s5[h];
      assign match_slot1[SAMPLE] = slot1_s5[h];
      assign match_depth[DEPTH_BITS*SAMPLE +: DEPTH_BITS] = depth[MATCH_LATENCY][h];
    end
  end

endmodule

// Tamarack-ZC evictor

module tamarack_zc_evictor
  import tamarack_zc_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic [2:0]   enables,

  // evict start
  input  logic         start,
  input  logic [4:0]   start_slot,
  input  logic [31:0]  start_tile,

  // store read data
  input  logic [191:0] plane_read_data,
  input  logic [63:0]  selector_read_data,
  output logic         sample_read_enable,
  output logic [6:0]   sample_read_address,
  input  logic [191:0] sample_read_data0,
  input  logic [191:0] sample_read_data1,

  // store writes from S6
  input  logic         writeback_valid,
  input  logic [4:0]   writeback_slot,
  input  logic [2:0]   writeback_block,
  input  logic [7:0]   writeback_mask,
  input  logic [191:0] writeback_samples,
  input  logic [15:0]  writeback_selectors,
  input  logic         writeback_plane_valid,
  input  logic         writeback_plane_slot,
  input  logic [87:0]  writeback_plane,

  // tile state from S5
  input  logic         state_valid,
  input  logic         state_open,
  input  logic [7:0]   state_written,
  input  logic [7:0]   state_clear_ref,
  input  logic [7:0]   state_slot0_ref,
  input  logic [7:0]   state_slot1_ref,
  input  logic [7:0]   state_raw_ref,
  input  logic [23:0]  state_clear_depth,

  // format to S6
  output logic         format_valid,
  output logic [2:0]   format,

  // atoms to the packer
  output logic         atom_valid,
  input  logic         atom_ready,
  output logic [255:0] atom_data,
  output logic [31:0]  atom_tile,
  output logic [2:0]   atom_index,
  output logic         atom_last,

  output logic         idle
);

  // cycles of the eviction after its S1 cycle e
  localparam int STATE_STEP = MATCH_LATENCY;
  localparam int CHOICE_STEP = MATCH_LATENCY + 1;
  localparam int FORMAT_STEP = MATCH_LATENCY + 2;

  // step[k] is high in cycle e+k of the eviction
  logic [FORMAT_STEP:1] step;
  logic       busy;
  logic       capture;
  logic [4:0] slot;
  logic [4:0] capture_slot;
  logic       writeback_hit;
  logic [7:0] block_hit;
  logic       atom_taken;
  logic       finish;

  logic        tile_open;
  logic        clear_present;
  logic        slot0_present;
  logic        slot1_present;
  logic        raw_present;
  logic [23:0] clear_depth;

  // eviction steps
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
    end else if (start || (|step)) begin
      step <= {step[FORMAT_STEP-1:1], start};
    end
  end

  assign finish = (step[CHOICE_STEP] && !tile_open) || (atom_taken && atom_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start || finish) begin
      busy <= start;
    end
  end

  assign idle = !busy;

  // evicted slot and tile address
  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
      atom_tile <= start_tile;
    end
  end

  // sample reads
  assign sample_read_enable = start || step[1] || step[2] || step[3];
  assign sample_read_address = {start ? start_slot : slot, step[2] || step[3], step[1] || step[3]};

  // Capture every S6 write to the evicted slot from cycle e until the evict's own S5.
  // The write in cycle e lands on the read edge of the plane and selector words, so the
  // slot is compared against start_slot in that cycle.
  assign capture = start || (|step[STATE_STEP:1]);
  assign capture_slot = start ? start_slot : slot;
  assign writeback_hit = writeback_valid && capture && (writeback_slot == capture_slot);

  for (genvar b = 0; b < 8; b++) begin : gen_block_hit
    assign block_hit[b] = writeback_hit && (writeback_block == b);
  end

  // tile state
  always_ff @(posedge clk) begin
    if (state_valid) begin
      tile_open <= state_open;
      clear_present <= |state_clear_ref;
      slot0_present <= |state_slot0_ref;
      slot1_present <= |state_slot1_ref;
      raw_present <= |state_raw_ref;
      clear_depth <= state_clear_depth;
    end
  end

  // column lanes
  logic [7:0][7:0][DEPTH_BITS-1:0] depth;
  logic [7:0][7:0][1:0]            selector;
  logic [7:0][7:0][6:0]            residual;
  logic [7:0]                      lane_fits;

  for (genvar x = 0; x < 8; x++) begin : gen_column
    localparam int GROUP = x / 4;
    localparam int POSITION = x % 4;

    logic [191:0]                  read_data;
    logic [1:0][DEPTH_BITS-1:0]    read_depth;
    logic [3:0][1:0]               read_selector;
    logic [7:0]                    write_enable;
    logic [1:0][DEPTH_BITS-1:0]    write_depth;
    logic [1:0][1:0]               write_selector;
    logic [3:0]                    fill;
    logic [7:0][DEPTH_BITS-1:0]    west_depth;
    logic [DEPTH_BITS-1:0]         second_west_depth;

    // Route the two samples of this column in a block word. Sample i of a block lies at
    // x = 4 * b[0] + i mod 4 and y = 2 * b[2:1] + i / 4.
    assign read_data = (GROUP == 0) ? sample_read_data0 : sample_read_data1;
    assign read_depth[0] = read_data[24 * POSITION +: 24];
    assign read_depth[1] = read_data[24 * (POSITION + 4) +: 24];
    assign write_depth[0] = writeback_samples[24 * POSITION +: 24];
    assign write_depth[1] = writeback_samples[24 * (POSITION + 4) +: 24];
    assign write_selector[0] = writeback_selectors[2 * POSITION +: 2];
    assign write_selector[1] = writeback_selectors[2 * (POSITION + 4) +: 2];

    for (genvar y = 0; y < 8; y++) begin : gen_write
      assign write_enable[y] = block_hit[(y / 2) * 2 + GROUP] && writeback_mask[(y % 2) * 4 + POSITION];
    end

    // fill unwritten blocks in the evict's S5
    for (genvar r = 0; r < 4; r++) begin : gen_row_pair
      assign read_selector[r] = selector_read_data[2 * (r * 8 + x) +: 2];
      assign fill[r] = step[STATE_STEP] && !state_written[r * 2 + GROUP];
    end

    // neighbours
    if (x == 0) begin : gen_west_edge
      assign west_depth = '0;
    end else begin : gen_west
      assign west_depth = depth[x - 1];
    end

    if (x < 2) begin : gen_second_west_edge
      assign second_west_depth = '0;
    end else begin : gen_second_west
      assign second_west_depth = depth[x - 2][0];
    end

    tamarack_zc_column_lane #(
      .COLUMN (x)
    ) u_lane (
      .clk                  (clk),
      .start                (start),
      .read_row_pair        (step[4:1]),
      .read_depth           (read_depth),
      .read_selector_word   (step[2:1]),
      .read_selector        (read_selector),
      .write_enable         (write_enable),
      .write_depth          (write_depth),
      .write_selector       (write_selector),
      .fill                 (fill),
      .clear_depth          (state_clear_depth),
      .west_depth           (west_depth),
      .second_west_depth    (second_west_depth),
      .judge                (step[CHOICE_STEP]),
      .depth                (depth[x]),
      .selector             (selector[x]),
      .residual             (residual[x]),
      .fits                 (lane_fits[x])
    );
  end

  // plane slots
  logic [1:0][PLANE_BITS-1:0] plane;
  logic [1:0]                 plane_override;

  for (genvar p = 0; p < 2; p++) begin : gen_plane
    logic plane_write;
    logic plane_load;

    assign plane_write = writeback_hit && writeback_plane_valid && (writeback_plane_slot == p);
    assign plane_load = plane_write || (step[1] && !plane_override[p]);

    always_ff @(posedge clk) begin
      if (plane_load) begin
        plane[p] <= plane_write ? writeback_plane : plane_read_data[PLANE_BITS * p +: PLANE_BITS];
      end
    end

    always_ff @(posedge clk) begin
      if (start || plane_write) begin
        plane_override[p] <= plane_write;
      end
    end
  end

  // sources of the tile
  logic [1:0] source_count;
  logic       one_source;
  logic       two_sources;
  logic       plane_format;

  assign source_count = {1'b0, clear_present} + {1'b0, slot0_present} + {1'b0, slot1_present};
  assign one_source = (source_count == 2'd1);
  assign two_sources = (source_count == 2'd2);
  assign plane_format = enables[0] && !raw_present && (one_source || (two_sources && enables[1]));

  // Register each column lane's residual check and the plane test in the choice cycle,
  // and join them in the format cycle. The AND over the whole buffer and the format
  // logic behind it are kept off the residual path, which crosses the lanes.
  logic plane_chosen;
  logic differential_allowed;
  logic differential_chosen;

  always_ff @(posedge clk) begin
    if (step[CHOICE_STEP]) begin
      plane_chosen <= plane_format;
      differential_allowed <= enables[2] && !plane_format;
    end
  end

  assign differential_chosen = differential_allowed && (&lane_fits);

  always_comb begin
    if (!tile_open) begin
      format = STATUS_EMPTY;
    end else if (plane_chosen) begin
      format = STATUS_PLANE;
    end else if (differential_chosen) begin
      format = STATUS_DIFFERENTIAL;
    end else begin
      format = STATUS_RAW;
    end
  end

  assign format_valid = step[FORMAT_STEP];

  // atom sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      atom_valid <= 1'b0;
    end else if (step[CHOICE_STEP] || finish) begin
      atom_valid <= step[CHOICE_STEP] && tile_open;
    end
  end

  assign atom_taken = atom_valid && atom_ready;

  always_ff @(posedge clk) begin
    if (step[CHOICE_STEP] || atom_taken) begin
      atom_index <= step[CHOICE_STEP] ? 3'd0 : atom_index + 3'd1;
    end
  end

  assign atom_last = (format == STATUS_PLANE)
                  || (format == STATUS_DIFFERENTIAL && atom_index == 3'd1)
                  || (format == STATUS_RAW && atom_index == 3'd5);

  // plane atom
  logic [PLANE_BITS-1:0] clear_plane;
  logic [PLANE_BITS-1:0] plane_a;
  logic [PLANE_BITS-1:0] plane_b;
  logic [63:0]           plane_select;
  logic [255:0]          plane_atom;

  // The clear source is the flat plane z = clear depth * 256.
  assign clear_plane = {56'd0, clear_depth, 8'd0};
  assign plane_a = clear_present ? clear_plane : (slot0_present ? plane[0] : plane[1]);
  assign plane_b = !two_sources ? '0 : ((clear_present && slot0_present) ? plane[0] : plane[1]);

  for (genvar i = 0; i < 64; i++) begin : gen_plane_select
    logic [1:0] code;

    assign code = selector[i % 8][i / 8];
    assign plane_select[i] = two_sources && (clear_present ? (code != SELECT_CLEAR) : (code == SELECT_SLOT1));
  end

  assign plane_atom = {12'd0, plane_select, plane_b, plane_a, two_sources, STATUS_PLANE};

  // differential atoms
  logic [60:0][6:0]    residuals;
  logic [DEPTH_BITS:0] gradient_x;
  logic [DEPTH_BITS:0] gradient_y;
  logic [511:0]        differential_word;

  assign gradient_x = {1'b0, depth[1][0]} - {1'b0, depth[0][0]};
  assign gradient_y = {1'b0, depth[0][1]} - {1'b0, depth[0][0]};

  for (genvar i = 2; i < 64; i++) begin : gen_residual
    if (i != 8) begin : gen_kept
      localparam int K = (i < 8) ? i - 2 : i - 3;

      assign residuals[K] = residual[i % 8][i / 8];
    end
  end

  assign differential_word = {8'd0, residuals, gradient_y, gradient_x, depth[0][0], STATUS_DIFFERENTIAL};

  // raw atoms
  logic [1535:0] raw_word;
  logic [255:0]  raw_atom;

  for (genvar i = 0; i < 64; i++) begin : gen_raw
    assign raw_word[24 * i +: 24] = depth[i % 8][i / 8];
  end

  always_comb begin
    case (atom_index)
      3'd0: raw_atom = raw_word[255:0];
      3'd1: raw_atom = raw_word[511:256];
      3'd2: raw_atom = raw_word[767:512];
      3'd3: raw_atom = raw_word[1023:768];
      3'd4: raw_atom = raw_word[1279:1024];
      default: raw_atom = raw_word[1535:1280];
    endcase
  end

  // atom data
  always_comb begin
    case (format)
      STATUS_PLANE: atom_data = plane_atom;
      STATUS_DIFFERENTIAL: atom_data = atom_index[0] ? differential_word[511:256] : differential_word[255:0];
      default: atom_data = raw_atom;
    endcase
  end

  // Checks. Each is off while reset is high, and passes at an edge that
  // samples reset high: the values sampled there are from before the reset
  // acted at that edge. The last two look back one edge, and leave out a
  // look back at such an edge.

  // one eviction at a time
  assert property (@(posedge clk) disable iff (reset !== 1'b0) reset || !start || idle);

  // tile state arrives in the evict's S5
  assert property (@(posedge clk) disable iff (reset !== 1'b0) reset || state_valid == step[STATE_STEP]);

  // format held while atoms leave
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    reset || !($past(atom_valid && !reset) && atom_valid) || format == $past(format));

  // atom held until taken
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    reset || !$past(atom_valid && !atom_ready && !reset) || (atom_valid && atom_index == $past(atom_index)));

endmodule

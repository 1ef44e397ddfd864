// Eviction buffer column lane

module tamarack_zc_column_lane
  import tamarack_zc_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                         clk,

  // buffer loads
  input  logic                         start,
  input  logic [3:0]                   read_row_pair,
  input  logic [1:0][DEPTH_BITS-1:0]   read_depth,
  input  logic [1:0]                   read_selector_word,
  input  logic [3:0][1:0]              read_selector,
  input  logic [7:0]                   write_enable,
  input  logic [1:0][DEPTH_BITS-1:0]   write_depth,
  input  logic [1:0][1:0]              write_selector,

  // unwritten blocks
  input  logic [3:0]                   fill,
  input  logic [DEPTH_BITS-1:0]        clear_depth,

  // the two columns to the west
  input  logic [7:0][DEPTH_BITS-1:0]   west_depth,
  input  logic [DEPTH_BITS-1:0]        second_west_depth,

  // residual check in the choice cycle
  input  logic                         judge,

  // tile values and residuals
  output logic [7:0][DEPTH_BITS-1:0]   depth,
  output logic [7:0][1:0]              selector,
  output logic [7:0][6:0]              residual,
  output logic                         fits
);

  logic [7:0]            override;
  logic [7:0]            row_fits;

  for (genvar y = 0; y < 8; y++) begin : gen_row
    logic                  depth_load;
    logic [DEPTH_BITS-1:0] depth_next;
    logic                  selector_load;
    logic [1:0]            selector_next;

    // Give write-back data priority, and keep read data off an overridden sample.
    // The macro returns unknown bits for a word written on its read edge.
    assign depth_load = fill[y / 2] || write_enable[y] || (read_row_pair[y / 2] && !override[y]);
    assign selector_load = fill[y / 2] || write_enable[y] || (read_selector_word[y / 4] && !override[y]);

    // fill unwritten blocks with the clear depth
    always_comb begin
      if (fill[y / 2]) begin
        depth_next = clear_depth;
        selector_next = SELECT_CLEAR;
      end else if (write_enable[y]) begin
        depth_next = write_depth[y % 2];
        selector_next = write_selector[y % 2];
      end else begin
        depth_next = read_depth[y % 2];
        selector_next = read_selector[y % 4];
      end
    end

    // buffer registers
    always_ff @(posedge clk) begin
      if (depth_load) begin
        depth[y] <= depth_next;
      end
    end

    always_ff @(posedge clk) begin
      if (selector_load) begin
        selector[y] <= selector_next;
      end
    end

    always_ff @(posedge clk) begin
      if (start || write_enable[y]) begin
        override[y] <= write_enable[y];
      end
    end

    // Pick the predictor terms. Row 0 extrapolates along the row, column 0 down the
    // column, and the rest use the west, north and north-west samples.
    if ((COLUMN == 0 && y < 2) || (COLUMN == 1 && y == 0)) begin : gen_unused
      assign residual[y] = '0;
      assign row_fits[y] = 1'b1;
    end else begin : gen_residual
      logic [DEPTH_BITS-1:0] plus_second;
      logic [DEPTH_BITS-1:0] minus_first;
      logic [DEPTH_BITS-1:0] minus_second;

      if (COLUMN == 0) begin : gen_column_start
        assign plus_second = depth[y - 2];
        assign minus_first = depth[y - 1];
        assign minus_second = depth[y - 1];
      end else if (y == 0) begin : gen_row_start
        assign plus_second = second_west_depth;
        assign minus_first = west_depth[0];
        assign minus_second = west_depth[0];
      end else begin : gen_inner
        assign plus_second = west_depth[y - 1];
        assign minus_first = west_depth[y];
        assign minus_second = depth[y - 1];
      end

      tamarack_zc_residual u_residual (
        .plus_first   (depth[y]),
        .plus_second  (plus_second),
        .minus_first  (minus_first),
        .minus_second (minus_second),
        .residual     (residual[y]),
        .fits         (row_fits[y])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (judge) begin
      fits <= &row_fits;
    end
  end

endmodule

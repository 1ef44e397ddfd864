// Tamarack-ZC depth-tile compressor

module tamarack_zc
  import tamarack_zc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // depth-write input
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

  // atom output to L2
  output logic         l2_valid,
  input  logic         l2_ready,
  output logic [255:0] l2_data,
  output logic [31:0]  l2_tile,
  output logic [2:0]   l2_atom,
  output logic         l2_last,
  output logic         l2_reply,

  // tile status
  output logic         st_valid,
  output logic [4:0]   st_slot,
  output logic [2:0]   st_code,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reject lane counts that cannot split a block evenly
  if (LANES != 8 && LANES != 4) begin : gen_lanes_check
    $error("LANES must be 8 or 4");
  end

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule

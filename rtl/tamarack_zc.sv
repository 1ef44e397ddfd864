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

  // reset registers
  logic west_port_reset;
  logic east_port_reset;
  logic front_reset;
  logic middle_reset;
  logic back_reset;

  tamarack_zc_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .west_port_reset (west_port_reset),
    .east_port_reset (east_port_reset),
    .front_reset     (front_reset),
    .middle_reset    (middle_reset),
    .back_reset      (back_reset)
  );

  // store ports
  logic         plane_read_enable;
  logic [5:0]   plane_read_address;
  logic [191:0] plane_read_data;
  logic [2:0]   plane_write_enable;
  logic [5:0]   plane_write_address;
  logic [191:0] plane_write_data;
  logic [191:0] plane_write_mask;
  logic         selector_read_enable;
  logic [5:0]   selector_read_address;
  logic [63:0]  selector_read_data;
  logic         selector_write_enable;
  logic [5:0]   selector_write_address;
  logic [63:0]  selector_write_data;
  logic [63:0]  selector_write_mask;
  logic         sample_read_enable;
  logic [6:0]   sample_read_address;
  logic [191:0] sample_read_data0;
  logic [191:0] sample_read_data1;
  logic [5:0]   sample_write_enable;
  logic [6:0]   sample_write_address;
  logic [191:0] sample_write_mask;

  // decoder
  logic         evictor_idle;
  logic         packer_empty;
  logic         issue_valid;
  logic [1:0]   issue_op;
  logic [4:0]   issue_slot;
  logic [2:0]   issue_block;
  logic [7:0]   issue_mask;
  logic [191:0] issue_depth;
  logic [87:0]  issue_plane;
  logic         start;
  logic         stall_event;

  tamarack_zc_decoder u_decoder (
    .clk                   (clk),
    .reset                 (front_reset),
    .port_reset            (west_port_reset),
    .dw_valid              (dw_valid),
    .dw_ready              (dw_ready),
    .dw_op                 (dw_op),
    .dw_slot               (dw_slot),
    .dw_block              (dw_block),
    .dw_mask               (dw_mask),
    .dw_depth              (dw_depth),
    .dw_plane_z            (dw_plane_z),
    .dw_plane_dx           (dw_plane_dx),
    .dw_plane_dy           (dw_plane_dy),
    .evictor_idle          (evictor_idle),
    .packer_empty          (packer_empty),
    .issue_valid           (issue_valid),
    .issue_op              (issue_op),
    .issue_slot            (issue_slot),
    .issue_block           (issue_block),
    .issue_mask            (issue_mask),
    .issue_depth           (issue_depth),
    .issue_plane           (issue_plane),
    .start                 (start),
    .plane_read_enable     (plane_read_enable),
    .plane_read_address    (plane_read_address),
    .selector_read_enable  (selector_read_enable),
    .selector_read_address (selector_read_address),
    .stall_event           (stall_event)
  );

  // matcher
  logic         match_valid;
  logic [7:0]   match_incoming;
  logic [7:0]   match_slot0;
  logic [7:0]   match_slot1;
  logic [191:0] match_depth;
  logic [87:0]  match_plane;

  tamarack_zc_matcher u_matcher (
    .clk            (clk),
    .reset          (front_reset),
    .issue_valid    (issue_valid),
    .issue_write    (issue_op == OP_WRITE),
    .issue_block    (issue_block),
    .issue_depth    (issue_depth),
    .issue_plane    (issue_plane),
    .stored_planes  (plane_read_data[175:0]),
    .match_valid    (match_valid),
    .match_incoming (match_incoming),
    .match_slot0    (match_slot0),
    .match_slot1    (match_slot1),
    .match_depth    (match_depth),
    .match_plane    (match_plane)
  );

  // allocator
  logic [2:0]   enables;
  logic [23:0]  clear_depth;
  logic         config_valid;
  logic [7:0]   plane_samples;
  logic         state_valid;
  logic         state_open;
  logic [7:0]   state_written;
  logic [7:0]   state_clear_ref;
  logic [7:0]   state_slot0_ref;
  logic [7:0]   state_slot1_ref;
  logic [7:0]   state_raw_ref;
  logic [23:0]  state_clear_depth;
  logic         format_valid;
  logic [2:0]   format;
  logic         writeback_valid;
  logic [4:0]   writeback_slot;
  logic [2:0]   writeback_block;
  logic [7:0]   writeback_mask;
  logic [191:0] writeback_samples;
  logic [15:0]  writeback_selectors;
  logic         writeback_plane_valid;
  logic         writeback_plane_slot;
  logic [87:0]  writeback_plane;

  tamarack_zc_allocator u_allocator (
    .clk                    (clk),
    .reset                  (middle_reset),
    .port_reset             (east_port_reset),
    .issue_valid            (issue_valid),
    .issue_op               (issue_op),
    .issue_slot             (issue_slot),
    .issue_block            (issue_block),
    .issue_mask             (issue_mask),
    .selector_read_data     (selector_read_data),
    .match_valid            (match_valid),
    .match_incoming         (match_incoming),
    .match_slot0            (match_slot0),
    .match_slot1            (match_slot1),
    .match_depth            (match_depth),
    .match_plane            (match_plane),
    .clear_depth            (clear_depth),
    .config_valid           (config_valid),
    .plane_samples          (plane_samples),
    .state_valid            (state_valid),
    .state_open             (state_open),
    .state_written          (state_written),
    .state_clear_ref        (state_clear_ref),
    .state_slot0_ref        (state_slot0_ref),
    .state_slot1_ref        (state_slot1_ref),
    .state_raw_ref          (state_raw_ref),
    .state_clear_depth      (state_clear_depth),
    .format_valid           (format_valid),
    .format                 (format),
    .writeback_valid        (writeback_valid),
    .writeback_slot         (writeback_slot),
    .writeback_block        (writeback_block),
    .writeback_mask         (writeback_mask),
    .writeback_samples      (writeback_samples),
    .writeback_selectors    (writeback_selectors),
    .writeback_plane_valid  (writeback_plane_valid),
    .writeback_plane_slot   (writeback_plane_slot),
    .writeback_plane        (writeback_plane),
    .sample_write_enable    (sample_write_enable),
    .sample_write_address   (sample_write_address),
    .sample_write_mask      (sample_write_mask),
    .plane_write_enable     (plane_write_enable),
    .plane_write_address    (plane_write_address),
    .plane_write_data       (plane_write_data),
    .plane_write_mask       (plane_write_mask),
    .selector_write_enable  (selector_write_enable),
    .selector_write_address (selector_write_address),
    .selector_write_data    (selector_write_data),
    .selector_write_mask    (selector_write_mask),
    .st_valid               (st_valid),
    .st_slot                (st_slot),
    .st_code                (st_code)
  );

  // configuration registers and counters
  logic         reply_valid;
  logic [31:0]  reply_data;

  tamarack_zc_config u_config (
    .clk           (clk),
    .reset         (middle_reset),
    .packet_valid  (config_valid),
    .packet_fields (match_depth[47:0]),
    .write_event   (writeback_valid),
    .plane_samples (plane_samples),
    .format_valid  (format_valid),
    .format        (format),
    .stall_event   (stall_event),
    .enables       (enables),
    .clear_depth   (clear_depth),
    .reply_valid   (reply_valid),
    .reply_data    (reply_data)
  );

  // evictor
  logic         atom_valid;
  logic         atom_ready;
  logic [255:0] atom_data;
  logic [31:0]  atom_tile;
  logic [2:0]   atom_index;
  logic         atom_last;

  tamarack_zc_evictor u_evictor (
    .clk                   (clk),
    .reset                 (middle_reset),
    .enables               (enables),
    .start                 (start),
    .start_slot            (issue_slot),
    .start_tile            (issue_depth[31:0]),
    .plane_read_data       (plane_read_data),
    .selector_read_data    (selector_read_data),
    .sample_read_enable    (sample_read_enable),
    .sample_read_address   (sample_read_address),
    .sample_read_data0     (sample_read_data0),
    .sample_read_data1     (sample_read_data1),
    .writeback_valid       (writeback_valid),
    .writeback_slot        (writeback_slot),
    .writeback_block       (writeback_block),
    .writeback_mask        (writeback_mask),
    .writeback_samples     (writeback_samples),
    .writeback_selectors   (writeback_selectors),
    .writeback_plane_valid (writeback_plane_valid),
    .writeback_plane_slot  (writeback_plane_slot),
    .writeback_plane       (writeback_plane),
    .state_valid           (state_valid),
    .state_open            (state_open),
    .state_written         (state_written),
    .state_clear_ref       (state_clear_ref),
    .state_slot0_ref       (state_slot0_ref),
    .state_slot1_ref       (state_slot1_ref),
    .state_raw_ref         (state_raw_ref),
    .state_clear_depth     (state_clear_depth),
    .format_valid          (format_valid),
    .format                (format),
    .atom_valid            (atom_valid),
    .atom_ready            (atom_ready),
    .atom_data             (atom_data),
    .atom_tile             (atom_tile),
    .atom_index            (atom_index),
    .atom_last             (atom_last),
    .idle                  (evictor_idle)
  );

  // packer
  tamarack_zc_packer u_packer (
    .clk         (clk),
    .reset       (back_reset),
    .port_reset  (east_port_reset),
    .atom_valid  (atom_valid),
    .atom_ready  (atom_ready),
    .atom_data   (atom_data),
    .atom_tile   (atom_tile),
    .atom_index  (atom_index),
    .atom_last   (atom_last),
    .reply_valid (reply_valid),
    .reply_data  (reply_data),
    .empty       (packer_empty),
    .l2_valid    (l2_valid),
    .l2_ready    (l2_ready),
    .l2_data     (l2_data),
    .l2_tile     (l2_tile),
    .l2_atom     (l2_atom),
    .l2_last     (l2_last),
    .l2_reply    (l2_reply)
  );

  // sample store, group 0 holds blocks 0, 2, 4 and 6
  tamarack_zc_sram #(
    .WORDS (128)
  ) u_sample_group0_macro0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sample_read_enable),
    .read_address  (sample_read_address),
    .read_data     (sample_read_data0[63:0]),
    .write_enable  (sample_write_enable[0]),
    .write_address (sample_write_address),
    .write_data    (writeback_samples[63:0]),
    .write_mask    (sample_write_mask[63:0])
  );

  tamarack_zc_sram #(
    .WORDS (128)
  ) u_sample_group0_macro1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sample_read_enable),
    .read_address  (sample_read_address),
    .read_data     (sample_read_data0[127:64]),
    .write_enable  (sample_write_enable[1]),
    .write_address (sample_write_address),
    .write_data    (writeback_samples[127:64]),
    .write_mask    (sample_write_mask[127:64])
  );

  tamarack_zc_sram #(
    .WORDS (128)
  ) u_sample_group0_macro2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sample_read_enable),
    .read_address  (sample_read_address),
    .read_data     (sample_read_data0[191:128]),
    .write_enable  (sample_write_enable[2]),
    .write_address (sample_write_address),
    .write_data    (writeback_samples[191:128]),
    .write_mask    (sample_write_mask[191:128])
  );

  // sample store, group 1 holds blocks 1, 3, 5 and 7
  tamarack_zc_sram #(
    .WORDS (128)
  ) u_sample_group1_macro0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sample_read_enable),
    .read_address  (sample_read_address),
    .read_data     (sample_read_data1[63:0]),
    .write_enable  (sample_write_enable[3]),
    .write_address (sample_write_address),
    .write_data    (writeback_samples[63:0]),
    .write_mask    (sample_write_mask[63:0])
  );

  tamarack_zc_sram #(
    .WORDS (128)
  ) u_sample_group1_macro1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sample_read_enable),
    .read_address  (sample_read_address),
    .read_data     (sample_read_data1[127:64]),
    .write_enable  (sample_write_enable[4]),
    .write_address (sample_write_address),
    .write_data    (writeback_samples[127:64]),
    .write_mask    (sample_write_mask[127:64])
  );

  tamarack_zc_sram #(
    .WORDS (128)
  ) u_sample_group1_macro2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (sample_read_enable),
    .read_address  (sample_read_address),
    .read_data     (sample_read_data1[191:128]),
    .write_enable  (sample_write_enable[5]),
    .write_address (sample_write_address),
    .write_data    (writeback_samples[191:128]),
    .write_mask    (sample_write_mask[191:128])
  );

  // plane store
  tamarack_zc_sram #(
    .WORDS (64)
  ) u_plane_macro0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (plane_read_enable),
    .read_address  (plane_read_address),
    .read_data     (plane_read_data[63:0]),
    .write_enable  (plane_write_enable[0]),
    .write_address (plane_write_address),
    .write_data    (plane_write_data[63:0]),
    .write_mask    (plane_write_mask[63:0])
  );

  tamarack_zc_sram #(
    .WORDS (64)
  ) u_plane_macro1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (plane_read_enable),
    .read_address  (plane_read_address),
    .read_data     (plane_read_data[127:64]),
    .write_enable  (plane_write_enable[1]),
    .write_address (plane_write_address),
    .write_data    (plane_write_data[127:64]),
    .write_mask    (plane_write_mask[127:64])
  );

  tamarack_zc_sram #(
    .WORDS (64)
  ) u_plane_macro2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (plane_read_enable),
    .read_address  (plane_read_address),
    .read_data     (plane_read_data[191:128]),
    .write_enable  (plane_write_enable[2]),
    .write_address (plane_write_address),
    .write_data    (plane_write_data[191:128]),
    .write_mask    (plane_write_mask[191:128])
  );

  // selector store
  tamarack_zc_sram #(
    .WORDS (64)
  ) u_selector_macro (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (selector_read_enable),
    .read_address  (selector_read_address),
    .read_data     (selector_read_data),
    .write_enable  (selector_write_enable),
    .write_address (selector_write_address),
    .write_data    (selector_write_data),
    .write_mask    (selector_write_mask)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule

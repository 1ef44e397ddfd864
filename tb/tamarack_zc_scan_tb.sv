// Scan shift bench

`timescale 1ns / 1ps

module tamarack_zc_scan_tb;

  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [255:0] l2_data;
  logic [31:0]  l2_tile;
  logic [2:0]   l2_atom;
  logic [4:0]   st_slot;
  logic [2:0]   st_code;
  logic         dw_ready, l2_valid, l2_last, l2_reply, st_valid;

  int cycles = 1000;
  int seed = 1;
  int out_file;
  string out_name = "scan_shift.txt";

  // Hold every functional input still and shift with scan_en high
  tamarack_zc u_dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .dw_valid     (1'b0),
    .dw_ready     (dw_ready),
    .dw_op        (2'd0),
    .dw_slot      (5'd0),
    .dw_block     (3'd0),
    .dw_mask      (8'd0),
    .dw_depth     (192'd0),
    .dw_plane_z   (32'd0),
    .dw_plane_dx  (28'd0),
    .dw_plane_dy  (28'd0),
    .l2_valid     (l2_valid),
    .l2_ready     (1'b1),
    .l2_data      (l2_data),
    .l2_tile      (l2_tile),
    .l2_atom      (l2_atom),
    .l2_last      (l2_last),
    .l2_reply     (l2_reply),
    .st_valid     (st_valid),
    .st_slot      (st_slot),
    .st_code      (st_code),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #5 clk = !clk;

  // Drive a random word at each falling edge and log the outputs seen just before it
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("out=%s", out_name));
    out_file = $fopen(out_name, "w");
    if (out_file == 0) begin
      $fatal(1, "cannot write %s", out_name);
    end
    void'($urandom(seed));
    $display("scan shift: %0d cycles, seed %0d, log %s", cycles, seed, out_name);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(out_file, "%0d %b %b", cycle, scan_out, scan_in);
      scan_in = 16'($urandom);
      if (cycle % 250 == 0) begin
        $display("scan shift: cycle %0d", cycle);
      end
    end
    $fclose(out_file);
    $display("scan shift: done");
    $finish;
  end

endmodule

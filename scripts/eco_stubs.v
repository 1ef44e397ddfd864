// Cells that the RTL instantiates, as black boxes for the RTL comparison

(* blackbox *)
module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);
endmodule

(* blackbox *)
module fakeregfile_128x64 (
  input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out,
  input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in
);
endmodule

(* blackbox *)
module fakeregfile_64x64 (
  input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out,
  input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in
);
endmodule

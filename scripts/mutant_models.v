// Proof models of the clock gate and register files

// The proof takes one step a clock cycle and does not follow clock pins, so
// the gate passes its enable on in place of a clock. A register file port
// then acts in a cycle when its gate is enabled and its own enable is high.
// The testbench models' unknown bits for a read and a write of one word in
// the same cycle are left out: the read returns the old word.
module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);
  assign GCLK = ENA | SE;
endmodule

// Both register files share one body, so it is written once as a macro
`define FAKEREGFILE_MODEL(name, words, address_bits) \
module name ( \
  input rclk, input ren_in, input [address_bits-1:0] raddr_in, output [63:0] rdata_out, \
  input wclk, input wen_in, input [address_bits-1:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in \
); \
  reg [63:0] memory [0:words-1]; \
  reg [63:0] read_word; \
  always @($global_clock) begin \
    if (wclk && wen_in) \
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in); \
    if (rclk && ren_in) \
      read_word <= memory[raddr_in]; \
  end \
  assign rdata_out = read_word; \
endmodule

`FAKEREGFILE_MODEL(fakeregfile_128x64, 128, 7)
`FAKEREGFILE_MODEL(fakeregfile_64x64, 64, 6)

// Register file macro model, 64 words of 64 bits

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  logic [63:0] read_word;
  logic [5:0]  read_address;
  logic [5:0]  write_address;
  logic [63:0] write_mask;
  time         read_time;
  time         write_time;
  logic        collision;

  initial begin
    read_time = 1;
    write_time = 0;
  end

  // write the enabled bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_address = waddr_in;
      write_mask = wmask_in;
      write_time = $time;
    end
  end

  // read the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word = memory[raddr_in];
      read_address = raddr_in;
      read_time = $time;
    end
  end

  // A write on the read's edge leaves the bits that it enables unknown.
  assign collision = (read_time == write_time) && (read_address == write_address);
  assign rdata_out = collision ? ((read_word & ~write_mask) | ({64{1'bx}} & write_mask)) : read_word;

endmodule

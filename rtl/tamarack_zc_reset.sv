// Reset registers

module tamarack_zc_reset (
  input  logic clk,
  input  logic rst_n,
  output logic west_port_reset,
  output logic east_port_reset,
  output logic front_reset,
  output logic middle_reset,
  output logic back_reset
);

  // sample rst_n at each edge of the block
  always_ff @(posedge clk) begin
    west_port_reset <= !rst_n;
    east_port_reset <= !rst_n;
  end

  // drive each region's reset
  always_ff @(posedge clk) begin
    front_reset <= west_port_reset;
    middle_reset <= east_port_reset;
    back_reset <= east_port_reset;
  end

endmodule

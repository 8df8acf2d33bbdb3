// Passing bus from the north edge to the south edge, two cycles.
module dstx_pass_bus #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pass_in,
  output logic [WIDTH-1:0] pass_out
);

  logic [WIDTH-1:0] north_q;

  // The floorplan places u_north in the first rows under the north pins and
  // u_south above the south pins.
  dstx_ctl_pass_register #(.WIDTH(WIDTH)) u_north (
    .clk (clk),
    .d   (pass_in),
    .q   (north_q)
  );

  dstx_ctl_pass_register #(.WIDTH(WIDTH)) u_south (
    .clk (clk),
    .d   (north_q),
    .q   (pass_out)
  );

endmodule

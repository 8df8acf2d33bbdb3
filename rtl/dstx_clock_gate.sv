// Integrated clock gate of the kit, with its scan enable brought out.
// LOAD is the number of register clock pins that the gate drives, and picks the drive of the cell: the smallest
// gate keeps its output edge within the clock tree's slew aim at the slow corner up to about six pins, the larger
// ones up to about twelve, eighteen and twenty-four. Past that the clock tree builder puts leaf buffers behind the
// largest gate. LOAD 0 is a gate at the root of a tree (the shift-group gates), which drives the tree's first
// buffer, as before.
module dstx_clock_gate #(
  parameter int unsigned LOAD = 0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  if (LOAD > 18) begin : g_cell
    ICGx4_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gclk)
    );
  end else if (LOAD > 12) begin : g_cell
    ICGx3_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gclk)
    );
  end else if (LOAD > 6) begin : g_cell
    ICGx2_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gclk)
    );
  end else begin : g_cell
    ICGx1_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gclk)
    );
  end

endmodule

// Two-flop synchronizer of an asynchronous active-low reset level.
module dstx_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  // The kit's scan flops have no asynchronous reset, so the level is
  // synchronized like any other input and acts synchronously downstream.
  // Assertion therefore takes effect two clock edges after the pin falls.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_async_n;
    second_stage <= first_stage;
  end

  assign rst_n = second_stage;

endmodule

// Shift clock divider and the clock multiplexers at the roots of the trees.
module dstx_clock_ctrl (
  input  logic clk_core,
  input  logic clk_line,
  input  logic clk_ahb,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_core_g0,
  output logic clk_core_g1,
  output logic clk_core_g2,
  output logic clk_core_g3,
  output logic clk_line_root,
  output logic clk_ahb_root
);

  logic [3:0] shift_phase;    // one phase per shift group, kept out of the chains
  logic       clk_shift0;
  logic       clk_shift1;
  logic       clk_shift2;
  logic       clk_shift3;
  logic       shift_select;

  // SHIFT CLOCK DIVIDER

  // From the cleared state the phases rise on test clock edges 1, 2, 3 and 4
  // and then run at a quarter of the test clock with 50% duty. The clear is
  // asynchronous on purpose: a pattern may capture without pulsing clk_core,
  // and a synchronous clear would then leave two phases high when shift is
  // entered again. These flops are not scan flops and stay out of the chains.
  always_ff @(posedge clk_core or negedge scan_en) begin
    if (!scan_en) begin
      shift_phase <= 4'b0000;
    end else begin
      shift_phase[0] <= ~shift_phase[1];
      shift_phase[1] <= shift_phase[0];
      shift_phase[2] <= shift_phase[1];
      shift_phase[3] <= shift_phase[2];
    end
  end

  // SHIFT CLOCK GATES

  dstx_clock_gate u_gate_shift0 (
    .clk         (shift_phase[0]),
    .enable      (scan_en),
    .test_enable (scan_en),
    .gclk        (clk_shift0)
  );

  dstx_clock_gate u_gate_shift1 (
    .clk         (shift_phase[1]),
    .enable      (scan_en),
    .test_enable (scan_en),
    .gclk        (clk_shift1)
  );

  dstx_clock_gate u_gate_shift2 (
    .clk         (shift_phase[2]),
    .enable      (scan_en),
    .test_enable (scan_en),
    .gclk        (clk_shift2)
  );

  dstx_clock_gate u_gate_shift3 (
    .clk         (shift_phase[3]),
    .enable      (scan_en),
    .test_enable (scan_en),
    .gclk        (clk_shift3)
  );

  // ROOT MULTIPLEXERS

  assign shift_select = test_mode & scan_en;

  dstx_clock_mux u_mux_core0 (
    .clk0    (clk_core),
    .clk1    (clk_shift0),
    .select  (shift_select),
    .clk_out (clk_core_g0)
  );

  dstx_clock_mux u_mux_core1 (
    .clk0    (clk_core),
    .clk1    (clk_shift1),
    .select  (shift_select),
    .clk_out (clk_core_g1)
  );

  dstx_clock_mux u_mux_core2 (
    .clk0    (clk_core),
    .clk1    (clk_shift2),
    .select  (shift_select),
    .clk_out (clk_core_g2)
  );

  dstx_clock_mux u_mux_core3 (
    .clk0    (clk_core),
    .clk1    (clk_shift3),
    .select  (shift_select),
    .clk_out (clk_core_g3)
  );

  // The line domain lies in the east slice and the AHB register file in the
  // slice of group 2, so each root shifts with that group.
  dstx_clock_mux u_mux_line (
    .clk0    (clk_line),
    .clk1    (clk_shift3),
    .select  (shift_select),
    .clk_out (clk_line_root)
  );

  dstx_clock_mux u_mux_ahb (
    .clk0    (clk_ahb),
    .clk1    (clk_shift2),
    .select  (shift_select),
    .clk_out (clk_ahb_root)
  );

endmodule

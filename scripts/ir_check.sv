// Dumps a window of steady scan shift from inside the scan shift bench, for the shift IR analysis.
module ir_shift_window #(
  parameter int START = 20,  // shift cycles into the last unload, once every chain holds random bits
  parameter int LENGTH = 100
);

  initial begin
    wait (scan_sim_tb.cycles == 2 * (scan_sim_tb.LONGEST + 8) + START);
    $dumpfile("shift.vcd");
    $dumpvars(0, scan_sim_tb.dut);
    wait (scan_sim_tb.cycles == 2 * (scan_sim_tb.LONGEST + 8) + START + LENGTH);
    $dumpflush;
    $finish;
  end

endmodule

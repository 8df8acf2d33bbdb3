`timescale 1ns/1fs

module reset_sim_tb;

  // CLOCKS AND RESET LENGTHS
  localparam real CORE_PERIOD = 0.88889;
  localparam real LINE_PERIOD = 6.2062;
  localparam real AHB_PERIOD = 1.33334;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int LINE_RESET_CYCLES = 8;
  localparam int AHB_RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 4;          // synchronizer, reset term and output register
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_CYCLES = 16;          // after the sweep, with an empty buffer
  localparam int RUN_CYCLES = SWEEP_CYCLES + 400;

  logic clk_core = 0;
  logic clk_line = 0;
  logic clk_ahb = 0;
  logic rst_core_n = 1;
  logic rst_line_n = 1;
  logic rst_ahb_n = 1;

  wire frm_ready;
  wire [63:0] tx_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_irq;
  wire [575:0] pass_out;
  wire [31:0] scan_out;

  int errors = 0;
  int checks = 0;

  // The line and AHB clocks start off phase from the core clock, so that no two edges coincide.
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #0.311;
    forever #(LINE_PERIOD / 2) clk_line = ~clk_line;
  end

  initial begin
    #0.173;
    forever #(AHB_PERIOD / 2) clk_ahb = ~clk_ahb;
  end

  // DESIGN
  alcor_dstx dut (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .clk_ahb(clk_ahb),
    .rst_core_n(rst_core_n),
    .rst_line_n(rst_line_n),
    .rst_ahb_n(rst_ahb_n),
    .frm_valid(1'b0),
    .frm_ready(frm_ready),
    .frm_data(64'd0),
    .frm_sop(1'b0),
    .frm_eop(1'b0),
    .frm_empty(3'd0),
    .frm_llid(16'd0),
    .frm_sa(8'd0),
    .tx_data(tx_data),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .pass_in(576'd0),
    .pass_out(pass_out),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  // GATED FLOPS
  // Flops that take a synchronous reset through a bank clock gate, named by the file list's checker. Each must be
  // known once the resets have run, or its gate's enable left the reset out.
  reset_sim_gated_flops gated ();

  // RESETS
  // Each pin changes on a falling edge of its own clock and stays low for exactly its minimum number of rising
  // edges. The counters give the rising edges since the pin last fell, and stay negative before the first reset.
  int core_edges = -1;
  int line_edges = -1;
  int ahb_edges = -1;
  int core_released = -1;                    // core_edges at the release, negative while in reset
  int ready_edge = -1;                       // core_edges at which frm_ready first rose
  bit done = 0;

  always @(posedge clk_core) if (core_edges >= 0) core_edges++;
  always @(posedge clk_line) if (line_edges >= 0) line_edges++;
  always @(posedge clk_ahb) if (ahb_edges >= 0) ahb_edges++;

  task automatic reset_core();
    @(negedge clk_core);
    rst_core_n = 0;
    core_released = -1;
    ready_edge = -1;
    core_edges = 0;
    wait (core_edges == CORE_RESET_CYCLES);
    @(negedge clk_core);
    rst_core_n = 1;
    core_released = core_edges;
  endtask

  task automatic reset_line();
    @(negedge clk_line);
    rst_line_n = 0;
    line_edges = 0;
    wait (line_edges == LINE_RESET_CYCLES);
    @(negedge clk_line);
    rst_line_n = 1;
  endtask

  task automatic reset_ahb();
    @(negedge clk_ahb);
    rst_ahb_n = 0;
    ahb_edges = 0;
    wait (ahb_edges == AHB_RESET_CYCLES);
    @(negedge clk_ahb);
    rst_ahb_n = 1;
  endtask

  initial $timeformat(-9, 3, " ns", 0);

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $realtime, message);
  endtask

  // CORE SIDE CHECKS
  // The two tied AHB outputs are held from the first cycle. frm_ready must be 0 through the reset and the table
  // sweep, then known to the end and 1 again soon after the sweep, as nothing is sent.
  always @(negedge clk_core) if (!done) begin
    checks++;
    if (ahb_hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
    if (ahb_hresp !== 1'b0) fail($sformatf("ahb_hresp is %b", ahb_hresp));
    if (core_edges >= SETTLE_CYCLES) begin
      if (frm_ready !== 1'b0 && frm_ready !== 1'b1) begin
        fail($sformatf("frm_ready is %b, %0d core cycles after rst_core_n fell", frm_ready, core_edges));
      end else if (frm_ready === 1'b1) begin
        if (core_released < 0 || core_edges < core_released + SWEEP_CYCLES) begin
          fail($sformatf("frm_ready is 1, %0d core cycles after rst_core_n fell, before the sweep ended", core_edges));
        end
        if (ready_edge < 0) ready_edge = core_edges;
      end
    end
  end

  // LINE SIDE CHECKS
  // tx_data is 0 while the line reset is asserted. After the release it carries zeros and then idle blocks, which
  // follow from the reset state alone, so an unknown bit there means a line register that the reset missed.
  int line_checks = 0;
  int line_words = 0;

  always @(negedge clk_line) if (!done && line_edges >= SETTLE_CYCLES) begin
    if (line_edges <= LINE_RESET_CYCLES) begin
      line_checks++;
      if (tx_data !== 64'd0) fail($sformatf("tx_data is %h during the line reset", tx_data));
    end else begin
      line_words++;
      if ($isunknown(tx_data)) fail($sformatf("tx_data is %h after the line reset", tx_data));
    end
  end

  // AHB SIDE CHECKS
  // IRQ_EN resets to 0 and is never written, so ahb_irq must be 0.
  int ahb_checks = 0;

  always @(negedge clk_ahb) if (!done && ahb_edges >= SETTLE_CYCLES) begin
    ahb_checks++;
    if (ahb_irq !== 1'b0) fail($sformatf("ahb_irq is %b, %0d AHB cycles after rst_ahb_n fell", ahb_irq, ahb_edges));
  end

  // RUN
  // All three resets from the unknown start, then each alone. Data outputs (pass_out, ahb_hrdata, scan_out) are not
  // held to be known, and their unknown bits are only reported.
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic check_ready(input string when);
    if (ready_edge < 0) begin
      fail($sformatf("frm_ready never rose after the table sweep (%s)", when));
    end else begin
      $display("reset sim: frm_ready rose %0d core cycles after the release (%s)", ready_edge - core_released, when);
      if (ready_edge > core_released + SWEEP_CYCLES + READY_CYCLES) fail($sformatf("frm_ready rose late (%s)", when));
    end
  endtask

  initial begin
    #4;
    fork
      reset_core();
      reset_line();
      reset_ahb();
    join
    wait (core_edges == core_released + RUN_CYCLES);
    check_ready("all three resets");
    if (gated.check("after all three resets")) fail("gated flops are unknown after all three resets");

    reset_line();
    core_cycles(100);
    reset_ahb();
    core_cycles(100);
    reset_core();
    wait (core_edges == core_released + SWEEP_CYCLES + 100);
    check_ready("core reset alone");
    @(negedge clk_core);
    done = 1;
    if (gated.check("after each reset alone")) fail("gated flops are unknown after each reset alone");

    if (line_checks == 0 || line_words == 0) fail("tx_data was not checked both in and after the line reset");
    if (ahb_checks == 0) fail("ahb_irq was never checked");
    $display("reset sim: %0d core samples, %0d line samples in reset and %0d after it, %0d AHB samples", checks,
             line_checks, line_words, ahb_checks);
    $display("reset sim: unknown data bits at the end: ahb_hrdata %0d, pass_out %0d, scan_out %0d",
             $countbits(ahb_hrdata, 1'bx, 1'bz), $countbits(pass_out, 1'bx, 1'bz), $countbits(scan_out, 1'bx, 1'bz));
    if (errors) begin
      $error("RESET SIM FAIL: %0d errors", errors);
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule

// Reset synchronizers and the cross-domain view of each reset.
module dstx_ctl_resets (
  input  logic clk_core_g0,
  input  logic clk_core_g1,
  input  logic clk_core_g2,
  input  logic clk_core_g3,
  input  logic clk_line_root,
  input  logic clk_ahb_root,
  input  logic rst_core_n,
  input  logic rst_line_n,
  input  logic rst_ahb_n,
  output logic rst_core_g0_n,
  output logic rst_core_g1_n,
  output logic rst_core_g2_n,
  output logic rst_core_g3_n,
  output logic rst_line_path_n,    // core side of the line path, core clock
  output logic line_down,          // line reset seen in the core, core clock
  output logic rst_line_side_n,    // line domain, also held by a core reset
  output logic line_ready,         // line pin reset released, line clock
  output logic rst_ahb_q_n
);

  logic core_sync_n;
  logic line_pin_n;
  logic core_up_in_line;
  logic line_pin_in_core;
  logic line_up_in_core;
  logic line_up;

  // CORE RESET

  dstx_reset_sync u_sync_core (
    .clk         (clk_core_g2),
    .rst_async_n (rst_core_n),
    .rst_n       (core_sync_n)
  );

  // One register per group root releases all groups in the same cycle and
  // splits the fanout by band.
  always_ff @(posedge clk_core_g0) begin
    rst_core_g0_n <= core_sync_n;
  end

  always_ff @(posedge clk_core_g1) begin
    rst_core_g1_n <= core_sync_n;
  end

  always_ff @(posedge clk_core_g2) begin
    rst_core_g2_n <= core_sync_n;
  end

  always_ff @(posedge clk_core_g3) begin
    rst_core_g3_n <= core_sync_n;
  end

  // LINE RESET

  dstx_reset_sync u_sync_line (
    .clk         (clk_line_root),
    .rst_async_n (rst_line_n),
    .rst_n       (line_pin_n)
  );

  assign line_ready = line_pin_n;

  // The line side is also held while the core is in reset, so that both ends
  // of the TX FIFO restart from empty together.
  dstx_sync u_core_to_line (
    .clk   (clk_line_root),
    .rst_n (line_pin_n),
    .d     (core_sync_n),
    .q     (core_up_in_line)
  );

  always_ff @(posedge clk_line_root) begin
    rst_line_side_n <= line_pin_n & core_up_in_line;
  end

  // LINE RESET SEEN IN THE CORE

  // The pin itself is synchronized as well, so that the core sees a line
  // reset even while the line clock is stopped. The release waits for the
  // line domain to leave reset.
  dstx_sync u_line_pin_to_core (
    .clk   (clk_core_g3),
    .rst_n (rst_core_g3_n),
    .d     (rst_line_n),
    .q     (line_pin_in_core)
  );

  dstx_sync u_line_to_core (
    .clk   (clk_core_g3),
    .rst_n (rst_core_g3_n),
    .d     (line_pin_n),
    .q     (line_up_in_core)
  );

  assign line_up = line_pin_in_core & line_up_in_core;

  // The line path is reset only once the line domain has taken the reset, so that the two ends of the TX FIFO stop
  // and restart together, and a word that the line side still reads was written before the reset.
  always_ff @(posedge clk_core_g3) begin
    rst_line_path_n <= rst_core_g3_n & line_up_in_core;
  end

  always_ff @(posedge clk_core_g1) begin
    line_down <= ~line_up;
  end

  // AHB RESET

  // HRESETn is timed as an AHB input and registered once, so the slave leaves
  // reset in time for a transfer in the first cycle after the release.
  always_ff @(posedge clk_ahb_root) begin
    rst_ahb_q_n <= rst_ahb_n;
  end

endmodule

// GHASH multiplier, one digit of the operand a cycle.
module dstx_ghash #(
  parameter int DIGIT = 32  // 16, 32 or 64
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic [127:0] h,
  input  logic         clear,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk,
  output logic [127:0] y,
  output logic         busy
);

  // Field elements keep the bit order of the bus, in which bit 127-i is the
  // coefficient of x^i, so a product with x is a right shift. Each step computes
  // Z := Z*x^DIGIT + digit*H mod x^128 + x^7 + x^2 + x + 1, taking the highest
  // coefficients of the operand (its low bits) first.

  localparam int STEPS = 128 / DIGIT;
  localparam int COUNT_WIDTH = $clog2(STEPS + 1);

  logic                   running;      // 0 in reset and the cycle after
  logic [COUNT_WIDTH-1:0] steps_left;   // 0 when idle
  logic                   first_step;
  logic                   y_zero;       // Y reads as 0 after reset and clear
  logic                   y_used;       // first step of a block, Y not 0
  logic [127:0]           operand;
  logic [127:0]           accumulator;

  logic                   accept;
  logic                   y_zero_next;
  logic [DIGIT-1:0]       digit;
  logic [127:0]           accumulator_next;
  logic [127:0]           h_power [DIGIT];

  if (DIGIT != 16 && DIGIT != 32 && DIGIT != 64) begin : g_digit_check
    $error("DIGIT must be 16, 32 or 64");
  end

  // Valid for shifts up to 120, where the folded part stays below x^128.
  function automatic logic [127:0] times_x_power(input logic [127:0] value, input int shift);
    logic [127:0] overflow;
    overflow = value << (128 - shift);
    times_x_power = (value >> shift) ^ overflow ^ (overflow >> 1) ^ (overflow >> 2) ^ (overflow >> 7);
  endfunction

  // CONTROL

  assign busy = (steps_left != '0);
  assign blk_ready = running & (steps_left <= COUNT_WIDTH'(1));
  assign accept = blk_valid & blk_ready;

  always_ff @(posedge clk) begin
    running <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_left <= '0;
      first_step <= 1'b0;
    end else if (accept) begin
      steps_left <= COUNT_WIDTH'(STEPS);
      first_step <= 1'b1;
    end else if (busy) begin
      steps_left <= steps_left - COUNT_WIDTH'(1);
      first_step <= 1'b0;
    end
  end

  // A clear is taken at any time. One that comes during a message drops its result.
  always_comb begin
    if (clear) begin
      y_zero_next = 1'b1;
    end else if (busy && first_step) begin
      y_zero_next = 1'b0;
    end else begin
      y_zero_next = y_zero;
    end
  end

  // y_used is kept as its own flop to keep y_zero off the digit path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_zero <= 1'b1;
      y_used <= 1'b0;
    end else begin
      y_zero <= y_zero_next;
      y_used <= accept & ~y_zero_next;
    end
  end

  assign y = y_zero ? '0 : accumulator;

  // DIGIT STEP

  // Digit bit i multiplies H*x^(DIGIT-1-i), which depends on h alone. The
  // chain of single shifts simulates faster than one wide shift for each bit,
  // and synthesis flattens it to the same gates.
  always_comb begin
    h_power[DIGIT-1] = h;
    for (int i = DIGIT - 1; i > 0; i--) begin
      h_power[i-1] = (h_power[i] >> 1) ^ (h_power[i][0] ? {8'he1, 120'h0} : 128'h0);
    end
  end

  // Y joins the operand in the first step of a block, so a block can start in
  // the cycle in which the previous one ends.
  assign digit = operand[DIGIT-1:0] ^ (y_used ? accumulator[DIGIT-1:0] : '0);

  always_comb begin
    accumulator_next = first_step ? '0 : times_x_power(accumulator, DIGIT);
    for (int i = 0; i < DIGIT; i++) begin
      accumulator_next = accumulator_next ^ (h_power[i] & {128{digit[i]}});
    end
  end

  // CLOCK GATES

  logic operand_open;
  logic accumulator_open;
  logic clk_operand;
  logic clk_accumulator;

  assign operand_open = !rst_n || accept || busy;
  assign accumulator_open = !rst_n || busy;

  dstx_clock_gate #(.LOAD(128)) u_gate_operand (
    .clk         (clk),
    .enable      (operand_open),
    .test_enable (scan_en),
    .gclk        (clk_operand)
  );

  dstx_clock_gate #(.LOAD(128)) u_gate_accumulator (
    .clk         (clk),
    .enable      (accumulator_open),
    .test_enable (scan_en),
    .gclk        (clk_accumulator)
  );

  // DATA REGISTERS

  always_ff @(posedge clk_operand) begin
    if (accept) begin
      operand <= blk;
    end else if (busy) begin
      operand <= (y_used ? operand ^ accumulator : operand) >> DIGIT;
    end
  end

  always_ff @(posedge clk_accumulator) begin
    if (busy) begin
      accumulator <= accumulator_next;
    end
  end

  // IDLE CHECKS

  operand_idle: assert property (@(posedge clk) disable iff (!rst_n)
                                 (steps_left == '0) && !blk_valid |=> $stable(operand))
    else $error("operand changed while GHASH idle");

  accumulator_idle: assert property (@(posedge clk) disable iff (!rst_n)
                                     (steps_left == '0) |=> $stable(accumulator))
    else $error("accumulator changed while GHASH idle");

endmodule

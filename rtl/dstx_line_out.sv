// Line-side reader of the TX FIFO and the tx_data register.
module dstx_line_out (
  input  logic        clk_line,
  input  logic        rst_line_n,
  input  logic        core_running,   // from the core clock
  input  logic        core_alive,     // from the core clock, low only in a core reset
  output logic        rd_rst_n,
  output logic        rd_en,
  input  logic [63:0] rd_data,
  input  logic        rd_end,
  input  logic [3:0]  rd_count,
  output logic [63:0] tx_data,
  output logic [1:0]  ends_sent,      // Gray count of frame ends sent
  output logic        stopped         // the read side is in reset
);

  localparam int START_LEVEL = 4;

  logic core_running_line;
  logic core_alive_line;
  logic occupied;
  logic streaming;
  logic [63:0] line_word;

  // CORE RESET INTO THE LINE DOMAIN
  // The write pointer restarts at 0 after a core reset, so the read side is
  // held in reset with it to keep the two pointers in step.
  dstx_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_core_running_sync (
    .clk  (clk_line),
    .rst_n(rst_line_n),
    .d    (core_running),
    .q    (core_running_line)
  );

  assign rd_rst_n = rst_line_n && core_running_line;

  // READ CONTROL
  // A count above 8 can only be a write pointer caught while the core side
  // resets, so it reads as empty.
  assign occupied = rd_count != 4'd0 && rd_count <= 4'd8;
  assign rd_en = occupied && (streaming || rd_count >= 4'(START_LEVEL));

  always_ff @(posedge clk_line) begin
    if (!rd_rst_n) begin
      streaming <= 1'b0;
      line_word <= '0;
    end else begin
      streaming <= rd_en;
      line_word <= rd_en ? rd_data : 64'b0;
    end
  end

  assign tx_data = line_word;

  // FRAME ENDS SENT
  // The core counts a frame as sent when this count passes its end word. A line reset does not clear the count, so
  // the core still reads the last value once the read side has stopped, and compares it with the ends it wrote.
  dstx_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_core_alive_sync (
    .clk  (clk_line),
    .rst_n(1'b1),
    .d    (core_alive),
    .q    (core_alive_line)
  );

  always_ff @(posedge clk_line) begin
    if (!core_alive_line) begin
      ends_sent <= '0;
    end else if (rd_rst_n && rd_en && rd_end) begin
      ends_sent <= {ends_sent[0], !ends_sent[1]};
    end
  end

  always_ff @(posedge clk_line) begin
    stopped <= !rd_rst_n;
  end

endmodule

// Asynchronous 8-word TX FIFO from the core clock to the line clock.
module dstx_tx_fifo (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_end,
  output logic        wr_ready,
  input  logic        clk_line,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic [63:0] rd_data,
  output logic        rd_end,
  output logic [3:0]  rd_count
);

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Each entry is written on its own gated clock, so the memory is kept as registers.
  /* verilator lint_off MULTIDRIVEN */
  logic [7:0][64:0] memory;    // end flag and word
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]  wr_pointer;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_core;
  logic [3:0]  rd_pointer_core;
  logic [3:0]  rd_pointer;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_line;
  logic        write;

  // WRITE SIDE
  assign wr_ready = (wr_pointer ^ rd_pointer_core) != 4'b1000;
  assign write = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_pointer <= '0;
      wr_gray <= '0;
      rd_pointer_core <= '0;
    end else begin
      if (write) begin
        wr_pointer <= wr_pointer + 4'd1;
        wr_gray <= (wr_pointer + 4'd1) ^ ((wr_pointer + 4'd1) >> 1);
      end
      rd_pointer_core <= gray_to_binary(rd_gray_core);
    end
  end

  // One gate per entry, open only for the write that lands in it
  logic [7:0] memory_open;
  logic [7:0] clk_memory;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    assign memory_open[i] = write && wr_pointer[2:0] == 3'(i);

    dstx_clock_gate #(.LOAD(65)) u_gate_memory (
      .clk         (clk),
      .enable      (memory_open[i]),
      .test_enable (scan_en),
      .gclk        (clk_memory[i])
    );

    always_ff @(posedge clk_memory[i]) begin
      if (write && wr_pointer[2:0] == 3'(i)) begin
        memory[i] <= {wr_end, wr_data};
      end
    end

    memory_hold: assert property (@(posedge clk) disable iff (!rst_n) (!wr_valid || wr_pointer[2:0] != 3'(i)) |=> $stable(memory[i]))
      else $error("memory changed while tx_fifo idle");
  end

  dstx_sync #(
    .WIDTH (4),
    .STAGES(2)
  ) u_rd_gray_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rd_gray),
    .q    (rd_gray_core)
  );

  // READ SIDE
  always_ff @(posedge clk_line) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray <= '0;
    end else if (rd_en) begin
      rd_pointer <= rd_pointer + 4'd1;
      rd_gray <= (rd_pointer + 4'd1) ^ ((rd_pointer + 4'd1) >> 1);
    end
  end

  dstx_sync #(
    .WIDTH (4),
    .STAGES(2)
  ) u_wr_gray_sync (
    .clk  (clk_line),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_line)
  );

  // The word read was written at least two line cycles before its pointer
  // arrived here, so the memory is read across clocks without a register.
  assign {rd_end, rd_data} = memory[rd_pointer[2:0]];
  assign rd_count = gray_to_binary(wr_gray_line) - rd_pointer;

endmodule

// Frame buffer of two 256x128 macros, even lines in macro 0 and odd lines in macro 1.
module dstx_frame_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [8:0]   wr_line,
  input  logic [127:0] wr_data,

  input  logic         rd_req,
  input  logic [8:0]   rd_line,
  output logic         rd_gnt,

  output logic         rd_valid,
  output logic [127:0] rd_data
);

  // ARBITRATION

  // When a write and a read meet on one macro, the write goes and the read waits.
  assign rd_gnt = rd_req & ~(wr_en & (wr_line[0] == rd_line[0]));

  // MACRO INPUT REGISTERS

  logic         macro_ce    [2];
  logic         macro_we    [2];
  logic [7:0]   macro_addr  [2];
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce[0] <= 1'b0;
      macro_ce[1] <= 1'b0;
      macro_we[0] <= 1'b0;
      macro_we[1] <= 1'b0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        macro_ce[m] <= (wr_en & (wr_line[0] == 1'(m))) | (rd_gnt & (rd_line[0] == 1'(m)));
        macro_we[m] <= wr_en & (wr_line[0] == 1'(m));
      end
    end
  end

  // Address and write data load every cycle. The macro takes them only with its own
  // registered enable, and wr_data is valid in the cycle of wr_en.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      macro_addr[m] <= (wr_en && wr_line[0] == 1'(m)) ? wr_line[8:1] : rd_line[8:1];
    end
    macro_wdata <= wr_data;
  end

  // MACROS

  dstx_sram_256x128 u_line_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[0]),
    .we      (macro_we[0]),
    .addr    (macro_addr[0]),
    .wdata   (macro_wdata),
    .rdata   (macro_rdata[0])
  );

  dstx_sram_256x128 u_line_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_ce[1]),
    .we      (macro_we[1]),
    .addr    (macro_addr[1]),
    .wdata   (macro_wdata),
    .rdata   (macro_rdata[1])
  );

  // READ PIPELINE

  logic       read_issue;                    // macro inputs hold the read
  logic       read_issue_odd;
  logic [1:0] read_output;                   // one-hot: macro output holds the read
  logic       read_capture;                  // capture register holds the read
  logic       read_capture_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue   <= 1'b0;
      read_output  <= '0;
      read_capture <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      read_issue   <= rd_gnt;
      read_output  <= {read_issue & read_issue_odd, read_issue & ~read_issue_odd};
      read_capture <= read_output != 2'b00;
      rd_valid     <= read_capture;
    end
  end

  always_ff @(posedge clk) begin
    read_issue_odd <= rd_line[0];
    if (read_output != 2'b00) begin
      read_capture_odd <= read_output[1];
    end
  end

  // CAPTURE REGISTERS

  // Each macro output feeds its own gated register with no logic in between, because the
  // macro timing views are typical only and its output paths must stay short.
  logic [127:0] capture_even;
  logic [127:0] capture_odd;
  logic         capture_clk_even;
  logic         capture_clk_odd;

  dstx_clock_gate u_capture_gate_even (
    .clk         (clk),
    .enable      (read_output[0]),
    .test_enable (scan_en),
    .gclk        (capture_clk_even)
  );

  dstx_clock_gate u_capture_gate_odd (
    .clk         (clk),
    .enable      (read_output[1]),
    .test_enable (scan_en),
    .gclk        (capture_clk_odd)
  );

  always_ff @(posedge capture_clk_even) begin
    capture_even <= macro_rdata[0];
  end

  always_ff @(posedge capture_clk_odd) begin
    capture_odd <= macro_rdata[1];
  end

  // The select holds between reads, so rd_data changes only when a read arrives.
  always_ff @(posedge clk) begin
    rd_data <= read_capture_odd ? capture_odd : capture_even;
  end

endmodule

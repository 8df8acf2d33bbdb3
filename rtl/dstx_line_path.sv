// Line path from the framer's XGMII-style words to the line output.
module dstx_line_path (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        line_down,
  input  logic        cfg_fec_en,
  input  logic [63:0] xg_data,
  input  logic [7:0]  xg_ctrl,
  output logic        xg_next,
  input  logic        clk_line,
  input  logic        rst_line_n,
  output logic [63:0] tx_data,
  output logic        frame_left,     // a frame's last word has left on tx_data
  output logic        line_stopped    // the line side is in reset
);

  logic        encoded_valid;
  logic [65:0] encoded_block;
  logic        encoded_end;
  logic        encoded_take;
  logic        scrambled_valid;
  logic [65:0] scrambled_block;
  logic        scrambled_end;
  logic        scrambled_take;
  logic        rs_ready;
  logic        rs_take;
  logic        rs_first;
  logic        parity_valid;
  logic [1:0]  parity_index;
  logic [63:0] parity_block;
  logic        parity_done;
  logic        slot_ready;
  logic        slot_valid;
  logic [65:0] slot_block;
  logic        slot_end;
  logic        word_valid;
  logic [63:0] word;
  logic        word_end;
  logic        word_ready;
  logic        core_running;
  logic        rd_rst_n;
  logic        rd_en;
  logic [63:0] rd_data;
  logic        rd_end;
  logic        core_alive;
  logic [1:0]  ends_sent;
  logic [1:0]  ends_sent_core;
  logic [1:0]  ends_seen;
  logic        stopped;
  logic [3:0]  rd_count;

  // ENCODER PATH
  dstx_pcs_enc u_pcs_enc (
    .clk      (clk),
    .rst_n    (rst_n),
    .hold     (line_down),
    .xg_data  (xg_data),
    .xg_ctrl  (xg_ctrl),
    .xg_next  (xg_next),
    .out_valid(encoded_valid),
    .out_block(encoded_block),
    .out_end  (encoded_end),
    .out_take (encoded_take)
  );

  dstx_scrambler u_scrambler (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (encoded_valid),
    .in_block (encoded_block),
    .in_end   (encoded_end),
    .in_take  (encoded_take),
    .out_valid(scrambled_valid),
    .out_block(scrambled_block),
    .out_end  (scrambled_end),
    .out_take (scrambled_take)
  );

  dstx_rs_enc u_rs_enc (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_ready    (rs_ready),
    .in_valid    (rs_take),
    .in_first    (rs_first),
    .in_bits     (scrambled_block[65:1]),
    .parity_valid(parity_valid),
    .parity_index(parity_index),
    .parity_block(parity_block),
    .parity_done (parity_done)
  );

  // SLOTS AND GEARBOX
  dstx_rate_loop u_rate_loop (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_fec_en  (cfg_fec_en),
    .data_valid  (scrambled_valid),
    .data_block  (scrambled_block),
    .data_end    (scrambled_end),
    .data_take   (scrambled_take),
    .rs_ready    (rs_ready),
    .rs_take     (rs_take),
    .rs_first    (rs_first),
    .parity_valid(parity_valid),
    .parity_block(parity_block),
    .parity_index(parity_index),
    .parity_done (parity_done),
    .out_ready   (slot_ready),
    .out_valid   (slot_valid),
    .out_block   (slot_block),
    .out_end     (slot_end)
  );

  dstx_gearbox u_gearbox (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_ready (slot_ready),
    .in_valid (slot_valid),
    .in_block (slot_block),
    .in_end   (slot_end),
    .out_valid(word_valid),
    .out_word (word),
    .out_end  (word_end),
    .out_ready(word_ready)
  );

  // CLOCK CROSSING AND LINE SIDE
  always_ff @(posedge clk) begin
    core_running <= rst_n;
    core_alive <= rst_core_n;
  end

  dstx_tx_fifo u_tx_fifo (
    .clk      (clk),
    .scan_en  (scan_en),
    .rst_n    (rst_n),
    .wr_valid (word_valid),
    .wr_data  (word),
    .wr_end   (word_end),
    .wr_ready (word_ready),
    .clk_line (clk_line),
    .rd_rst_n (rd_rst_n),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_end   (rd_end),
    .rd_count (rd_count)
  );

  dstx_line_out u_line_out (
    .clk_line    (clk_line),
    .rst_line_n  (rst_line_n),
    .core_running(core_running),
    .core_alive  (core_alive),
    .rd_rst_n    (rd_rst_n),
    .rd_en       (rd_en),
    .rd_data     (rd_data),
    .rd_end      (rd_end),
    .rd_count    (rd_count),
    .tx_data     (tx_data),
    .ends_sent   (ends_sent),
    .stopped     (stopped)
  );

  // FRAMES SENT AND LINE STOP SEEN IN THE CORE
  // Frame ends come at least thirteen line words apart, so every step of the Gray count is seen.
  dstx_sync #(
    .WIDTH (2),
    .STAGES(2)
  ) u_ends_sync (
    .clk  (clk),
    .rst_n(rst_core_n),
    .d    (ends_sent),
    .q    (ends_sent_core)
  );

  dstx_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_stopped_sync (
    .clk  (clk),
    .rst_n(rst_core_n),
    .d    (stopped),
    .q    (line_stopped)
  );

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ends_seen <= '0;
    end else begin
      ends_seen <= ends_sent_core;
    end
  end

  assign frame_left = ends_seen != ends_sent_core;

endmodule

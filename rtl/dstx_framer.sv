// Framer of Alcor-DSTX: MACsec encryption and 10G-EPON framing of buffered frames.
module dstx_framer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         line_down,
  input  logic         line_frame_left,   // a frame's last word left on the line
  input  logic         line_stopped,      // the line side is in reset
  input  logic [47:0]  cfg_sci_mac,
  input  logic [31:0]  cfg_pn_threshold,

  // Descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [8:0]   desc_first_line,
  input  logic [10:0]  desc_length,
  input  logic [15:0]  desc_llid,
  input  logic [7:0]   desc_sa,
  output logic [8:0]   free_line,

  // Frame buffer
  output logic         rd_req,
  output logic [8:0]   rd_line,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  // Association table
  output logic         tbl_req,
  output logic [7:0]   tbl_index,
  input  logic         tbl_gnt,
  input  logic         tbl_rsp_valid,
  input  logic         tbl_rsp_usable,
  input  logic         tbl_rsp_parity_error,
  input  logic [127:0] tbl_rsp_key,
  input  logic [127:0] tbl_rsp_h,
  input  logic [31:0]  tbl_rsp_pn,

  // AES core
  output logic         aes_in_valid,
  input  logic         aes_in_ready,
  output logic [127:0] aes_in_key,
  output logic [127:0] aes_in_block,
  output logic [1:0]   aes_in_tag,
  input  logic         aes_out_valid,
  input  logic [127:0] aes_out_block,
  input  logic [1:0]   aes_out_tag,

  // GHASH core
  output logic [127:0] gh_h,
  output logic         gh_clear,
  output logic         gh_blk_valid,
  input  logic         gh_blk_ready,
  output logic [127:0] gh_blk,
  input  logic [127:0] gh_y,
  input  logic         gh_busy,

  // Hash subkey service
  input  logic         hk_req,
  input  logic [127:0] hk_key,
  output logic         hk_done,
  output logic [127:0] hk_h,

  // Line path
  output logic [63:0]  xg_data,
  output logic [7:0]   xg_ctrl,
  input  logic         xg_next,

  // Events
  output logic         ev_sent,
  output logic         ev_drop_unusable,
  output logic         ev_drop_parity,
  output logic         ev_pn_threshold,
  output logic         ev_drop_line,

  // Key-load engine
  output logic         key_in_use,
  input  logic         key_clear
);

  logic         accept;
  logic         drop;
  logic         next_ok;
  logic         gcm_idle;
  logic         read_idle;
  logic         sched_busy;
  logic         build_busy;
  logic         out_busy;

  logic         ctx_valid;
  logic         ctx_take;
  logic [47:0]  ctx_sci_mac;
  logic [15:0]  ctx_llid;
  logic         ctx_an;
  logic [31:0]  ctx_pn;
  logic [10:0]  ctx_length;
  logic [7:0]   ctx_crc8;

  logic         line_valid;
  logic [127:0] line_data;
  logic         line_pop;

  logic         ks_valid;
  logic [127:0] ks_data;
  logic         ks_pop;
  logic         blk_valid;
  logic [127:0] blk_data;
  logic         blk_last;
  logic         blk_take;
  logic         tag_valid;
  logic [127:0] tag_data;
  logic         tag_pop;

  logic         piece_valid;
  logic [1:0]   piece_kind;
  logic [63:0]  piece_data;
  logic [3:0]   piece_count;
  logic         piece_crc;
  logic         pack_busy;
  logic [1:0]   pipe_words;

  logic         wr_valid;
  logic [63:0]  wr_data;
  logic         wr_start;
  logic         wr_term;
  logic [2:0]   wr_lane;
  logic [3:0]   free_count;

  // A frame starts only once the one before has its tag and all its lines.
  assign next_ok = gcm_idle && read_idle;

  // SCHEDULE
  dstx_framer_sched u_sched (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_n                (rst_n),
    .line_down            (line_down),
    .cfg_sci_mac          (cfg_sci_mac),
    .cfg_pn_threshold     (cfg_pn_threshold),
    .next_ok              (next_ok),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_length          (desc_length),
    .desc_llid            (desc_llid),
    .desc_sa              (desc_sa),
    .tbl_req              (tbl_req),
    .tbl_index            (tbl_index),
    .tbl_gnt              (tbl_gnt),
    .tbl_rsp_valid        (tbl_rsp_valid),
    .tbl_rsp_usable       (tbl_rsp_usable),
    .tbl_rsp_parity_error (tbl_rsp_parity_error),
    .tbl_rsp_pn           (tbl_rsp_pn),
    .accept               (accept),
    .drop                 (drop),
    .busy                 (sched_busy),
    .ctx_valid            (ctx_valid),
    .ctx_take             (ctx_take),
    .ctx_sci_mac          (ctx_sci_mac),
    .ctx_llid             (ctx_llid),
    .ctx_an               (ctx_an),
    .ctx_pn               (ctx_pn),
    .ctx_length           (ctx_length),
    .ctx_crc8             (ctx_crc8),
    .ev_drop_unusable     (ev_drop_unusable),
    .ev_drop_parity       (ev_drop_parity),
    .ev_pn_threshold      (ev_pn_threshold)
  );

  // BUFFER READ
  dstx_framer_read u_read (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .start      (accept),
    .skip       (drop),
    .first_line (desc_first_line),
    .length     (desc_length),
    .rd_req     (rd_req),
    .rd_line    (rd_line),
    .rd_gnt     (rd_gnt),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .line_valid (line_valid),
    .line_data  (line_data),
    .line_pop   (line_pop),
    .free_line  (free_line),
    .idle       (read_idle)
  );

  // GCM
  dstx_gcm_ctrl u_gcm (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .start         (accept),
    .start_key     (tbl_rsp_key),
    .start_h       (tbl_rsp_h),
    .start_length  (desc_length),
    .sci_mac       (ctx_sci_mac),
    .llid          (ctx_llid),
    .pn            (ctx_pn),
    .idle          (gcm_idle),
    .aes_in_valid  (aes_in_valid),
    .aes_in_ready  (aes_in_ready),
    .aes_in_key    (aes_in_key),
    .aes_in_block  (aes_in_block),
    .aes_in_tag    (aes_in_tag),
    .aes_out_valid (aes_out_valid),
    .aes_out_block (aes_out_block),
    .aes_out_tag   (aes_out_tag),
    .gh_h          (gh_h),
    .gh_clear      (gh_clear),
    .gh_blk_valid  (gh_blk_valid),
    .gh_blk_ready  (gh_blk_ready),
    .gh_blk        (gh_blk),
    .gh_y          (gh_y),
    .gh_busy       (gh_busy),
    .hk_req        (hk_req),
    .hk_key        (hk_key),
    .hk_done       (hk_done),
    .hk_h          (hk_h),
    .key_clear     (key_clear),
    .ks_valid      (ks_valid),
    .ks_data       (ks_data),
    .ks_pop        (ks_pop),
    .blk_valid     (blk_valid),
    .blk_data      (blk_data),
    .blk_last      (blk_last),
    .blk_take      (blk_take),
    .tag_valid     (tag_valid),
    .tag_data      (tag_data),
    .tag_pop       (tag_pop)
  );

  // FRAME BUILD
  dstx_framer_build u_build (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .ctx_valid   (ctx_valid),
    .ctx_take    (ctx_take),
    .ctx_sci_mac (ctx_sci_mac),
    .ctx_llid    (ctx_llid),
    .ctx_an      (ctx_an),
    .ctx_pn      (ctx_pn),
    .ctx_length  (ctx_length),
    .ctx_crc8    (ctx_crc8),
    .line_valid  (line_valid),
    .line_data   (line_data),
    .line_pop    (line_pop),
    .ks_valid    (ks_valid),
    .ks_data     (ks_data),
    .ks_pop      (ks_pop),
    .blk_valid   (blk_valid),
    .blk_data    (blk_data),
    .blk_last    (blk_last),
    .blk_take    (blk_take),
    .tag_valid   (tag_valid),
    .tag_data    (tag_data),
    .tag_pop     (tag_pop),
    .free_count  (free_count),
    .pipe_words  (pipe_words),
    .pack_busy   (pack_busy),
    .piece_valid (piece_valid),
    .piece_kind  (piece_kind),
    .piece_data  (piece_data),
    .piece_count (piece_count),
    .piece_crc   (piece_crc),
    .busy        (build_busy)
  );

  // PACKING AND FCS
  dstx_framer_pack u_pack (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .piece_valid (piece_valid),
    .piece_kind  (piece_kind),
    .piece_data  (piece_data),
    .piece_count (piece_count),
    .piece_crc   (piece_crc),
    .busy        (pack_busy),
    .pipe_words  (pipe_words),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_start    (wr_start),
    .wr_term     (wr_term),
    .wr_lane     (wr_lane)
  );

  // WORD QUEUE AND LINE OUTPUT
  dstx_framer_out u_out (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .line_down    (line_down),
    .line_left    (line_frame_left),
    .line_stopped (line_stopped),
    .frame_start  (accept),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_start     (wr_start),
    .wr_term      (wr_term),
    .wr_lane      (wr_lane),
    .free_count   (free_count),
    .xg_data      (xg_data),
    .xg_ctrl      (xg_ctrl),
    .xg_next      (xg_next),
    .ev_sent      (ev_sent),
    .ev_drop_line (ev_drop_line),
    .busy         (out_busy)
  );

  // KEY IN USE
  // A zeroize is reported done only when this has fallen, so it covers every
  // accepted frame from its table read until its last word is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_in_use <= 1'b0;
    end else begin
      key_in_use <= sched_busy || ctx_valid || !gcm_idle || tag_valid || build_busy
                    || pack_busy || (pipe_words != 2'd0) || out_busy;
    end
  end

endmodule

// Alcor-DSTX, the 10G-EPON OLT downstream transmitter slice.
module alcor_dstx #(
  parameter int GHASH_DIGIT = 16
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          frm_valid,
  output logic          frm_ready,
  input  logic [63:0]   frm_data,
  input  logic          frm_sop,
  input  logic          frm_eop,
  input  logic [2:0]    frm_empty,
  input  logic [15:0]   frm_llid,
  input  logic [7:0]    frm_sa,
  input  logic          clk_line,
  input  logic          rst_line_n,
  output logic [63:0]   tx_data,
  input  logic          clk_ahb,
  input  logic          rst_ahb_n,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic          ahb_irq,
  input  logic [575:0]  pass_in,
  output logic [575:0]  pass_out,
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   scan_in,      // connected by the scan step
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   scan_out
);

  // CLOCKS AND RESETS

  logic clk_core_g0;
  logic clk_core_g1;
  logic clk_core_g2;
  logic clk_core_g3;
  logic clk_line_root;
  logic clk_ahb_root;
  logic rst_core_g0_n;
  logic rst_core_g1_n;
  logic rst_core_g2_n;
  logic rst_line_path_n;
  logic line_down;
  logic rst_core_g3_n;
  logic line_frame_left;
  logic line_stopped;
  logic rst_line_side_n;
  logic line_ready;
  logic rst_ahb_q_n;

  // FRAME INPUT AND BUFFER

  logic         wr_en;
  logic [8:0]   wr_line;
  logic [127:0] wr_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [8:0]   desc_first_line;
  logic [10:0]  desc_length;
  logic [15:0]  desc_llid;
  logic [7:0]   desc_sa;
  logic [8:0]   free_line;
  logic         rd_req;
  logic [8:0]   rd_line;
  logic         rd_gnt;
  logic         rd_valid;
  logic [127:0] rd_data;

  // TABLE AND KEY LOAD

  logic         tbl_req;
  logic [7:0]   tbl_index;
  logic         tbl_gnt;
  logic         tbl_rsp_valid;
  logic         tbl_rsp_usable;
  logic         tbl_rsp_parity_error;
  logic [127:0] tbl_rsp_key;
  logic [127:0] tbl_rsp_h;
  logic [31:0]  tbl_rsp_pn;
  logic         sweep_start;
  logic         sweep_busy;
  logic         ld_req;
  logic [7:0]   ld_index;
  logic [127:0] ld_key;
  logic [127:0] ld_h;
  logic [31:0]  ld_pn;
  logic         ld_parity_invert;
  logic         ld_done;
  logic         hk_req;
  logic [127:0] hk_key;
  logic         hk_done;
  logic [127:0] hk_h;
  logic         key_in_use;
  logic         key_clear;

  // CRYPTO CORES

  logic         aes_in_valid;
  logic         aes_in_ready;
  logic [127:0] aes_in_key;
  logic [127:0] aes_in_block;
  logic [1:0]   aes_in_tag;
  logic         aes_out_valid;
  logic [127:0] aes_out_block;
  logic [1:0]   aes_out_tag;
  logic [127:0] gh_h;
  logic         gh_clear;
  logic         gh_blk_valid;
  logic         gh_blk_ready;
  logic [127:0] gh_blk;
  logic [127:0] gh_y;
  logic         gh_busy;

  // LINE PATH

  logic [63:0]  xg_data;
  logic [7:0]   xg_ctrl;
  logic         xg_next;
  logic         cfg_fec_en;
  logic [47:0]  cfg_sci_mac;
  logic [31:0]  cfg_pn_threshold;

  // EVENTS

  logic         ev_sent;
  logic         ev_drop_unusable;
  logic         ev_drop_parity;
  logic         ev_drop_length;
  logic         ev_drop_line;
  logic         ev_load_done;
  logic         ev_zeroize_done;
  logic [5:0]   core_event;
  logic         ev_pn_threshold;
  logic         pn_event;
  logic [7:0]   pn_event_index;

  // COMMANDS AND STATUS

  logic         cmd_valid;
  logic         cmd_accept;
  logic         cmd_closed;
  logic         cmd_withdrawn;
  logic [2:0]   cmd_op;
  logic [7:0]   cmd_index;
  logic [127:0] cmd_key;
  logic [31:0]  cmd_pn;
  logic         cmd_parity_invert;
  logic         cfg_take;
  logic         snap_take;
  logic         load_busy;
  logic         issue;
  logic [2:0]   issue_op;
  logic [7:0]   issue_index;
  logic         issue_parity_invert;
  logic         issue_fec_en;
  logic [47:0]  issue_sci_mac;
  logic [31:0]  issue_pn_threshold;
  logic [127:0] stage_key;
  logic [31:0]  stage_pn;
  logic         pending;
  logic         accepted;
  logic [2:0]   accepted_op;
  logic         request;
  logic [2:0]   request_op;
  logic [7:0]   request_index;
  logic [127:0] request_key;
  logic [31:0]  request_pn;
  logic         request_parity_invert;
  logic         request_fec_en;
  logic [47:0]  request_sci_mac;
  logic [1:0]   handshake_state;
  logic         status_busy;
  logic         status_core_ready;
  logic [4:0][31:0] snapshot;

  assign scan_out = '0;

  // CLOCK AND TEST CONTROL

  dstx_clock_ctrl u_clk_ctrl (
    .clk_core      (clk_core),
    .clk_line      (clk_line),
    .clk_ahb       (clk_ahb),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_core_g0   (clk_core_g0),
    .clk_core_g1   (clk_core_g1),
    .clk_core_g2   (clk_core_g2),
    .clk_core_g3   (clk_core_g3),
    .clk_line_root (clk_line_root),
    .clk_ahb_root  (clk_ahb_root)
  );

  dstx_ctl_resets u_resets (
    .clk_core_g0     (clk_core_g0),
    .clk_core_g1     (clk_core_g1),
    .clk_core_g2     (clk_core_g2),
    .clk_core_g3     (clk_core_g3),
    .clk_line_root   (clk_line_root),
    .clk_ahb_root    (clk_ahb_root),
    .rst_core_n      (rst_core_n),
    .rst_line_n      (rst_line_n),
    .rst_ahb_n       (rst_ahb_n),
    .rst_core_g0_n   (rst_core_g0_n),
    .rst_core_g1_n   (rst_core_g1_n),
    .rst_core_g2_n   (rst_core_g2_n),
    .rst_core_g3_n   (rst_core_g3_n),
    .rst_line_path_n (rst_line_path_n),
    .line_down       (line_down),
    .rst_line_side_n (rst_line_side_n),
    .line_ready      (line_ready),
    .rst_ahb_q_n     (rst_ahb_q_n)
  );

  // BAND 0

  dstx_frame_in u_frame_in (
    .clk             (clk_core_g0),
    .scan_en         (scan_en),
    .rst_n           (rst_core_g0_n),
    .sweep_busy      (sweep_busy),
    .frm_valid       (frm_valid),
    .frm_ready       (frm_ready),
    .frm_data        (frm_data),
    .frm_sop         (frm_sop),
    .frm_eop         (frm_eop),
    .frm_empty       (frm_empty),
    .frm_llid        (frm_llid),
    .frm_sa          (frm_sa),
    .wr_en           (wr_en),
    .wr_line         (wr_line),
    .wr_data         (wr_data),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_first_line (desc_first_line),
    .desc_length     (desc_length),
    .desc_llid       (desc_llid),
    .desc_sa         (desc_sa),
    .free_line       (free_line),
    .ev_drop_length  (ev_drop_length)
  );

  dstx_frame_buffer u_frame_buffer (
    .clk      (clk_core_g0),
    .rst_n    (rst_core_g0_n),
    .scan_en  (scan_en),
    .wr_en    (wr_en),
    .wr_line  (wr_line),
    .wr_data  (wr_data),
    .rd_req   (rd_req),
    .rd_line  (rd_line),
    .rd_gnt   (rd_gnt),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  dstx_pass_bus u_pass_bus (
    .clk      (clk_core_g0),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // BAND 1

  dstx_framer u_framer (
    .clk                  (clk_core_g1),
    .scan_en              (scan_en),
    .rst_n                (rst_core_g1_n),
    .line_down            (line_down),
    .line_frame_left      (line_frame_left),
    .line_stopped         (line_stopped),
    .cfg_sci_mac          (cfg_sci_mac),
    .cfg_pn_threshold     (cfg_pn_threshold),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_first_line      (desc_first_line),
    .desc_length          (desc_length),
    .desc_llid            (desc_llid),
    .desc_sa              (desc_sa),
    .free_line            (free_line),
    .rd_req               (rd_req),
    .rd_line              (rd_line),
    .rd_gnt               (rd_gnt),
    .rd_valid             (rd_valid),
    .rd_data              (rd_data),
    .tbl_req              (tbl_req),
    .tbl_index            (tbl_index),
    .tbl_gnt              (tbl_gnt),
    .tbl_rsp_valid        (tbl_rsp_valid),
    .tbl_rsp_usable       (tbl_rsp_usable),
    .tbl_rsp_parity_error (tbl_rsp_parity_error),
    .tbl_rsp_key          (tbl_rsp_key),
    .tbl_rsp_h            (tbl_rsp_h),
    .tbl_rsp_pn           (tbl_rsp_pn),
    .aes_in_valid         (aes_in_valid),
    .aes_in_ready         (aes_in_ready),
    .aes_in_key           (aes_in_key),
    .aes_in_block         (aes_in_block),
    .aes_in_tag           (aes_in_tag),
    .aes_out_valid        (aes_out_valid),
    .aes_out_block        (aes_out_block),
    .aes_out_tag          (aes_out_tag),
    .gh_h                 (gh_h),
    .gh_clear             (gh_clear),
    .gh_blk_valid         (gh_blk_valid),
    .gh_blk_ready         (gh_blk_ready),
    .gh_blk               (gh_blk),
    .gh_y                 (gh_y),
    .gh_busy              (gh_busy),
    .hk_req               (hk_req),
    .hk_key               (hk_key),
    .hk_done              (hk_done),
    .hk_h                 (hk_h),
    .xg_data              (xg_data),
    .xg_ctrl              (xg_ctrl),
    .xg_next              (xg_next),
    .ev_sent              (ev_sent),
    .ev_drop_unusable     (ev_drop_unusable),
    .ev_drop_parity       (ev_drop_parity),
    .ev_pn_threshold      (ev_pn_threshold),
    .ev_drop_line         (ev_drop_line),
    .key_in_use           (key_in_use),
    .key_clear            (key_clear)
  );

  dstx_aes_core u_aes (
    .clk       (clk_core_g1),
    .scan_en   (scan_en),
    .rst_n     (rst_core_g1_n),
    .in_valid  (aes_in_valid),
    .in_ready  (aes_in_ready),
    .in_key    (aes_in_key),
    .in_block  (aes_in_block),
    .in_tag    (aes_in_tag),
    .out_valid (aes_out_valid),
    .out_block (aes_out_block),
    .out_tag   (aes_out_tag),
    .key_clear (key_clear)
  );

  dstx_ghash #(.DIGIT(GHASH_DIGIT)) u_ghash (
    .clk       (clk_core_g1),
    .scan_en   (scan_en),
    .rst_n     (rst_core_g1_n),
    .h         (gh_h),
    .clear     (gh_clear),
    .blk_valid (gh_blk_valid),
    .blk_ready (gh_blk_ready),
    .blk       (gh_blk),
    .y         (gh_y),
    .busy      (gh_busy)
  );

  // BAND 2

  dstx_assoc_table u_assoc_table (
    .clk                  (clk_core_g2),
    .rst_n                (rst_core_g2_n),
    .scan_en              (scan_en),
    .sweep_start          (sweep_start),
    .sweep_busy           (sweep_busy),
    .tbl_req              (tbl_req),
    .tbl_index            (tbl_index),
    .tbl_gnt              (tbl_gnt),
    .tbl_rsp_valid        (tbl_rsp_valid),
    .tbl_rsp_usable       (tbl_rsp_usable),
    .tbl_rsp_parity_error (tbl_rsp_parity_error),
    .tbl_rsp_key          (tbl_rsp_key),
    .tbl_rsp_h            (tbl_rsp_h),
    .tbl_rsp_pn           (tbl_rsp_pn),
    .ld_req               (ld_req),
    .ld_index             (ld_index),
    .ld_key               (ld_key),
    .ld_h                 (ld_h),
    .ld_pn                (ld_pn),
    .ld_parity_invert     (ld_parity_invert),
    .ld_done              (ld_done),
    .key_clear            (key_clear)
  );

  dstx_key_load u_key_load (
    .clk               (clk_core_g2),
    .scan_en           (scan_en),
    .rst_n             (rst_core_g2_n),
    .cmd_valid         (cmd_valid),
    .cmd_accept        (cmd_accept),
    .cmd_op            (cmd_op),
    .cmd_index         (cmd_index),
    .cmd_key           (cmd_key),
    .cmd_pn            (cmd_pn),
    .cmd_parity_invert (cmd_parity_invert),
    .cmd_closed        (cmd_closed),
    .cmd_withdrawn     (cmd_withdrawn),
    .cfg_take          (cfg_take),
    .snap_take         (snap_take),
    .sweep_busy        (sweep_busy),
    .sweep_start       (sweep_start),
    .key_in_use        (key_in_use),
    .hk_req            (hk_req),
    .hk_key            (hk_key),
    .hk_done           (hk_done),
    .hk_h              (hk_h),
    .ld_req            (ld_req),
    .ld_index          (ld_index),
    .ld_key            (ld_key),
    .ld_h              (ld_h),
    .ld_pn             (ld_pn),
    .ld_parity_invert  (ld_parity_invert),
    .ld_done           (ld_done),
    .busy              (load_busy),
    .ev_load_done      (ev_load_done),
    .ev_zeroize_done   (ev_zeroize_done),
    .key_clear         (key_clear)
  );

  dstx_cmd_cdc_core u_cmd_core (
    .clk                   (clk_core_g2),
    .scan_en               (scan_en),
    .rst_n                 (rst_core_g2_n),
    .request               (request),
    .ahb_reset_n           (rst_ahb_q_n),
    .request_op            (request_op),
    .request_index         (request_index),
    .request_key           (request_key),
    .request_pn            (request_pn),
    .request_parity_invert (request_parity_invert),
    .request_fec_en        (request_fec_en),
    .request_sci_mac       (request_sci_mac),
    .handshake_state       (handshake_state),
    .cmd_valid             (cmd_valid),
    .cmd_accept            (cmd_accept),
    .cmd_closed            (cmd_closed),
    .cmd_withdrawn         (cmd_withdrawn),
    .cmd_op                (cmd_op),
    .cmd_index             (cmd_index),
    .cmd_key               (cmd_key),
    .cmd_pn                (cmd_pn),
    .cmd_parity_invert     (cmd_parity_invert),
    .cfg_take              (cfg_take),
    .snap_take             (snap_take),
    .cfg_fec_en            (cfg_fec_en),
    .cfg_sci_mac           (cfg_sci_mac),
    .cfg_pn_threshold      (cfg_pn_threshold),
    .load_busy             (load_busy),
    .sweep_busy            (sweep_busy),
    .status_busy           (status_busy),
    .status_core_ready     (status_core_ready)
  );

  dstx_counters u_counters (
    .clk              (clk_core_g2),
    .scan_en          (scan_en),
    .rst_n            (rst_core_g2_n),
    .ev_sent          (ev_sent),
    .ev_drop_unusable (ev_drop_unusable),
    .ev_drop_parity   (ev_drop_parity),
    .ev_drop_length   (ev_drop_length),
    .ev_drop_line     (ev_drop_line),
    .snap_take        (snap_take),
    .snapshot         (snapshot)
  );

  dstx_event_sync #(.WIDTH(6)) u_event_sync (
    .src_clk   (clk_core_g2),
    .src_rst_n (rst_core_g2_n),
    .src_event ({ev_drop_line, ev_drop_length, ev_drop_parity, ev_drop_unusable, ev_zeroize_done, ev_load_done}),
    .dst_clk   (clk_ahb_root),
    .dst_rst_n (rst_ahb_q_n),
    .dst_event (core_event)
  );

  dstx_pn_event_sync u_pn_event_sync (
    .src_clk   (clk_core_g2),
    .src_rst_n (rst_core_g2_n),
    .src_event (ev_pn_threshold),
    .src_index (tbl_index),
    .dst_clk   (clk_ahb_root),
    .dst_rst_n (rst_ahb_q_n),
    .dst_event (pn_event),
    .dst_index (pn_event_index)
  );

  // AHB DOMAIN

  dstx_ahb_regs u_ahb_regs (
    .clk                 (clk_ahb_root),
    .scan_en             (scan_en),
    .rst_n               (rst_ahb_q_n),
    .rst_port_n          (rst_ahb_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_irq             (ahb_irq),
    .issue               (issue),
    .issue_op            (issue_op),
    .issue_index         (issue_index),
    .issue_parity_invert (issue_parity_invert),
    .issue_fec_en        (issue_fec_en),
    .issue_sci_mac       (issue_sci_mac),
    .issue_pn_threshold  (issue_pn_threshold),
    .stage_key           (stage_key),
    .stage_pn            (stage_pn),
    .pending             (pending),
    .accepted            (accepted),
    .accepted_op         (accepted_op),
    .core_event          (core_event),
    .pn_event            (pn_event),
    .pn_event_index      (pn_event_index),
    .status_busy         (status_busy),
    .status_core_ready   (status_core_ready),
    .status_line_ready   (line_ready),
    .snapshot            (snapshot)
  );

  dstx_cmd_cdc_ahb u_cmd_ahb (
    .clk                   (clk_ahb_root),
    .scan_en               (scan_en),
    .rst_n                 (rst_ahb_q_n),
    .issue                 (issue),
    .issue_op              (issue_op),
    .issue_index           (issue_index),
    .issue_parity_invert   (issue_parity_invert),
    .issue_fec_en          (issue_fec_en),
    .issue_sci_mac         (issue_sci_mac),
    .issue_pn_threshold    (issue_pn_threshold),
    .stage_key             (stage_key),
    .stage_pn              (stage_pn),
    .pending               (pending),
    .accepted              (accepted),
    .accepted_op           (accepted_op),
    .request               (request),
    .request_op            (request_op),
    .request_index         (request_index),
    .request_key           (request_key),
    .request_pn            (request_pn),
    .request_parity_invert (request_parity_invert),
    .request_fec_en        (request_fec_en),
    .request_sci_mac       (request_sci_mac),
    .handshake_state       (handshake_state)
  );

  // BAND 3

  dstx_line_path u_line_path (
    .clk         (clk_core_g3),
    .scan_en     (scan_en),
    .rst_n       (rst_line_path_n),
    .rst_core_n  (rst_core_g3_n),
    .line_down   (line_down),
    .cfg_fec_en  (cfg_fec_en),
    .xg_data     (xg_data),
    .xg_ctrl     (xg_ctrl),
    .xg_next     (xg_next),
    .clk_line    (clk_line_root),
    .rst_line_n  (rst_line_side_n),
    .tx_data     (tx_data),
    .frame_left  (line_frame_left),
    .line_stopped(line_stopped)
  );

endmodule

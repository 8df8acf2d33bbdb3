// Takes the next frame descriptor, reads its table entry and starts or drops the frame.
module dstx_framer_sched (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         line_down,       // no frame starts while the core sees a line reset
  input  logic [47:0]  cfg_sci_mac,
  input  logic [31:0]  cfg_pn_threshold,
  input  logic         next_ok,         // the previous frame has left the GCM and the reader

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [10:0]  desc_length,
  input  logic [15:0]  desc_llid,
  input  logic [7:0]   desc_sa,

  output logic         tbl_req,
  output logic [7:0]   tbl_index,
  input  logic         tbl_gnt,
  input  logic         tbl_rsp_valid,
  input  logic         tbl_rsp_usable,
  input  logic         tbl_rsp_parity_error,
  input  logic [31:0]  tbl_rsp_pn,

  output logic         accept,
  output logic         drop,
  output logic         busy,            // a table read is asked for or awaited

  // Context of the accepted frame, held until the next one is accepted
  output logic         ctx_valid,
  input  logic         ctx_take,
  output logic [47:0]  ctx_sci_mac,
  output logic [15:0]  ctx_llid,
  output logic         ctx_an,
  output logic [31:0]  ctx_pn,
  output logic [10:0]  ctx_length,
  output logic [7:0]   ctx_crc8,

  output logic         ev_drop_unusable,
  output logic         ev_drop_parity,
  output logic         ev_pn_threshold  // sent with P at or above the threshold
);

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_REQUEST = 2'd1;
  localparam logic [1:0] STATE_WAIT    = 2'd2;
  localparam logic [1:0] STATE_POP     = 2'd3;

  logic [1:0] state;
  logic [7:0] crc8;
  logic       response;
  logic       accept_q;
  logic       pn_high_above;   // P[31:16] > T[31:16]
  logic       pn_high_equal;   // P[31:16] == T[31:16]
  logic       pn_low_at;       // P[15:0] >= T[15:0]
  logic       pn_threshold_on; // T != 0

  assign response = (state == STATE_WAIT) && tbl_rsp_valid;
  assign accept = response && tbl_rsp_usable && !tbl_rsp_parity_error;
  assign drop = response && !(tbl_rsp_usable && !tbl_rsp_parity_error);
  assign busy = (state != STATE_IDLE);

  // TABLE READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      tbl_req <= 1'b0;
      tbl_index <= 8'd0;
      desc_ready <= 1'b0;
      ctx_valid <= 1'b0;
      ev_drop_unusable <= 1'b0;
      ev_drop_parity <= 1'b0;
      accept_q <= 1'b0;
      ev_pn_threshold <= 1'b0;
    end else begin
      desc_ready <= 1'b0;
      ev_drop_unusable <= 1'b0;
      ev_drop_parity <= 1'b0;
      accept_q <= accept;
      ev_pn_threshold <= accept_q && (pn_high_above || (pn_high_equal && pn_low_at));

      case (state)
        STATE_IDLE: begin
          if (desc_valid && next_ok && !ctx_valid && !line_down) begin
            tbl_req <= 1'b1;
            tbl_index <= desc_sa;
            state <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (tbl_gnt) begin
            tbl_req <= 1'b0;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (tbl_rsp_valid) begin
            desc_ready <= 1'b1;
            ev_drop_parity <= tbl_rsp_parity_error;
            ev_drop_unusable <= !tbl_rsp_parity_error && !tbl_rsp_usable;
            state <= STATE_POP;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase

      if (accept) begin
        ctx_valid <= 1'b1;
      end else if (ctx_take) begin
        ctx_valid <= 1'b0;
      end
    end
  end

  // THRESHOLD COMPARE
  // The compare is split at bit 16 and ended a cycle after the accept. The
  // table's read register sits on a later clock root than this unit, so a
  // whole compare in the accept cycle leaves little slack. Both halves take
  // the threshold of the accept cycle, as the SCI of the context does.
  // A threshold of 0 turns the compare off. pn_high_above and pn_low_at
  // are cleared for it, so that no frame can pass.
  assign pn_threshold_on = |cfg_pn_threshold;

  always_ff @(posedge clk) begin
    pn_high_above <= pn_threshold_on && (tbl_rsp_pn[31:16] > cfg_pn_threshold[31:16]);
    pn_high_equal <= tbl_rsp_pn[31:16] == cfg_pn_threshold[31:16];
    pn_low_at <= pn_threshold_on && (tbl_rsp_pn[15:0] >= cfg_pn_threshold[15:0]);
  end

  // CONTEXT
  dstx_crc8 u_crc8 (
    .llid (desc_llid),
    .crc  (crc8)
  );

  // The gate opens on every table response, so that the usable and parity flags stay off its enable.
  logic ctx_open;
  logic clk_ctx;

  assign ctx_open = !rst_n || response;

  dstx_clock_gate #(.LOAD(116)) u_gate_ctx (
    .clk         (clk),
    .enable      (ctx_open),
    .test_enable (scan_en),
    .gclk        (clk_ctx)
  );

  always_ff @(posedge clk_ctx) begin
    if (accept) begin
      ctx_sci_mac <= cfg_sci_mac;
      ctx_llid <= desc_llid;
      ctx_an <= desc_sa[0];
      ctx_pn <= tbl_rsp_pn;
      ctx_length <= desc_length;
      ctx_crc8 <= crc8;
    end
  end

  // IDLE CHECKS

  ctx_idle: assert property (@(posedge clk) disable iff (!rst_n)
                             (state != STATE_WAIT) |=> $stable({ctx_sci_mac, ctx_llid, ctx_an, ctx_pn, ctx_length,
                                                                 ctx_crc8}))
    else $error("ctx changed while no table response awaited");

endmodule

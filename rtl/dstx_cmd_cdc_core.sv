// Core side of the command handshake, the configuration shadow and the status.
module dstx_cmd_cdc_core (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         request,            // from the AHB side, asynchronous
  input  logic         ahb_reset_n,        // registered AHB reset, asynchronous
  input  logic [2:0]   request_op,         // payload, held by the AHB side
  input  logic [7:0]   request_index,
  input  logic [127:0] request_key,
  input  logic [31:0]  request_pn,
  input  logic         request_parity_invert,
  input  logic         request_fec_en,
  input  logic [47:0]  request_sci_mac,
  output logic [1:0]   handshake_state,    // Gray coded, to the AHB side
  output logic         cmd_valid,
  input  logic         cmd_accept,
  output logic         cmd_closed,         // the request fell after the acknowledge
  output logic         cmd_withdrawn,      // AHB reset seen before that
  output logic [2:0]   cmd_op,
  output logic [7:0]   cmd_index,
  output logic [127:0] cmd_key,
  output logic [31:0]  cmd_pn,
  output logic         cmd_parity_invert,
  input  logic         cfg_take,
  input  logic         snap_take,
  output logic         cfg_fec_en,
  output logic [47:0]  cfg_sci_mac,
  output logic [31:0]  cfg_pn_threshold,
  input  logic         load_busy,
  input  logic         sweep_busy,
  output logic         status_busy,
  output logic         status_core_ready
);

  localparam logic [2:0] OP_CONFIG = 3'd3;
  localparam logic [2:0] OP_SNAPSHOT = 3'd4;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] PRESENT = 2'b01;
  localparam logic [1:0] ACCEPTED = 2'b11;
  localparam logic [1:0] RELEASE = 2'b10;

  logic request_seen;
  logic ahb_up;
  logic take_wait;        // accepted, waiting for cfg_take or snap_take
  logic needs_take;
  logic take_now;

  // HANDSHAKE

  dstx_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The AHB reset falls one AHB cycle ahead of the request and crosses through
  // an equal synchronizer, so it is seen no later than the request's fall.
  dstx_sync u_sync_ahb_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ahb_reset_n),
    .q     (ahb_up)
  );

  assign needs_take = (request_op == OP_CONFIG) || (request_op == OP_SNAPSHOT);
  assign take_now = cfg_take | snap_take;

  // The acknowledge of CONFIG and SNAPSHOT waits for the take pulse, so the
  // payload is still held when the shadow copies it, and the snapshot is
  // already stable when the AHB side sees the acknowledge.
  // While the AHB side is in reset the core drops its view of the request and
  // of its acknowledge, and a command not yet closed is withdrawn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_state <= IDLE;
      take_wait <= 1'b0;
    end else if (!ahb_up) begin
      handshake_state <= IDLE;
      take_wait <= 1'b0;
    end else begin
      case (handshake_state)
        IDLE: begin
          if (request_seen) begin
            handshake_state <= PRESENT;
          end
        end
        PRESENT: begin
          if (take_wait) begin
            if (take_now) begin
              take_wait <= 1'b0;
              handshake_state <= ACCEPTED;
            end
          end else if (!request_seen) begin
            handshake_state <= IDLE;
          end else if (cmd_accept) begin
            if (needs_take && !take_now) begin
              take_wait <= 1'b1;
            end else begin
              handshake_state <= ACCEPTED;
            end
          end
        end
        ACCEPTED: begin
          if (!request_seen) begin
            handshake_state <= RELEASE;
          end
        end
        default: begin
          handshake_state <= IDLE;
        end
      endcase
    end
  end

  assign cmd_valid = (handshake_state == PRESENT) & request_seen & ~take_wait & ahb_up;
  assign cmd_closed = (handshake_state == ACCEPTED) & ~request_seen & ahb_up;
  assign cmd_withdrawn = (handshake_state == ACCEPTED) & ~ahb_up;
  assign cmd_op = request_op;
  assign cmd_index = request_index;
  assign cmd_key = request_key;
  assign cmd_pn = request_pn;
  assign cmd_parity_invert = request_parity_invert;

  // CONFIGURATION SHADOW

  // CONFIG sends the packet number threshold in the payload word that
  // carries PN_INIT for LOAD.
  // The shadow's gate takes cfg_take, a register of the key-load engine, and the
  // synchronizer's output, never the raw request.
  logic config_open;
  logic clk_config;

  assign config_open = !rst_n || (cfg_take && ahb_up);

  dstx_clock_gate #(.LOAD(81)) u_gate_config (
    .clk         (clk),
    .enable      (config_open),
    .test_enable (scan_en),
    .gclk        (clk_config)
  );

  always_ff @(posedge clk_config) begin
    if (!rst_n) begin
      cfg_fec_en <= 1'b1;
      cfg_sci_mac <= '0;
      cfg_pn_threshold <= 32'hC000_0000;
    end else if (cfg_take && ahb_up) begin
      cfg_fec_en <= request_fec_en;
      cfg_sci_mac <= request_sci_mac;
      cfg_pn_threshold <= request_pn;
    end
  end

  config_hold: assert property (@(posedge clk) disable iff (!rst_n) !take_wait |=> $stable({cfg_fec_en, cfg_sci_mac, cfg_pn_threshold}))
    else $error("config shadow changed while cmd_cdc_core idle");

  // STATUS TOWARD THE AHB SIDE

  // Ready is set when the sweep after reset ends and stays set through
  // later zeroize sweeps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_core_ready <= 1'b0;
    end else begin
      status_busy <= load_busy | sweep_busy;
      if (!sweep_busy) begin
        status_core_ready <= 1'b1;
      end
    end
  end

endmodule

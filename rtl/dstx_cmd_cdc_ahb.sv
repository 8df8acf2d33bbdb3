// AHB side of the command handshake to the core.
module dstx_cmd_cdc_ahb (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         issue,               // CMD written with a valid OP while idle
  input  logic [2:0]   issue_op,
  input  logic [7:0]   issue_index,
  input  logic         issue_parity_invert,
  input  logic         issue_fec_en,
  input  logic [47:0]  issue_sci_mac,
  input  logic [31:0]  issue_pn_threshold,
  input  logic [127:0] stage_key,
  input  logic [31:0]  stage_pn,
  output logic         pending,
  output logic         accepted,            // the core has taken the command, one cycle
  output logic [2:0]   accepted_op,
  output logic         request,
  output logic [2:0]   request_op,
  output logic [7:0]   request_index,
  output logic [127:0] request_key,
  output logic [31:0]  request_pn,
  output logic         request_parity_invert,
  output logic         request_fec_en,
  output logic [47:0]  request_sci_mac,
  input  logic [1:0]   handshake_state      // from the core, asynchronous
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [2:0] OP_CONFIG = 3'd3;

  // Resets during a handshake:
  // - AHB reset before the core has seen the request: the request drops, and
  //   the command is withdrawn. A short request pulse may still reach the
  //   core, which then takes or drops it as in the next case.
  // - AHB reset while the core presents the command: the core sees the
  //   registered AHB reset and drops it. A load that the core had accepted
  //   but whose handshake had not closed is withdrawn and never written;
  //   ZEROIZE, CONFIG and SNAPSHOT already accepted still run.
  // - AHB reset after the acknowledge: the core sees the request fall and
  //   returns to idle through RELEASE.
  // - Core reset with the request pending: the core state returns to IDLE,
  //   the request stays, and the core presents it again after its reset and
  //   takes it after the sweep.
  // - Core reset after acceptance, before the AHB side has seen it: the
  //   state jumps from ACCEPTED to IDLE and is read here either as PRESENT
  //   (the request stays, and the command runs again after the sweep) or as
  //   RELEASE (accepted, as it was).
  // - Both together: both sides restart from idle.
  // The payload is copied into the request registers only when a request is
  // raised, which needs the core seen in IDLE and the settle count expired.
  // These registers are not reset, so neither an AHB reset nor a register
  // write can change what a core still presenting an old request reads.
  // The settle count holds the first request after an AHB reset for nine
  // cycles after the old request fell. That covers the state synchronizer's
  // reset value and an old request still inside the core's synchronizer, as
  // long as the core clock is faster than a third of the AHB clock.

  logic [1:0] state_seen;
  logic [2:0] settle;
  logic [2:0] issued_op;
  logic [7:0] issued_index;
  logic       issued_parity_invert;
  logic       issued_fec_en;
  logic [47:0] issued_sci_mac;
  logic [31:0] issued_pn_threshold;
  logic       raise;

  dstx_sync #(.WIDTH(2)) u_sync_state (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (handshake_state),
    .q     (state_seen)
  );

  // COMMAND CAPTURE

  logic issued_open;
  logic clk_issued;

  assign issued_open = issue;

  dstx_clock_gate #(.LOAD(93)) u_gate_issued (
    .clk         (clk),
    .enable      (issued_open),
    .test_enable (scan_en),
    .gclk        (clk_issued)
  );

  always_ff @(posedge clk_issued) begin
    if (issue) begin
      issued_op <= issue_op;
      issued_index <= issue_index;
      issued_parity_invert <= issue_parity_invert;
      issued_fec_en <= issue_fec_en;
      issued_sci_mac <= issue_sci_mac;
      issued_pn_threshold <= issue_pn_threshold;
    end
  end

  // REQUEST

  assign raise = pending & ~request & (state_seen == IDLE) & (settle == 3'd0);
  assign accepted = request & state_seen[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'd7;
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (issue) begin
        pending <= 1'b1;
      end else if (raise) begin
        request <= 1'b1;
      end else if (accepted) begin
        request <= 1'b0;
        pending <= 1'b0;
      end
    end
  end

  // The key is cleared once no request is up and the core is seen idle after
  // the settle count, the same condition under which a new one may be raised,
  // so no core that still presents a request can read the cleared key.
  always_ff @(posedge clk) begin
    if (raise) begin
      request_key <= stage_key;
    end else if (~request & (state_seen == IDLE) & (settle == 3'd0)) begin
      request_key <= '0;
    end
  end

  // The key stays on the free-running clock, because its clear holds on almost every
  // idle cycle and a gate would stay open.
  logic request_open;
  logic clk_request;

  assign request_open = raise;

  dstx_clock_gate #(.LOAD(93)) u_gate_request (
    .clk         (clk),
    .enable      (request_open),
    .test_enable (scan_en),
    .gclk        (clk_request)
  );

  always_ff @(posedge clk_request) begin
    if (raise) begin
      request_op <= issued_op;
      request_index <= issued_index;
      request_pn <= (issued_op == OP_CONFIG) ? issued_pn_threshold : stage_pn;
      request_parity_invert <= issued_parity_invert;
      request_fec_en <= issued_fec_en;
      request_sci_mac <= issued_sci_mac;
    end
  end

  assign accepted_op = request_op;

  // IDLE CHECKS

  issued_hold: assert property (@(posedge clk) disable iff (!rst_n) pending |=> $stable({issued_op, issued_index, issued_parity_invert, issued_fec_en, issued_sci_mac, issued_pn_threshold}))
    else $error("issued changed while cmd_cdc_ahb holds a command");

  request_hold: assert property (@(posedge clk) disable iff (!rst_n) (request || !pending) |=> $stable({request_op, request_index, request_pn, request_parity_invert, request_fec_en, request_sci_mac}))
    else $error("request changed while cmd_cdc_ahb idle");

endmodule

// Four-phase crossing of the packet number threshold event and its association index.
module dstx_pn_event_sync (
  input  logic       src_clk,
  input  logic       src_rst_n,
  input  logic       src_event,   // one cycle, from a register
  input  logic [7:0] src_index,   // valid with src_event
  input  logic       dst_clk,
  input  logic       dst_rst_n,
  output logic       dst_event,
  output logic [7:0] dst_index    // valid with dst_event
);

  logic       pending;
  logic [7:0] pending_index;
  logic       launch;
  logic       request;
  logic [7:0] request_index;
  logic       request_seen;
  logic       acknowledge;
  logic       acknowledge_seen;

  // SOURCE SIDE

  // Events that arrive while a request is out are merged into one, which
  // keeps the index of the first of them.
  assign launch = (pending | src_event) & ~request & ~acknowledge_seen;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= (pending | src_event) & ~launch;
      request <= launch | (request & ~acknowledge_seen);
    end
  end

  // The indexes have no reset, because each is read only while its flag is
  // set. The request index changes only at a launch, so it is stable from
  // the rise of the request until the handshake has closed.
  always_ff @(posedge src_clk) begin
    if (src_event && !pending && !launch) begin
      pending_index <= src_index;
    end
    if (launch) begin
      request_index <= pending ? pending_index : src_index;
    end
  end

  dstx_sync u_sync_acknowledge (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // DESTINATION SIDE

  dstx_sync u_sync_request (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  assign dst_event = request_seen & ~acknowledge;
  assign dst_index = request_index;

endmodule

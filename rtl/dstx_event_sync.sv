// Pulse crossing with a four-phase handshake for each event bit.
module dstx_event_sync #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_event,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_event
);

  // A plain toggle would be cleared by a source reset and read as an event
  // on the far side. A request that returns to zero cannot do that: a reset
  // of either side only drops its own level, and the other side follows.

  logic [WIDTH-1:0] event_q;
  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] launch;
  logic [WIDTH-1:0] request;
  logic [WIDTH-1:0] request_seen;
  logic [WIDTH-1:0] acknowledge;
  logic [WIDTH-1:0] acknowledge_seen;

  // SOURCE SIDE

  // Events that arrive while a request is out are merged into one, which is
  // enough for sticky flags.
  assign launch = (pending | event_q) & ~request & ~acknowledge_seen;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      event_q <= '0;
      pending <= '0;
      request <= '0;
    end else begin
      event_q <= src_event;
      pending <= (pending | event_q) & ~launch;
      request <= launch | (request & ~acknowledge_seen);
    end
  end

  dstx_sync #(.WIDTH(WIDTH)) u_sync_acknowledge (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // DESTINATION SIDE

  dstx_sync #(.WIDTH(WIDTH)) u_sync_request (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= '0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  assign dst_event = request_seen & ~acknowledge;

endmodule

// Saturating frame counters of the core and their snapshot.
module dstx_counters (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             ev_sent,
  input  logic             ev_drop_unusable,
  input  logic             ev_drop_parity,
  input  logic             ev_drop_length,
  input  logic             ev_drop_line,
  input  logic             snap_take,
  output logic [4:0][31:0] snapshot    // SENT, UNUSABLE, PARITY, LENGTH, LINE
);

  logic [4:0]       event_q;
  logic [4:0][31:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {ev_drop_line, ev_drop_length, ev_drop_parity, ev_drop_unusable, ev_sent};
    end
  end

  // COUNTERS

  logic count_open;
  logic clk_count;

  assign count_open = !rst_n || event_q != 5'd0;

  dstx_clock_gate #(.LOAD(160)) u_gate_count (
    .clk         (clk),
    .enable      (count_open),
    .test_enable (scan_en),
    .gclk        (clk_count)
  );

  always_ff @(posedge clk_count) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (event_q[i] && count[i] != 32'hFFFF_FFFF) begin
          count[i] <= count[i] + 32'd1;
        end
      end
    end
  end

  // SNAPSHOT

  logic snapshot_open;
  logic clk_snapshot;

  assign snapshot_open = !rst_n || snap_take;

  dstx_clock_gate #(.LOAD(160)) u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_open),
    .test_enable (scan_en),
    .gclk        (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else if (snap_take) begin
      snapshot <= count;
    end
  end

  // IDLE CHECKS

  count_hold: assert property (@(posedge clk) disable iff (!rst_n) event_q == 5'd0 |=> $stable(count))
    else $error("count changed while counters idle");

  snapshot_hold: assert property (@(posedge clk) disable iff (!rst_n) !snap_take |=> $stable(snapshot))
    else $error("snapshot changed while counters idle");

endmodule

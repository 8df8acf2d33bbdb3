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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else if (snap_take) begin
      snapshot <= count;
    end
  end

endmodule

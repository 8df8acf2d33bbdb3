// Reads the lines of the frame in work from the frame buffer, in order.
module dstx_framer_read #(
  parameter int DEPTH = 1
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         start,
  input  logic         skip,
  input  logic [8:0]   first_line,
  input  logic [10:0]  length,

  output logic         rd_req,
  output logic [8:0]   rd_line,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  output logic         line_valid,
  output logic [127:0] line_data,
  input  logic         line_pop,

  output logic [8:0]   free_line,
  output logic         idle
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [6:0]            line_count;
  logic [6:0]            remaining;
  logic [COUNT_BITS-1:0] held;          // granted and not yet popped
  logic [COUNT_BITS-1:0] stored;
  logic                  grant;
  logic [6:0]            remaining_next;
  logic [COUNT_BITS-1:0] held_next;

  assign line_count = 7'((length + 11'd15) >> 4);
  assign grant = rd_req && rd_gnt;

  // REQUESTS
  // A line is asked for only where the queue has room for it once it arrives.
  always_comb begin
    remaining_next = remaining;
    if (start) begin
      remaining_next = line_count;
    end else if (grant) begin
      remaining_next = remaining - 1'b1;
    end
    held_next = held + COUNT_BITS'(grant) - COUNT_BITS'(line_pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 7'd0;
      held <= '0;
      rd_req <= 1'b0;
      rd_line <= 9'd0;
      free_line <= 9'd0;
    end else begin
      remaining <= remaining_next;
      held <= held_next;
      rd_req <= (remaining_next != 7'd0) && (held_next < COUNT_BITS'(DEPTH));

      if (start) begin
        rd_line <= first_line;
        free_line <= first_line;
      end else if (skip) begin
        rd_line <= first_line + 9'(line_count);
        free_line <= first_line + 9'(line_count);
      end else begin
        if (grant) begin
          rd_line <= rd_line + 1'b1;
        end
        if (rd_valid) begin
          free_line <= free_line + 1'b1;
        end
      end
    end
  end

  // LINE QUEUE
  logic [127:0]            queue [2**POINTER_BITS];    // whole power of two, so every pointer value names an entry
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // Entries, a gate each
  logic [2**POINTER_BITS-1:0] entry_open;
  logic [2**POINTER_BITS-1:0] clk_entry;

  for (genvar i = 0; i < 2**POINTER_BITS; i++) begin : g_entry
    logic [127:0] entry;

    assign entry_open[i] = !rst_n || (rd_valid && write_pointer == POINTER_BITS'(i));

    dstx_clock_gate #(.LOAD(128)) u_gate_entry (
      .clk         (clk),
      .enable      (entry_open[i]),
      .test_enable (scan_en),
      .gclk        (clk_entry[i])
    );

    always_ff @(posedge clk_entry[i]) begin
      if (rd_valid && write_pointer == POINTER_BITS'(i)) begin
        entry <= rd_data;
      end
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (rd_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (line_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_BITS'(rd_valid) - COUNT_BITS'(line_pop);
    end
  end

  assign line_valid = (stored != '0);
  assign line_data = queue[read_pointer];
  assign idle = (remaining == 7'd0) && (held == '0);

  // IDLE CHECKS

  for (genvar i = 0; i < 2**POINTER_BITS; i++) begin : g_entry_check
    entry_idle: assert property (@(posedge clk) disable iff (!rst_n)
                                 (held == '0) || write_pointer != POINTER_BITS'(i) |=> $stable(queue[i]))
      else $error("queue entry changed while not written");
  end

endmodule

// Word queue of the framer and the XGMII word stream that the line path pulls.
module dstx_framer_out #(
  parameter int DEPTH       = 8,
  parameter int START_WORDS = 6,
  parameter int START_IDLES = 16
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        line_down,
  input  logic        line_left,         // a frame's last word left on tx_data
  input  logic        line_stopped,      // the line side is in reset
  input  logic        frame_start,       // the scheduler started a frame

  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_start,
  input  logic        wr_term,
  input  logic [2:0]  wr_lane,
  output logic [$clog2(DEPTH+1)-1:0] free_count,

  output logic [63:0] xg_data,
  output logic [7:0]  xg_ctrl,
  input  logic        xg_next,

  output logic        ev_sent,
  output logic        ev_drop_line,
  output logic        busy               // frame words queued or not yet taken
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int WAIT_BITS = $clog2(START_IDLES + 1);
  localparam logic [63:0] IDLE_DATA = {8{8'h07}};

  // QUEUE
  logic [63:0]             queue_data [DEPTH];
  logic [4:0]              queue_flags [DEPTH];   // start, term, lane
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    pop;
  logic [63:0]             head_data;
  logic                    head_start;
  logic                    head_term;
  logic [2:0]              head_lane;

  assign head_data = queue_data[read_pointer];
  assign {head_start, head_term, head_lane} = queue_flags[read_pointer];

  // Entries, a gate each
  logic [DEPTH-1:0] entry_open;
  logic [DEPTH-1:0] clk_entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [63:0] data;
    logic [4:0]  flags;

    assign entry_open[i] = !rst_n || (wr_valid && write_pointer == POINTER_BITS'(i));

    dstx_clock_gate #(.LOAD(69)) u_gate_entry (
      .clk         (clk),
      .enable      (entry_open[i]),
      .test_enable (scan_en),
      .gclk        (clk_entry[i])
    );

    always_ff @(posedge clk_entry[i]) begin
      if (wr_valid && write_pointer == POINTER_BITS'(i)) begin
        data <= wr_data;
        flags <= {wr_start, wr_term, wr_lane};
      end
    end

    assign queue_data[i] = data;
    assign queue_flags[i] = flags;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (wr_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(wr_valid) - COUNT_BITS'(pop);
    end
  end

  assign free_count = COUNT_BITS'(DEPTH) - count;

  // FRAME STATE
  logic                 in_frame;      // start word taken from the queue, terminate not yet
  logic                 out_frame;     // the output register holds a word of a frame
  logic                 out_term;
  logic                 dropping;
  logic [1:0]           gap;
  logic [WAIT_BITS-1:0] idle_wait;
  logic                 take;
  logic                 cut;
  logic                 can_start;
  logic                 send;
  logic                 discard;
  logic                 discard_start;
  logic                 pop_start;
  logic [2:0]           pipe_frames;   // started, start word not yet out of the queue
  logic [2:0]           pipe_next;
  logic [2:0]           doomed;        // the oldest of those, which a line reset cuts
  logic [2:0]           tail;          // terminate taken by the line path, not yet sent on the line
  logic                 leave;
  logic                 lose;

  // A frame goes out only with START_WORDS of it queued, and not within START_IDLES pulls of a line start. While
  // its FIFO fills, the line path pulls faster than the keystream can follow, so it gets idles then.
  assign take = xg_next && !line_down;
  assign cut = line_down && (out_frame || (in_frame && !dropping));
  assign can_start = (idle_wait == '0) && (count >= COUNT_BITS'(START_WORDS)) && head_start && (doomed == '0)
                     && !line_stopped;

  // A line reset cuts every frame started before it. One already sending is cut at once, and each later one when its
  // start word reaches the head of the queue, even after the line is back.
  assign discard_start = !in_frame && head_start && (count != '0) && (line_down || doomed != '0) && !cut;

  // Words of a cut frame leave the queue without being sent, until its terminate.
  always_comb begin
    discard = ((dropping || cut) && in_frame && (count != '0)) || discard_start;
    send = 1'b0;
    if (!dropping && !cut && take && gap == 2'd0) begin
      if (in_frame) begin
        send = (count != '0);
      end else begin
        send = can_start;
      end
    end
  end

  assign pop = discard || send;
  assign pop_start = pop && head_start;
  assign pipe_next = pipe_frames + 3'(frame_start) - 3'(pop_start);
  assign busy = (count != '0) || in_frame || out_frame;

  // A frame whose terminate the line path has taken is sent once its last word leaves on tx_data. Those still in
  // the line path when the line side stops for a reset are lost with it, one a cycle.
  assign leave = line_left && (tail != '0);
  assign lose = line_stopped && (tail != '0) && !line_left && !cut && !discard_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      out_frame <= 1'b0;
      out_term <= 1'b0;
      dropping <= 1'b0;
      gap <= 2'd0;
      idle_wait <= WAIT_BITS'(START_IDLES);
      ev_sent <= 1'b0;
      ev_drop_line <= 1'b0;
      pipe_frames <= '0;
      doomed <= '0;
      tail <= '0;
    end else begin
      ev_sent <= leave;
      ev_drop_line <= cut || discard_start || lose;
      pipe_frames <= pipe_next;
      tail <= tail + 3'(take && out_term) - 3'(leave) - 3'(lose);

      if (line_down) begin
        doomed <= pipe_next;
      end else if (discard_start) begin
        doomed <= doomed - 1'b1;
      end

      if (line_down) begin
        idle_wait <= WAIT_BITS'(START_IDLES);
      end else if (take && idle_wait != '0) begin
        idle_wait <= idle_wait - 1'b1;
      end

      if (cut) begin
        out_frame <= 1'b0;
        out_term <= 1'b0;
        gap <= 2'd0;
        dropping <= in_frame;
      end else if (take) begin
        out_frame <= send;
        out_term <= send && head_term;
        if (gap != 2'd0) begin
          gap <= gap - 1'b1;
        end
      end

      if (pop_start) begin
        in_frame <= 1'b1;
      end

      if (discard_start) begin
        dropping <= 1'b1;
      end

      if (pop && head_term) begin
        in_frame <= 1'b0;
        if (discard) begin
          dropping <= 1'b0;
        end else begin
          gap <= (head_lane >= 3'd4) ? 2'd2 : 2'd1;
        end
      end
    end
  end

  // OUTPUT REGISTER
  logic xg_open;
  logic clk_xg;

  assign xg_open = !rst_n || cut || take;

  dstx_clock_gate #(.LOAD(72)) u_gate_xg (
    .clk         (clk),
    .enable      (xg_open),
    .test_enable (scan_en),
    .gclk        (clk_xg)
  );

  always_ff @(posedge clk_xg) begin
    if (!rst_n) begin
      xg_data <= IDLE_DATA;
      xg_ctrl <= 8'hFF;
    end else if (cut) begin
      xg_data <= IDLE_DATA;
      xg_ctrl <= 8'hFF;
    end else if (take) begin
      if (send) begin
        xg_data <= head_data;
        if (head_start) begin
          xg_ctrl <= 8'h01;
        end else if (head_term) begin
          xg_ctrl <= 8'hFF << head_lane;
        end else begin
          xg_ctrl <= 8'h00;
        end
      end else begin
        xg_data <= IDLE_DATA;
        xg_ctrl <= 8'hFF;
      end
    end
  end

  // IDLE CHECKS

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry_check
    entry_idle: assert property (@(posedge clk) disable iff (!rst_n)
                                 !wr_valid || write_pointer != POINTER_BITS'(i)
                                 |=> $stable(queue_data[i]) && $stable(queue_flags[i]))
      else $error("queue entry changed while not written");
  end

  xg_idle: assert property (@(posedge clk) disable iff (!rst_n)
                            !xg_next && !line_down |=> $stable(xg_data) && $stable(xg_ctrl))
    else $error("xg_data changed while no word pulled");

endmodule

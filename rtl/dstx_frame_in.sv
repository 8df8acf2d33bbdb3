// Frame input that packs the frame stream into buffer lines and queues a descriptor for every good frame.
module dstx_frame_in (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         sweep_busy,

  input  logic         frm_valid,
  output logic         frm_ready,
  input  logic [63:0]  frm_data,
  input  logic         frm_sop,
  input  logic         frm_eop,
  input  logic [2:0]   frm_empty,
  input  logic [15:0]  frm_llid,
  input  logic [7:0]   frm_sa,

  output logic         wr_en,
  output logic [8:0]   wr_line,
  output logic [127:0] wr_data,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [8:0]   desc_first_line,
  output logic [10:0]  desc_length,
  output logic [15:0]  desc_llid,
  output logic [7:0]   desc_sa,

  input  logic [8:0]   free_line,

  output logic         ev_drop_length
);

  localparam int QUEUE_DEPTH = 16;
  localparam int STORED_WORDS = 250;         // 1996 bytes round up to 250 words
  localparam logic [8:0] ROOM_LIMIT = 9'd508;

  // INPUT REGISTER

  logic        in_valid;
  logic        in_ready;                     // frm_ready in the cycle the word was offered
  logic [63:0] in_data;
  logic        in_sop;
  logic        in_eop;
  logic [2:0]  in_empty;
  logic [15:0] in_llid;
  logic [7:0]  in_sa;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= frm_valid;
      in_ready <= frm_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data  <= frm_data;
    in_sop   <= frm_sop;
    in_eop   <= frm_eop;
    in_empty <= frm_empty;
    in_llid  <= frm_llid;
    in_sa    <= frm_sa;
  end

  // WORD PLACEMENT

  logic        in_frame;
  logic [8:0]  first_line;
  logic [8:0]  first_line_plus;              // first_line + 1
  logic [8:0]  write_line;
  logic [8:0]  write_line_plus;              // write_line + 1
  logic        half;
  logic [7:0]  word_index;
  logic        index_full;                   // word_index = 250
  logic        index_above_7;
  logic        index_is_7;
  logic        index_below_249;
  logic        index_is_249;
  logic [15:0] frame_llid;
  logic [7:0]  frame_sa;

  logic        take;
  logic        active;
  logic        restart;
  logic        store;
  logic        word_half;
  logic [8:0]  word_line;
  logic        advance;
  logic        rewind;
  logic        long_enough;
  logic        short_enough;
  logic        good;

  assign take    = in_valid & in_ready;
  assign active  = in_frame | in_sop;
  assign restart = in_sop & in_frame;

  // A sop inside a frame reuses the open frame's lines.
  assign word_line = restart ? first_line : write_line;
  assign word_half = in_sop ? 1'b0 : half;
  assign store     = in_sop | (in_frame & ~index_full);

  // Length check, with the word count compared one word ahead
  assign long_enough  = index_above_7 | (index_is_7 & (in_empty <= 3'd4));
  assign short_enough = index_below_249 | (index_is_249 & (in_empty >= 3'd4));
  assign good         = in_frame & ~in_sop & long_enough & short_enough;

  // The line pointers move by selecting between registers, with the increments kept in
  // registers of their own, so that no adder sits inside the one-word loop.
  assign advance = in_eop ? good : (store & word_half);
  assign rewind  = in_eop ? (restart | ~in_sop) : restart;

  // Line pointers, gated to the words of a frame
  logic line_pointer_open;
  logic clk_line_pointer;

  assign line_pointer_open = !rst_n || (take && active);

  dstx_clock_gate #(.LOAD(36)) u_gate_line_pointer (
    .clk         (clk),
    .enable      (line_pointer_open),
    .test_enable (scan_en),
    .gclk        (clk_line_pointer)
  );

  always_ff @(posedge clk_line_pointer) begin
    if (!rst_n) begin
      first_line      <= '0;
      first_line_plus <= 9'd1;
      write_line      <= '0;
      write_line_plus <= 9'd1;
    end else if (take && active) begin
      if (in_sop && !in_frame) begin
        first_line      <= write_line;
        first_line_plus <= write_line_plus;
      end

      if (advance) begin
        write_line      <= write_line_plus;
        write_line_plus <= write_line_plus + 9'd1;
      end else if (rewind) begin
        write_line      <= first_line;
        write_line_plus <= first_line_plus;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame        <= 1'b0;
      half            <= 1'b0;
      word_index      <= '0;
    end else if (take && active) begin
      if (in_eop) begin
        in_frame <= 1'b0;
      end else begin
        in_frame <= 1'b1;
        if (store) begin
          half <= ~word_half;
        end
      end

      if (in_sop) begin
        word_index <= 8'd1;
      end else if (!index_full) begin
        word_index <= word_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_full      <= 1'b0;
      index_above_7   <= 1'b0;
      index_is_7      <= 1'b0;
      index_below_249 <= 1'b1;
      index_is_249    <= 1'b0;
    end else if (take && active) begin
      if (in_sop) begin
        index_full      <= 1'b0;
        index_above_7   <= 1'b0;
        index_is_7      <= 1'b0;
        index_below_249 <= 1'b1;
        index_is_249    <= 1'b0;
      end else if (!index_full) begin
        index_full      <= word_index == 8'(STORED_WORDS - 1);
        index_above_7   <= word_index >= 8'd7;
        index_is_7      <= word_index == 8'd6;
        index_below_249 <= word_index < 8'd248;
        index_is_249    <= word_index == 8'd248;
      end
    end
  end

  logic frame_tag_open;
  logic clk_frame_tag;

  assign frame_tag_open = take && in_sop;

  dstx_clock_gate #(.LOAD(24)) u_gate_frame_tag (
    .clk         (clk),
    .enable      (frame_tag_open),
    .test_enable (scan_en),
    .gclk        (clk_frame_tag)
  );

  always_ff @(posedge clk_frame_tag) begin
    if (take && in_sop) begin
      frame_llid <= in_llid;
      frame_sa   <= in_sa;
    end
  end

  // LINE WRITE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= take & active & store & (word_half | in_eop);
    end
  end

  // The low half of wr_data holds the first word of a line until its second word arrives.
  // Outside a frame and past byte 1996 no line is half built, so the halves load on every
  // word taken.
  logic wr_data_open;
  logic clk_wr_data;

  assign wr_data_open = take;

  dstx_clock_gate #(.LOAD(128)) u_gate_wr_data (
    .clk         (clk),
    .enable      (wr_data_open),
    .test_enable (scan_en),
    .gclk        (clk_wr_data)
  );

  always_ff @(posedge clk) begin
    wr_line <= word_line;
  end

  always_ff @(posedge clk_wr_data) begin
    if (take && word_half) begin
      wr_data[127:64] <= in_data;
    end
    if (take && !word_half) begin
      wr_data[63:0] <= in_data;
    end
  end

  // DROP EVENTS

  logic       drop_malformed;
  logic       drop_length;
  logic [1:0] drop_pending;
  logic       drop_pulse;

  assign drop_malformed = take & in_sop & in_frame;
  assign drop_length    = take & active & in_eop & ~good;

  // A sop and eop on one word inside a frame drops two frames in one cycle, so one event waits.
  assign drop_pulse = drop_malformed | drop_length | (drop_pending != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending   <= '0;
      ev_drop_length <= 1'b0;
    end else begin
      drop_pending   <= drop_pending + 2'(drop_malformed) + 2'(drop_length) - 2'(drop_pulse);
      ev_drop_length <= drop_pulse;
    end
  end

  // FRAME CLOSE

  logic        close_valid;
  logic [8:0]  close_first_line;
  logic [10:0] close_length;
  logic [15:0] close_llid;
  logic [7:0]  close_sa;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= take & in_eop & good;
    end
  end

  logic close_open;
  logic clk_close;

  assign close_open = take && in_eop;

  dstx_clock_gate #(.LOAD(44)) u_gate_close (
    .clk         (clk),
    .enable      (close_open),
    .test_enable (scan_en),
    .gclk        (clk_close)
  );

  always_ff @(posedge clk_close) begin
    if (take && in_eop) begin
      close_first_line <= first_line;
      close_length     <= {word_index, 3'b000} + 11'(4'd8 - {1'b0, in_empty});
      close_llid       <= frame_llid;
      close_sa         <= frame_sa;
    end
  end

  // DESCRIPTOR QUEUE

  // Each entry is written on its own gated clock, so the queue is kept as registers.
  /* verilator lint_off MULTIDRIVEN */
  logic [QUEUE_DEPTH-1:0][8:0]  queue_first_line;
  logic [QUEUE_DEPTH-1:0][10:0] queue_length;
  logic [QUEUE_DEPTH-1:0][15:0] queue_llid;
  logic [QUEUE_DEPTH-1:0][7:0]  queue_sa;
  /* verilator lint_on MULTIDRIVEN */
  logic [4:0]  queue_head;
  logic [4:0]  queue_tail;
  logic [4:0]  queue_count;                  // descriptors not yet popped, head register included
  logic        queue_pop;
  logic        head_load;

  // The head register refills only once it is empty, which keeps desc_ready off the wide
  // load enable. Frames start at most every eight cycles, so the bubble costs nothing.
  assign queue_pop = desc_valid & desc_ready;
  assign head_load = (queue_head != queue_tail) & ~desc_valid;

  // One gate per entry, open only for the descriptor that lands in it
  logic [QUEUE_DEPTH-1:0] queue_entry_open;
  logic [QUEUE_DEPTH-1:0] clk_queue_entry;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    assign queue_entry_open[i] = close_valid && queue_tail[3:0] == 4'(i);

    dstx_clock_gate #(.LOAD(44)) u_gate_queue_entry (
      .clk         (clk),
      .enable      (queue_entry_open[i]),
      .test_enable (scan_en),
      .gclk        (clk_queue_entry[i])
    );

    always_ff @(posedge clk_queue_entry[i]) begin
      if (close_valid && queue_tail[3:0] == 4'(i)) begin
        queue_first_line[i] <= close_first_line;
        queue_length[i]     <= close_length;
        queue_llid[i]       <= close_llid;
        queue_sa[i]         <= close_sa;
      end
    end

    queue_entry_hold: assert property (@(posedge clk) disable iff (!rst_n) !close_valid |=> $stable({queue_first_line[i], queue_length[i], queue_llid[i], queue_sa[i]}))
      else $error("queue_entry changed while frame_in idle");
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (close_valid) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (head_load) begin
        queue_head <= queue_head + 5'd1;
      end
      if (close_valid && !queue_pop) begin
        queue_count <= queue_count + 5'd1;
      end else if (queue_pop && !close_valid) begin
        queue_count <= queue_count - 5'd1;
      end
    end
  end

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (head_load) begin
      desc_valid <= 1'b1;
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  logic desc_open;
  logic clk_desc;

  assign desc_open = head_load;

  dstx_clock_gate #(.LOAD(44)) u_gate_desc (
    .clk         (clk),
    .enable      (desc_open),
    .test_enable (scan_en),
    .gclk        (clk_desc)
  );

  always_ff @(posedge clk_desc) begin
    if (head_load) begin
      desc_first_line <= queue_first_line[queue_head[3:0]];
      desc_length     <= queue_length[queue_head[3:0]];
      desc_llid       <= queue_llid[queue_head[3:0]];
      desc_sa         <= queue_sa[queue_head[3:0]];
    end
  end

  // READY

  // room_ok is computed from a write_line that lags the port by four words. Those four words
  // can open at most three new lines, because a sop word never completes a line and only one
  // good frame can end among them. One line stays unused so that a full buffer is told apart
  // from an empty one.
  logic       sweep_hold;
  logic       room_ok;
  logic [8:0] lines_used;

  assign lines_used = write_line - free_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_hold <= 1'b1;
      room_ok    <= 1'b0;
      frm_ready  <= 1'b0;
    end else begin
      sweep_hold <= sweep_busy;
      room_ok    <= lines_used <= ROOM_LIMIT;
      frm_ready  <= ~sweep_hold & room_ok & (queue_count != 5'(QUEUE_DEPTH));
    end
  end

  // IDLE CHECKS

  line_pointer_hold: assert property (@(posedge clk) disable iff (!rst_n) !in_valid |=> $stable({first_line, first_line_plus, write_line, write_line_plus}))
    else $error("line_pointer changed while frame_in idle");

  frame_tag_hold: assert property (@(posedge clk) disable iff (!rst_n) !in_valid |=> $stable({frame_llid, frame_sa}))
    else $error("frame_tag changed while frame_in idle");

  wr_data_hold: assert property (@(posedge clk) disable iff (!rst_n) !in_valid |=> $stable(wr_data))
    else $error("wr_data changed while frame_in idle");

  close_hold: assert property (@(posedge clk) disable iff (!rst_n) !in_valid |=> $stable({close_first_line, close_length, close_llid, close_sa}))
    else $error("close changed while frame_in idle");

  desc_hold: assert property (@(posedge clk) disable iff (!rst_n) desc_valid |=> $stable({desc_first_line, desc_length, desc_llid, desc_sa}))
    else $error("desc changed while frame_in idle");

endmodule

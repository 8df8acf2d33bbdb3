// GCM control: counter blocks, hash subkey service, GHASH feed and tag of each frame.
module dstx_gcm_ctrl #(
  parameter int KS_DEPTH = 2
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  // Frame start and its context
  input  logic         start,
  input  logic [127:0] start_key,
  input  logic [127:0] start_h,
  input  logic [10:0]  start_length,
  input  logic [47:0]  sci_mac,
  input  logic [15:0]  llid,
  input  logic [31:0]  pn,
  output logic         idle,

  // AES core
  output logic         aes_in_valid,
  input  logic         aes_in_ready,
  output logic [127:0] aes_in_key,
  output logic [127:0] aes_in_block,
  output logic [1:0]   aes_in_tag,
  input  logic         aes_out_valid,
  input  logic [127:0] aes_out_block,
  input  logic [1:0]   aes_out_tag,

  // GHASH core
  output logic [127:0] gh_h,
  output logic         gh_clear,
  output logic         gh_blk_valid,
  input  logic         gh_blk_ready,
  output logic [127:0] gh_blk,
  input  logic [127:0] gh_y,
  input  logic         gh_busy,

  // Hash subkey for the key-load engine
  input  logic         hk_req,
  input  logic [127:0] hk_key,
  output logic         hk_done,
  output logic [127:0] hk_h,
  input  logic         key_clear,

  // Keystream toward the frame builder
  output logic         ks_valid,
  output logic [127:0] ks_data,
  input  logic         ks_pop,

  // Hash blocks from the frame builder
  input  logic         blk_valid,
  input  logic [127:0] blk_data,
  input  logic         blk_last,
  output logic         blk_take,

  // Tag
  output logic         tag_valid,
  output logic [127:0] tag_data,
  input  logic         tag_pop
);

  localparam logic [1:0] TAG_STREAM  = 2'd0;
  localparam logic [1:0] TAG_J0      = 2'd1;
  localparam logic [1:0] TAG_SUBKEY  = 2'd2;

  localparam logic [1:0] MASK_EMPTY   = 2'd0;
  localparam logic [1:0] MASK_PENDING = 2'd1;
  localparam logic [1:0] MASK_READY   = 2'd2;
  localparam logic [1:0] MASK_TAG     = 2'd3;

  localparam int KS_POINTER_BITS = $clog2(KS_DEPTH);
  localparam int KS_COUNT_BITS = $clog2(KS_DEPTH + 1);

  // FRAME STATE
  logic [127:0] key;
  logic         active;
  logic [6:0]   block_total;
  logic [6:0]   block_issued;
  logic         j0_issued;
  logic [1:0]   mask_state;
  logic [127:0] mask;                  // AES(K, J0), then the tag

  // REQUEST REGISTER
  logic         request_free;
  logic         pick_subkey;
  logic         pick_stream;
  logic         pick_j0;
  logic         subkey_pending;
  logic         request_subkey;
  logic [6:0]   request_counter;
  logic [KS_COUNT_BITS-1:0] ks_held;   // requested and not yet popped
  logic [KS_COUNT_BITS-1:0] ks_stored;

  assign request_free = !aes_in_valid || aes_in_ready;

  // Subkey requests go first. They are rare, and the key-load engine waits for them.
  assign pick_subkey = request_free && hk_req && !subkey_pending;
  assign pick_stream = request_free && !pick_subkey && active && (block_issued != block_total)
                       && (ks_held < KS_COUNT_BITS'(KS_DEPTH));
  assign pick_j0 = request_free && !pick_subkey && active && (block_issued == block_total)
                   && !j0_issued && (mask_state == MASK_EMPTY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aes_in_valid <= 1'b0;
      aes_in_tag <= TAG_STREAM;
      request_subkey <= 1'b0;
      request_counter <= 7'd0;
    end else if (request_free) begin
      aes_in_valid <= pick_subkey || pick_stream || pick_j0;
      request_subkey <= pick_subkey;
      if (pick_subkey) begin
        aes_in_tag <= TAG_SUBKEY;
      end else if (pick_j0) begin
        aes_in_tag <= TAG_J0;
        request_counter <= 7'd1;
      end else begin
        aes_in_tag <= TAG_STREAM;
        request_counter <= block_issued + 7'd2;
      end
    end
  end

  // Counter block IV || counter with IV = SCI || PN, or the zero block for a subkey
  assign aes_in_key = request_subkey ? hk_key : key;
  assign aes_in_block = request_subkey ? 128'd0 : {sci_mac, llid, pn, 25'd0, request_counter};

  // FRAME CONTROL
  logic [10:0] secure_length;      // bytes of the secure data, for the length block
  logic        length_valid;
  logic        length_sent;
  logic        length_settled;
  logic        hash_done;

  assign hash_done = length_sent && length_settled && !gh_busy;

  // Frame key gates
  logic key_open;
  logic gh_h_open;
  logic clk_key;
  logic clk_gh_h;

  assign key_open = !rst_n || start || key_clear;
  assign gh_h_open = !rst_n || start || key_clear;

  dstx_clock_gate #(.LOAD(139)) u_gate_key (
    .clk         (clk),
    .enable      (key_open),
    .test_enable (scan_en),
    .gclk        (clk_key)
  );

  dstx_clock_gate #(.LOAD(128)) u_gate_gh_h (
    .clk         (clk),
    .enable      (gh_h_open),
    .test_enable (scan_en),
    .gclk        (clk_gh_h)
  );

  always_ff @(posedge clk_key) begin
    if (start) begin
      key <= start_key;
      secure_length <= start_length - 11'd12;
    end else if (key_clear) begin
      key <= '0;
    end
  end

  always_ff @(posedge clk_gh_h) begin
    if (start) begin
      gh_h <= start_h;
    end else if (key_clear) begin
      gh_h <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      block_total <= 7'd0;
      block_issued <= 7'd0;
      j0_issued <= 1'b0;
      gh_clear <= 1'b0;
      length_valid <= 1'b0;
      length_sent <= 1'b0;
      length_settled <= 1'b0;
    end else begin
      gh_clear <= start;

      if (start) begin
        active <= 1'b1;
        block_total <= 7'((start_length + 11'd3) >> 4);
        block_issued <= 7'd0;
        j0_issued <= 1'b0;
      end else begin
        if (pick_stream) begin
          block_issued <= block_issued + 1'b1;
        end
        if (pick_j0) begin
          j0_issued <= 1'b1;
        end
      end

      // Length block follows the last ciphertext block
      if (blk_take && blk_last) begin
        length_valid <= 1'b1;
      end
      if (length_valid && gh_blk_ready) begin
        length_valid <= 1'b0;
        length_sent <= 1'b1;
      end
      length_settled <= length_sent;

      if (active && hash_done && mask_state == MASK_READY) begin
        active <= 1'b0;
        length_sent <= 1'b0;
        length_settled <= 1'b0;
      end
    end
  end

  assign idle = !active;

  // GHASH FEED
  assign gh_blk_valid = blk_valid || length_valid;
  assign gh_blk = length_valid ? {64'd224, 50'd0, secure_length, 3'd0} : blk_data;
  assign blk_take = blk_valid && !length_valid && gh_blk_ready;

  // RESULTS
  logic [127:0]               ks_queue [KS_DEPTH];
  logic [KS_POINTER_BITS-1:0] ks_write_pointer;
  logic [KS_POINTER_BITS-1:0] ks_read_pointer;
  logic                       result_stream;
  logic                       result_j0;
  logic                       result_subkey;

  assign result_stream = aes_out_valid && aes_out_tag == TAG_STREAM;
  assign result_j0 = aes_out_valid && aes_out_tag == TAG_J0;
  assign result_subkey = aes_out_valid && aes_out_tag == TAG_SUBKEY;

  // Keystream entries, a gate each
  logic [KS_DEPTH-1:0] ks_entry_open;
  logic [KS_DEPTH-1:0] clk_ks_entry;

  for (genvar i = 0; i < KS_DEPTH; i++) begin : g_ks_entry
    logic [127:0] entry;

    assign ks_entry_open[i] = !rst_n || (result_stream && ks_write_pointer == KS_POINTER_BITS'(i));

    dstx_clock_gate #(.LOAD(128)) u_gate_ks_entry (
      .clk         (clk),
      .enable      (ks_entry_open[i]),
      .test_enable (scan_en),
      .gclk        (clk_ks_entry[i])
    );

    always_ff @(posedge clk_ks_entry[i]) begin
      if (result_stream && ks_write_pointer == KS_POINTER_BITS'(i)) begin
        entry <= aes_out_block;
      end
    end

    assign ks_queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ks_write_pointer <= '0;
      ks_read_pointer <= '0;
      ks_stored <= '0;
      ks_held <= '0;
    end else begin
      if (result_stream) begin
        ks_write_pointer <= (ks_write_pointer == KS_POINTER_BITS'(KS_DEPTH - 1)) ? '0 : ks_write_pointer + 1'b1;
      end
      if (ks_pop) begin
        ks_read_pointer <= (ks_read_pointer == KS_POINTER_BITS'(KS_DEPTH - 1)) ? '0 : ks_read_pointer + 1'b1;
      end
      ks_stored <= ks_stored + KS_COUNT_BITS'(result_stream) - KS_COUNT_BITS'(ks_pop);
      ks_held <= ks_held + KS_COUNT_BITS'(pick_stream) - KS_COUNT_BITS'(ks_pop);
    end
  end

  assign ks_valid = (ks_stored != '0);
  assign ks_data = ks_queue[ks_read_pointer];

  // Tag mask, then tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_state <= MASK_EMPTY;
    end else begin
      if (pick_j0) begin
        mask_state <= MASK_PENDING;
      end
      if (result_j0) begin
        mask_state <= MASK_READY;
      end
      if (active && hash_done && mask_state == MASK_READY) begin
        mask_state <= MASK_TAG;
      end
      if (tag_pop) begin
        mask_state <= MASK_EMPTY;
      end
    end
  end

  logic mask_open;
  logic clk_mask;

  assign mask_open = !rst_n || result_j0 || (active && hash_done && mask_state == MASK_READY);

  dstx_clock_gate #(.LOAD(128)) u_gate_mask (
    .clk         (clk),
    .enable      (mask_open),
    .test_enable (scan_en),
    .gclk        (clk_mask)
  );

  always_ff @(posedge clk_mask) begin
    if (result_j0) begin
      mask <= aes_out_block;
    end else if (active && hash_done && mask_state == MASK_READY) begin
      mask <= mask ^ gh_y;
    end
  end

  assign tag_valid = (mask_state == MASK_TAG);
  assign tag_data = mask;

  // SUBKEY RESULT
  // The AES output register holds the subkey through its out_valid cycle, which is all the key-load engine reads.
  assign hk_done = result_subkey;
  assign hk_h = aes_out_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subkey_pending <= 1'b0;
    end else begin
      if (pick_subkey) begin
        subkey_pending <= 1'b1;
      end
      if (result_subkey) begin
        subkey_pending <= 1'b0;
      end
    end
  end

  // IDLE CHECKS

  key_idle: assert property (@(posedge clk) disable iff (!rst_n)
                             active && !key_clear |=> $stable(key) && $stable(gh_h))
    else $error("key changed while GCM frame runs");

  for (genvar i = 0; i < KS_DEPTH; i++) begin : g_ks_entry_check
    ks_entry_idle: assert property (@(posedge clk) disable iff (!rst_n)
                                    !aes_out_valid || ks_write_pointer != KS_POINTER_BITS'(i)
                                    |=> $stable(ks_queue[i]))
      else $error("ks_queue entry changed while not written");
  end

  mask_idle: assert property (@(posedge clk) disable iff (!rst_n)
                              (mask_state == MASK_EMPTY) || (mask_state == MASK_TAG) |=> $stable(mask))
    else $error("mask changed while GCM tag idle");

endmodule

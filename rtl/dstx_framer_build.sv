// Builds each frame from its lines and keystream into pieces for the packer and blocks for GHASH.
module dstx_framer_build (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  // Frame context
  input  logic         ctx_valid,
  output logic         ctx_take,
  input  logic [47:0]  ctx_sci_mac,
  input  logic [15:0]  ctx_llid,
  input  logic         ctx_an,
  input  logic [31:0]  ctx_pn,
  input  logic [10:0]  ctx_length,
  input  logic [7:0]   ctx_crc8,

  // Buffer lines
  input  logic         line_valid,
  input  logic [127:0] line_data,
  output logic         line_pop,

  // GCM
  input  logic         ks_valid,
  input  logic [127:0] ks_data,
  output logic         ks_pop,
  output logic         blk_valid,
  output logic [127:0] blk_data,
  output logic         blk_last,
  input  logic         blk_take,
  input  logic         tag_valid,
  input  logic [127:0] tag_data,
  output logic         tag_pop,

  // Packer and word queue
  input  logic [3:0]   free_count,
  input  logic [1:0]   pipe_words,
  input  logic         pack_busy,
  output logic         piece_valid,
  output logic [1:0]   piece_kind,
  output logic [63:0]  piece_data,
  output logic [3:0]   piece_count,
  output logic         piece_crc,
  output logic         busy
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_DATA  = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam logic [3:0] STATE_IDLE  = 4'd0;
  localparam logic [3:0] STATE_HEAD0 = 4'd1;
  localparam logic [3:0] STATE_HEAD1 = 4'd2;
  localparam logic [3:0] STATE_HEAD2 = 4'd3;
  localparam logic [3:0] STATE_HEAD3 = 4'd4;
  localparam logic [3:0] STATE_LOAD  = 4'd5;
  localparam logic [3:0] STATE_LOW   = 4'd6;
  localparam logic [3:0] STATE_HIGH  = 4'd7;
  localparam logic [3:0] STATE_ICV0  = 4'd8;
  localparam logic [3:0] STATE_ICV1  = 4'd9;
  localparam logic [3:0] STATE_END   = 4'd10;

  localparam logic [1:0] HASH_AAD0  = 2'd0;
  localparam logic [1:0] HASH_AAD1  = 2'd1;
  localparam logic [1:0] HASH_BLOCK = 2'd2;

  // Crypto blocks carry byte 0 in their top bits, line words in their bottom bits.
  function automatic logic [127:0] reverse_bytes(input logic [127:0] value);
    logic [127:0] result;
    for (int index = 0; index < 16; index++) begin
      result[8*index +: 8] = value[8*(15-index) +: 8];
    end
    return result;
  endfunction

  logic [3:0]   state;
  logic [6:0]   blocks_left;
  logic [6:0]   lines_left;
  logic [4:0]   last_bytes;       // bytes of the last block, 1 to 16
  logic         last_block;
  logic [31:0]  carry;            // bytes 12 to 15 of the line before
  logic [127:0] cipher;
  logic         hash_pending;
  logic [1:0]   hash_select;

  // ROOM IN THE WORD QUEUE
  logic room;
  logic room_two;

  assign room = {1'b0, free_count} > {3'd0, pipe_words};
  assign room_two = {1'b0, free_count} > ({3'd0, pipe_words} + 5'd1);

  // HEADER PIECES
  logic [7:0]   tci;
  logic [63:0]  preamble;
  logic [7:0]   crc8_sent;
  logic [127:0] aad0;
  logic [127:0] aad1;
  logic [95:0]  pn_sci;           // PN and SCI in line byte order
  logic [127:0] keystream;
  logic [127:0] tag;

  assign tci = {7'b0010110, ctx_an};

  // The CRC-8 goes out with crc[7] first, as IEEE 802.3 sends a CRC, and the line sends bit 0 of a byte first.
  assign crc8_sent = {ctx_crc8[0], ctx_crc8[1], ctx_crc8[2], ctx_crc8[3], ctx_crc8[4], ctx_crc8[5], ctx_crc8[6], ctx_crc8[7]};
  assign preamble = {crc8_sent, ctx_llid[7:0], ctx_llid[15:8], 8'h55, 8'h55, 8'hD5, 8'h55, 8'hFB};
  assign aad0 = {8'h00, tci, 8'hE5, 8'h88, line_data[95:0]};
  assign aad1 = {ctx_pn, ctx_sci_mac, ctx_llid, 32'd0};
  assign pn_sci = {ctx_llid[7:0], ctx_llid[15:8],
                   ctx_sci_mac[7:0], ctx_sci_mac[15:8], ctx_sci_mac[23:16],
                   ctx_sci_mac[31:24], ctx_sci_mac[39:32], ctx_sci_mac[47:40],
                   ctx_pn[7:0], ctx_pn[15:8], ctx_pn[23:16], ctx_pn[31:24]};
  assign keystream = reverse_bytes(ks_data);
  assign tag = reverse_bytes(tag_data);

  // CIPHERTEXT BLOCK
  // Block b covers input bytes 12+16b to 27+16b, so it takes the carry and the next line.
  logic         need_line;
  logic [127:0] plain;
  logic [127:0] keep;
  logic [4:0]   load_bytes;

  assign need_line = (lines_left != 7'd0);
  assign plain = {need_line ? line_data[95:0] : 96'd0, carry};
  assign load_bytes = (blocks_left == 7'd1) ? last_bytes : 5'd16;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      keep[8*index +: 8] = (5'(index) < load_bytes) ? 8'hFF : 8'h00;
    end
  end

  // STEP CONDITIONS
  logic go;

  always_comb begin
    go = 1'b0;
    case (state)
      STATE_IDLE:  go = ctx_valid && !pack_busy && room;
      STATE_HEAD0: go = line_valid && room;
      STATE_HEAD1: go = room && !hash_pending;
      STATE_HEAD2: go = room;
      STATE_HEAD3: go = room && !hash_pending;
      STATE_LOAD:  go = ks_valid && (line_valid || !need_line) && !hash_pending;
      STATE_LOW:   go = room;
      STATE_HIGH:  go = room;
      STATE_ICV0:  go = tag_valid && room;
      STATE_ICV1:  go = room;
      STATE_END:   go = room_two;
      default:     go = 1'b0;
    endcase
  end

  // PIECES
  logic [3:0] high_bytes;

  assign high_bytes = last_block ? 4'(last_bytes - 5'd8) : 4'd8;

  always_comb begin
    piece_valid = go && (state != STATE_LOAD);
    piece_kind = KIND_DATA;
    piece_data = cipher[63:0];
    piece_count = 4'd8;
    piece_crc = 1'b1;
    case (state)
      STATE_IDLE: begin
        piece_kind = KIND_START;
        piece_data = preamble;
        piece_crc = 1'b0;
      end
      STATE_HEAD0: begin
        piece_data = line_data[63:0];
      end
      STATE_HEAD1: begin
        piece_data = aad0[127:64];
      end
      STATE_HEAD2: begin
        piece_data = pn_sci[63:0];
      end
      STATE_HEAD3: begin
        piece_data = {32'd0, pn_sci[95:64]};
        piece_count = 4'd4;
      end
      STATE_LOW: begin
        piece_data = cipher[63:0];
        if (last_block && last_bytes < 5'd8) begin
          piece_count = last_bytes[3:0];
        end
      end
      STATE_HIGH: begin
        piece_data = cipher[127:64];
        piece_count = high_bytes;
      end
      STATE_ICV0: begin
        piece_data = tag[63:0];
      end
      STATE_ICV1: begin
        piece_data = tag[127:64];
      end
      STATE_END: begin
        piece_kind = KIND_END;
        piece_crc = 1'b0;
      end
      default: begin
      end
    endcase
  end

  assign ctx_take = go && (state == STATE_IDLE);
  assign busy = (state != STATE_IDLE);
  assign ks_pop = go && (state == STATE_LOAD);
  assign line_pop = go && ((state == STATE_HEAD3) || (state == STATE_LOAD && need_line));
  assign tag_pop = go && (state == STATE_ICV1);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      blocks_left <= 7'd0;
      lines_left <= 7'd0;
      last_bytes <= 5'd16;
      last_block <= 1'b0;
    end else if (go) begin
      case (state)
        STATE_IDLE: begin
          blocks_left <= 7'((ctx_length + 11'd3) >> 4);
          lines_left <= 7'((ctx_length + 11'd15) >> 4) - 7'd1;
          last_bytes <= {1'b0, 4'(ctx_length + 11'd3)} + 5'd1;
          state <= STATE_HEAD0;
        end
        STATE_HEAD0: state <= STATE_HEAD1;
        STATE_HEAD1: state <= STATE_HEAD2;
        STATE_HEAD2: state <= STATE_HEAD3;
        STATE_HEAD3: state <= STATE_LOAD;
        STATE_LOAD: begin
          blocks_left <= blocks_left - 7'd1;
          if (need_line) begin
            lines_left <= lines_left - 7'd1;
          end
          last_block <= (blocks_left == 7'd1);
          state <= STATE_LOW;
        end
        STATE_LOW: begin
          if (last_block && last_bytes <= 5'd8) begin
            state <= STATE_ICV0;
          end else begin
            state <= STATE_HIGH;
          end
        end
        STATE_HIGH: state <= last_block ? STATE_ICV0 : STATE_LOAD;
        STATE_ICV0: state <= STATE_ICV1;
        STATE_ICV1: state <= STATE_END;
        STATE_END: state <= STATE_IDLE;
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // DATA REGISTERS

  // The carry's gate opens for the whole of HEAD1, which keeps the word queue's room compare off its enable.
  logic carry_open;
  logic cipher_open;
  logic clk_carry;
  logic clk_cipher;

  assign carry_open = !rst_n || (state == STATE_HEAD1) || (go && state == STATE_LOAD && need_line);
  assign cipher_open = !rst_n || (go && state == STATE_LOAD);

  dstx_clock_gate #(.LOAD(32)) u_gate_carry (
    .clk         (clk),
    .enable      (carry_open),
    .test_enable (scan_en),
    .gclk        (clk_carry)
  );

  dstx_clock_gate #(.LOAD(128)) u_gate_cipher (
    .clk         (clk),
    .enable      (cipher_open),
    .test_enable (scan_en),
    .gclk        (clk_cipher)
  );

  always_ff @(posedge clk_carry) begin
    if (go && state == STATE_HEAD1) begin
      carry <= line_data[127:96];
    end else if (go && state == STATE_LOAD && need_line) begin
      carry <= line_data[127:96];
    end
  end

  always_ff @(posedge clk_cipher) begin
    if (go && state == STATE_LOAD) begin
      cipher <= (plain ^ keystream) & keep;
    end
  end

  // HASH BLOCKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_pending <= 1'b0;
      hash_select <= HASH_AAD0;
      blk_last <= 1'b0;
    end else begin
      if (blk_take) begin
        hash_pending <= 1'b0;
      end
      if (go && state == STATE_HEAD1) begin
        hash_pending <= 1'b1;
        hash_select <= HASH_AAD0;
        blk_last <= 1'b0;
      end
      if (go && state == STATE_HEAD3) begin
        hash_pending <= 1'b1;
        hash_select <= HASH_AAD1;
        blk_last <= 1'b0;
      end
      if (go && state == STATE_LOAD) begin
        hash_pending <= 1'b1;
        hash_select <= HASH_BLOCK;
        blk_last <= (blocks_left == 7'd1);
      end
    end
  end

  assign blk_valid = hash_pending;

  always_comb begin
    case (hash_select)
      HASH_AAD0: blk_data = reverse_bytes(aad0);
      HASH_AAD1: blk_data = aad1;
      default:   blk_data = reverse_bytes(cipher);
    endcase
  end

  // IDLE CHECKS

  carry_idle: assert property (@(posedge clk) disable iff (!rst_n)
                               (state != STATE_HEAD1) && (state != STATE_LOAD) |=> $stable(carry))
    else $error("carry changed while builder takes no line");

  cipher_idle: assert property (@(posedge clk) disable iff (!rst_n)
                                (state != STATE_LOAD) |=> $stable(cipher))
    else $error("cipher changed while builder loads no block");

endmodule

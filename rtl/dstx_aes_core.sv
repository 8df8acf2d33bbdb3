// AES-128 encryption core, one round a cycle with the key schedule run alongside.
module dstx_aes_core (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_key,
  input  logic [127:0] in_block,
  input  logic [1:0]   in_tag,
  output logic         out_valid,
  output logic [127:0] out_block,
  output logic [1:0]   out_tag,
  input  logic         key_clear            // only while no block runs
);

  // A block taken in cycle n (in_valid and in_ready both 1) runs its rounds in
  // cycles n+1 to n+10 and appears with out_valid in cycle n+11. in_ready is
  // 1 again during round 10, so blocks can follow every 10 cycles.

  localparam logic [3:0] LAST_ROUND = 4'd10;

  logic [3:0]   round;         // round computed this cycle, 0 when idle
  logic         last_round;
  logic [127:0] state;
  logic [127:0] round_key;     // key of the previous round
  logic [1:0]   tag;
  logic         accept;

  logic [127:0] next_key;
  logic [127:0] sub_bytes;
  logic [127:0] shift_rows;
  logic [127:0] mix_columns;
  logic [31:0]  key_sub_word;
  logic [7:0]   round_constant;

  assign accept = in_valid & in_ready;

  // GF(2^8) HELPERS

  function automatic logic [7:0] times_two(input logic [7:0] value);
    times_two = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    mix_column[31:24] = times_two(a0 ^ a1) ^ a1 ^ a2 ^ a3;
    mix_column[23:16] = times_two(a1 ^ a2) ^ a2 ^ a3 ^ a0;
    mix_column[15:8]  = times_two(a2 ^ a3) ^ a3 ^ a0 ^ a1;
    mix_column[7:0]   = times_two(a3 ^ a0) ^ a0 ^ a1 ^ a2;
  endfunction

  // ROUND CONSTANT

  always_comb begin
    case (round)
      4'd1:    round_constant = 8'h01;
      4'd2:    round_constant = 8'h02;
      4'd3:    round_constant = 8'h04;
      4'd4:    round_constant = 8'h08;
      4'd5:    round_constant = 8'h10;
      4'd6:    round_constant = 8'h20;
      4'd7:    round_constant = 8'h40;
      4'd8:    round_constant = 8'h80;
      4'd9:    round_constant = 8'h1b;
      4'd10:   round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  end

  // KEY SCHEDULE

  // RotWord is folded into the byte order of the four key S-boxes.
  for (genvar i = 0; i < 4; i++) begin : g_key_sbox
    dstx_aes_sbox u_sbox (
      .in_byte  (round_key[8*((6-i)%4) +: 8]),
      .out_byte (key_sub_word[8*(3-i) +: 8])
    );
  end

  always_comb begin
    logic [31:0] word0;
    word0 = round_key[127:96] ^ key_sub_word ^ {round_constant, 24'h0};
    next_key[127:96] = word0;
    next_key[95:64]  = word0 ^ round_key[95:64];
    next_key[63:32]  = word0 ^ round_key[95:64] ^ round_key[63:32];
    next_key[31:0]   = word0 ^ round_key[95:64] ^ round_key[63:32] ^ round_key[31:0];
  end

  // ROUND

  for (genvar i = 0; i < 16; i++) begin : g_state_sbox
    dstx_aes_sbox u_sbox (
      .in_byte  (state[127-8*i -: 8]),
      .out_byte (sub_bytes[127-8*i -: 8])
    );
  end

  // ShiftRows
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        shift_rows[127-8*(row+4*column) -: 8] = sub_bytes[127-8*(row+4*((column+row)%4)) -: 8];
      end
    end
  end

  // MixColumns
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      mix_columns[127-32*column -: 32] = mix_column(shift_rows[127-32*column -: 32]);
    end
  end

  // REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round <= '0;
      last_round <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      last_round <= (round == LAST_ROUND - 4'd1);
      if (accept) begin
        round <= 4'd1;
        in_ready <= 1'b0;
      end else if (last_round) begin
        round <= '0;
        in_ready <= 1'b1;
      end else if (round != '0) begin
        round <= round + 4'd1;
        in_ready <= (round == LAST_ROUND - 4'd1);
      end else begin
        in_ready <= 1'b1;
      end
    end
  end

  // CLOCK GATES

  // The round banks open on flops alone (the GCM's request flop, in_ready and the key clear flop), so that
  // nothing of the round path or the handshake reaches the gates.
  logic state_open;
  logic round_key_open;
  logic out_block_open;
  logic clk_state;
  logic clk_round_key;
  logic clk_out_block;

  assign state_open = !rst_n || in_valid || !in_ready || key_clear;
  assign round_key_open = !rst_n || in_valid || !in_ready || key_clear;
  assign out_block_open = !rst_n || last_round || key_clear;

  dstx_clock_gate #(.LOAD(130)) u_gate_state (
    .clk         (clk),
    .enable      (state_open),
    .test_enable (scan_en),
    .gclk        (clk_state)
  );

  dstx_clock_gate #(.LOAD(128)) u_gate_round_key (
    .clk         (clk),
    .enable      (round_key_open),
    .test_enable (scan_en),
    .gclk        (clk_round_key)
  );

  dstx_clock_gate #(.LOAD(128)) u_gate_out_block (
    .clk         (clk),
    .enable      (out_block_open),
    .test_enable (scan_en),
    .gclk        (clk_out_block)
  );

  // ROUND REGISTERS

  // The state moves on while in_ready is 0, which outside reset means rounds 1 to 9.
  always_ff @(posedge clk_state) begin
    if (accept) begin
      state <= in_block ^ in_key;
      tag <= in_tag;
    end else if (!in_ready) begin
      state <= mix_columns ^ next_key;
    end else if (key_clear) begin
      state <= '0;
    end
  end

  always_ff @(posedge clk_round_key) begin
    if (accept) begin
      round_key <= in_key;
    end else if (!in_ready) begin
      round_key <= next_key;
    end else if (key_clear) begin
      round_key <= '0;
    end
  end

  // OUTPUT

  always_ff @(posedge clk_out_block) begin
    if (last_round) begin
      out_block <= shift_rows ^ next_key;
    end else if (key_clear) begin
      out_block <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= last_round;
      if (last_round) begin
        out_tag <= tag;
      end
    end
  end

  // IDLE CHECKS

  state_idle: assert property (@(posedge clk) disable iff (!rst_n)
                               (round == '0) && in_ready && !in_valid && !key_clear |=> $stable(state))
    else $error("state changed while AES idle");

  round_key_idle: assert property (@(posedge clk) disable iff (!rst_n)
                                   (round == '0) && in_ready && !in_valid && !key_clear |=> $stable(round_key))
    else $error("round_key changed while AES idle");

  out_block_idle: assert property (@(posedge clk) disable iff (!rst_n)
                                   (round != LAST_ROUND) && !key_clear |=> $stable(out_block))
    else $error("out_block changed while AES idle");

endmodule

// Self-synchronising scrambler x^58 + x^39 + 1 over the block payload.
module dstx_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [65:0] in_block,
  input  logic        in_end,
  output logic        in_take,
  output logic        out_valid,
  output logic [65:0] out_block,
  output logic        out_end,
  input  logic        out_take
);

  logic [57:0] state;         // last 58 bits sent, bit 57 the latest
  logic        block_valid;
  logic [65:0] block;
  logic        block_end;
  logic [63:0] scrambled;

  // PARALLEL SCRAMBLE
  always_comb begin
    logic [121:0] stream;

    stream = {64'b0, state};
    for (int i = 0; i < 64; i++) begin
      stream[58+i] = in_block[2+i] ^ stream[19+i] ^ stream[i];
    end
    scrambled = stream[121:58];
  end

  // STAGE REGISTER
  assign in_take = in_valid && (!block_valid || out_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '1;
      block_valid <= 1'b0;
    end else begin
      if (in_take) begin
        state <= scrambled[63:6];
      end
      block_valid <= in_take || (block_valid && !out_take);
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      block <= {scrambled, in_block[1:0]};
      block_end <= in_end;
    end
  end

  assign out_valid = block_valid;
  assign out_block = block;
  assign out_end = block_end;

endmodule

// Gearbox from 66-bit blocks to 64-bit line words.
module dstx_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_ready,
  input  logic        in_valid,
  input  logic [65:0] in_block,
  output logic        out_valid,
  output logic [63:0] out_word,
  input  logic        out_ready
);

  logic [128:0] buffer;   // bit 0 is sent first
  logic [7:0]   fill;

  // A word goes out before a block comes in, so a block always lands below
  // bit 64 and the buffer never holds more than 129 bits.
  assign out_valid = fill >= 8'd64;
  assign in_ready = !out_valid;
  assign out_word = buffer[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer <= '0;
      fill <= '0;
    end else if (out_valid) begin
      if (out_ready) begin
        buffer <= {64'b0, buffer[128:64]};
        fill <= fill - 8'd64;
      end
    end else if (in_valid) begin
      buffer <= buffer | (129'(in_block) << fill[5:0]);
      fill <= fill + 8'd66;
    end
  end

endmodule

// Gearbox from 66-bit blocks to 64-bit line words.
module dstx_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_ready,
  input  logic        in_valid,
  input  logic [65:0] in_block,
  input  logic        in_end,
  output logic        out_valid,
  output logic [63:0] out_word,
  output logic        out_end,     // the word holds the last bit of a frame's terminate block
  input  logic        out_ready
);

  logic [128:0] buffer;   // bit 0 is sent first
  logic [7:0]   fill;
  logic         end_pending;
  logic [7:0]   end_position;   // buffer bit that ends the terminate block

  // A word goes out before a block comes in, so a block always lands below
  // bit 64 and the buffer never holds more than 129 bits.
  assign out_valid = fill >= 8'd64;
  assign in_ready = !out_valid;
  assign out_word = buffer[63:0];
  assign out_end = end_pending && end_position < 8'd64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer <= '0;
      fill <= '0;
      end_pending <= 1'b0;
      end_position <= '0;
    end else if (out_valid) begin
      if (out_ready) begin
        buffer <= {64'b0, buffer[128:64]};
        fill <= fill - 8'd64;
        end_pending <= end_pending && !out_end;
        end_position <= end_position - 8'd64;
      end
    end else if (in_valid) begin
      buffer <= buffer | (129'(in_block) << fill[5:0]);
      fill <= fill + 8'd66;
      if (in_end) begin
        end_pending <= 1'b1;
        end_position <= fill + 8'd65;
      end
    end
  end

endmodule

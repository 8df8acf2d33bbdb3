// CRC-8 of the 10G-EPON preamble, as a function of the LLID.
module dstx_crc8 (
  input  logic [15:0] llid,
  output logic [7:0]  crc
);

  // SERIAL REFERENCE
  // Bits are taken in the order sent, bit 0 of each byte first.
  function automatic logic [7:0] crc8_serial(input logic [7:0] state, input logic [39:0] bits, input int count);
    logic [7:0] value;
    logic       feedback;
    value = state;
    for (int index = 0; index < count; index++) begin
      feedback = value[7] ^ bits[index];
      value = {value[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return value;
  endfunction

  // Constant part from 0xD5, 0x55, 0x55 followed by sixteen zero bits
  function automatic logic [7:0] constant_part();
    logic [7:0] value;
    value = crc8_serial(8'h00, {16'h0000, 8'h55, 8'h55, 8'hD5}, 24);
    return crc8_serial(value, 40'd0, 16);
  endfunction

  // Column of the LLID bit that is sent in position index
  function automatic logic [7:0] column(input int index);
    return crc8_serial(8'h00, 40'd1 << index, 16);
  endfunction

  function automatic logic [15:0] mask_of(input logic [2:0] bit_index);
    logic [15:0] mask;
    logic [7:0]  value;
    for (int index = 0; index < 16; index++) begin
      value = column(index);
      mask[index] = value[bit_index];
    end
    return mask;
  endfunction

  localparam logic [7:0] CONSTANT = constant_part();

  // LLID bits in the order sent
  logic [15:0] sent;

  assign sent = {llid[7:0], llid[15:8]};

  // XOR TREES
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    localparam logic [15:0] MASK = mask_of(3'(bit_index));
    assign crc[bit_index] = CONSTANT[bit_index] ^ (^(MASK & sent));
  end

endmodule

// 64B/66B encoder for the framer's XGMII-style words.
module dstx_pcs_enc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,        // the framer sends nothing while the core sees a line reset
  input  logic [63:0] xg_data,
  input  logic [7:0]  xg_ctrl,
  output logic        xg_next,
  output logic        out_valid,
  output logic [65:0] out_block,   // bit 0 is sent first
  output logic        out_end,     // the block is a frame's terminate block
  input  logic        out_take
);

  localparam logic [1:0] SYNC_DATA    = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;

  localparam logic [7:0] CODE_TERMINATE = 8'hFD;

  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_IDLE  = 8'h1E;
  localparam logic [7:0] TYPE_TERMINATE [8] = '{
    8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF
  };

  logic        pull;
  logic        take;
  logic        block_valid;
  logic [65:0] block;
  logic        block_end;
  logic [65:0] encoded;
  logic        terminate;

  // BLOCK FORMING
  // The framer sends only data, start (ctrl 0x01), terminate (ctrl 0xFF << k)
  // and idle (ctrl 0xFF) words. Lane 7 is a control lane exactly in terminate
  // and idle words, and there a clear ctrl[j-1] marks lane j-1 as data, so
  // the decode needs no search for the terminate lane.
  always_comb begin
    logic       control_word;
    logic [7:0] type_byte;

    control_word = xg_ctrl[7];

    if (!xg_ctrl[0]) begin
      type_byte = '0;
      for (int k = 1; k < 8; k++) begin
        if (xg_ctrl[k] && !xg_ctrl[k-1]) begin
          type_byte = type_byte | TYPE_TERMINATE[k];
        end
      end
    end else if (xg_data[7:0] == CODE_TERMINATE) begin
      type_byte = TYPE_TERMINATE[0];
    end else begin
      type_byte = TYPE_IDLE;
    end

    if (!control_word) begin
      encoded = {xg_data, SYNC_DATA};
      if (xg_ctrl[0]) begin
        encoded[1:0] = SYNC_CONTROL;
        encoded[9:2] = TYPE_START;
      end
    end else begin
      encoded = {64'b0, SYNC_CONTROL};
      encoded[9:2] = type_byte;
      for (int j = 1; j < 8; j++) begin
        if (!xg_ctrl[j-1]) begin
          encoded[8*j+2 +: 8] = xg_data[8*j-8 +: 8];
        end
      end
    end
  end

  assign terminate = xg_ctrl[7] && (!xg_ctrl[0] || xg_data[7:0] == CODE_TERMINATE);

  // PULL AND HOLD
  // The framer is pulled only while the block register is empty, so xg_next
  // never waits on the rate loop. It is gated with rst_n because the pull
  // flop still holds its old value in the first cycle of a reset. While hold
  // is set the framer takes no word, so none is encoded either, and the pull
  // waits.
  assign take = pull && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      pull <= !(take || (block_valid && !out_take));
      block_valid <= take || (block_valid && !out_take);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      block <= encoded;
      block_end <= terminate;
    end
  end

  assign xg_next = take && rst_n;
  assign out_valid = block_valid;
  assign out_block = block;
  assign out_end = block_end;

endmodule

// Slot sequencer that interleaves data and parity blocks on the line.
module dstx_rate_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_fec_en,
  input  logic        data_valid,
  input  logic [65:0] data_block,
  input  logic        data_end,
  output logic        data_take,
  input  logic        rs_ready,
  output logic        rs_take,
  output logic        rs_first,
  input  logic        parity_valid,
  input  logic [63:0] parity_block,
  output logic [1:0]  parity_index,
  output logic        parity_done,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [65:0] out_block,
  output logic        out_end
);

  localparam int LAST_SLOT = 30;
  localparam int FIRST_PARITY_SLOT = 27;

  logic [4:0] slot;
  logic       first_slot;
  logic       parity_slot;
  logic       fec_mode;      // FEC setting of the current codeword
  logic       data_ready;
  logic       issue;
  logic       last_slot;
  logic [1:0] parity_sync;

  // SLOT DECISION
  assign data_ready = data_valid && (rs_ready || !fec_mode);
  assign issue = out_ready && (parity_slot ? parity_valid : data_ready);
  assign last_slot = slot == 5'(LAST_SLOT);

  assign data_take = issue && !parity_slot;
  assign rs_take = data_take && fec_mode;
  assign rs_first = first_slot;

  assign parity_index = 2'(slot - 5'(FIRST_PARITY_SLOT));
  assign parity_done = issue && parity_slot && last_slot;
  assign parity_sync = (parity_index == 2'd1 || parity_index == 2'd2) ? 2'b11 : 2'b00;

  assign out_valid = issue;
  assign out_block = parity_slot ? {parity_block, parity_sync} : data_block;
  assign out_end = !parity_slot && data_end;

  // SLOT COUNT
  // The FEC setting is followed only while slot 0 waits to issue, so a change
  // lands on a codeword boundary.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      first_slot <= 1'b1;
      parity_slot <= 1'b0;
      fec_mode <= 1'b1;
    end else begin
      if (issue) begin
        slot <= last_slot ? '0 : slot + 5'd1;
        first_slot <= last_slot;
        parity_slot <= fec_mode && slot >= 5'(FIRST_PARITY_SLOT - 1) && !last_slot;
      end
      if (first_slot && !issue) begin
        fec_mode <= cfg_fec_en;
      end
    end
  end

endmodule

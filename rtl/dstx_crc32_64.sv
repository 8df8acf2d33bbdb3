// Ethernet FCS over 64-bit words, closed by a fix-up over the last partial word.
module dstx_crc32_64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        init,
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic        tail_valid,
  input  logic [55:0] tail_data,
  input  logic [2:0]  tail_count,     // bytes, 0 to 7
  output logic [31:0] fcs,
  output logic        fcs_valid
);

  // STEP MATRICES
  // Reflected CRC-32, data bit 0 first, as Ethernet sends it.
  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [63:0] data, input int width);
    logic [31:0] value;
    logic        feedback;
    value = state;
    for (int index = 0; index < width; index++) begin
      feedback = value[0] ^ data[index];
      value = (value >> 1) ^ (feedback ? 32'hEDB88320 : 32'h0);
    end
    return value;
  endfunction

  // Row i holds, for output bit i, the state bits in 31:0 and the data bits above them.
  function automatic logic [32*96-1:0] crc_matrix(input int width);
    logic [32*96-1:0] matrix;
    logic [31:0]      value;
    matrix = '0;
    for (int column = 0; column < 32 + width; column++) begin
      if (column < 32) begin
        value = crc_serial(32'd1 << column, 64'd0, width);
      end else begin
        value = crc_serial(32'd0, 64'd1 << (column - 32), width);
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row*96 + column] = value[row];
      end
    end
    return matrix;
  endfunction

  localparam logic [32*96-1:0] MATRIX_64 = crc_matrix(64);
  localparam logic [32*96-1:0] MATRIX_8  = crc_matrix(8);

  logic [31:0] crc;
  logic [31:0] word_term;        // data part of the 64-bit step
  logic        word_pending;
  logic        tail_active;
  logic [55:0] tail;
  logic [2:0]  count;
  logic [31:0] next_word;
  logic [31:0] next_64;
  logic [31:0] next_8;

  // XOR TREES
  // The data half of the 64-bit step is registered first, because one tree over data and state left no margin in
  // a cycle.
  for (genvar row = 0; row < 32; row++) begin : g_row
    assign next_word[row] = ^(MATRIX_64[row*96+32 +: 64] & word);
    assign next_64[row] = (^(MATRIX_64[row*96 +: 32] & crc)) ^ word_term[row];
    assign next_8[row] = ^(MATRIX_8[row*96 +: 40] & {tail[7:0], crc});
  end

  // CLOCK GATES
  logic word_term_open;
  logic crc_open;
  logic tail_open;
  logic clk_word_term;
  logic clk_crc;
  logic clk_tail;

  assign word_term_open = !rst_n || word_valid;
  assign crc_open = !rst_n || init || word_pending || tail_active;
  assign tail_open = !rst_n || tail_valid || tail_active;

  dstx_clock_gate #(.LOAD(32)) u_gate_word_term (
    .clk         (clk),
    .enable      (word_term_open),
    .test_enable (scan_en),
    .gclk        (clk_word_term)
  );

  dstx_clock_gate #(.LOAD(32)) u_gate_crc (
    .clk         (clk),
    .enable      (crc_open),
    .test_enable (scan_en),
    .gclk        (clk_crc)
  );

  dstx_clock_gate #(.LOAD(59)) u_gate_tail (
    .clk         (clk),
    .enable      (tail_open),
    .test_enable (scan_en),
    .gclk        (clk_tail)
  );

  always_ff @(posedge clk_word_term) begin
    if (word_valid) begin
      word_term <= next_word;
    end
  end

  // STATE
  // The tail goes in a byte a cycle once the last word is in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
      tail_active <= 1'b0;
      fcs_valid <= 1'b0;
    end else if (init) begin
      word_pending <= 1'b0;
      tail_active <= 1'b0;
      fcs_valid <= 1'b0;
    end else begin
      word_pending <= word_valid;

      if (tail_valid) begin
        tail_active <= 1'b1;
        fcs_valid <= 1'b0;
      end else if (tail_active && !word_pending) begin
        if (count == 3'd0) begin
          tail_active <= 1'b0;
          fcs_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_crc) begin
    if (!rst_n) begin
      crc <= 32'hFFFFFFFF;
    end else if (init) begin
      crc <= 32'hFFFFFFFF;
    end else begin
      if (word_pending) begin
        crc <= next_64;
      end

      if (!tail_valid && tail_active && !word_pending && count != 3'd0) begin
        crc <= next_8;
      end
    end
  end

  // TAIL BYTES
  always_ff @(posedge clk_tail) begin
    if (tail_valid) begin
      tail <= tail_data;
      count <= tail_count;
    end else if (tail_active && !word_pending && count != 3'd0) begin
      tail <= {8'd0, tail[55:8]};
      count <= count - 3'd1;
    end
  end

  assign fcs = ~crc;

  // IDLE CHECKS

  word_term_idle: assert property (@(posedge clk) disable iff (!rst_n)
                                   !word_valid |=> $stable(word_term))
    else $error("word_term changed while CRC idle");

  crc_idle: assert property (@(posedge clk) disable iff (!rst_n)
                             !init && !word_pending && !tail_active |=> $stable(crc))
    else $error("crc changed while CRC idle");

  tail_idle: assert property (@(posedge clk) disable iff (!rst_n)
                              !tail_valid && !tail_active |=> $stable(tail) && $stable(count))
    else $error("tail changed while CRC idle");

endmodule

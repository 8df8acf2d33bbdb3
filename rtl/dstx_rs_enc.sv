// RS(255,223) parity encoder taking two message symbols a cycle.
module dstx_rs_enc (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_ready,
  input  logic        in_valid,
  input  logic        in_first,      // first block of a codeword
  input  logic [64:0] in_bits,       // b[1] to b[65] of the block, b[1] first
  output logic        parity_valid,
  input  logic [1:0]  parity_index,
  output logic [63:0] parity_block,
  input  logic        parity_done
);

  // Coefficients of x^0 to x^31 of the generator, the product of (x - a^i)
  // for i = 0 to 31 with a = 0x02 in GF(2^8) modulo 0x11D. The x^32 term is 1.
  localparam logic [7:0] GENERATOR [32] = '{
    8'h58, 8'hAC, 8'h37, 8'h8E, 8'h14, 8'hFD, 8'h8A, 8'h18,
    8'hB9, 8'hB3, 8'h2F, 8'h94, 8'hE4, 8'hFD, 8'h37, 8'h3B,
    8'h0C, 8'hE1, 8'hC5, 8'hB0, 8'h9D, 8'h21, 8'h21, 8'hA2,
    8'hC2, 8'h10, 8'h7E, 8'h36, 8'hAE, 8'h34, 8'h40, 8'h74
  };

  localparam int STEPS = 110;        // (5 + 27 * 65) / 16
  localparam int QUEUE_BITS = 85;    // 15 left over plus the 70 bits of a first block

  function automatic logic [7:0] gf_multiply(input logic [7:0] value, input logic [7:0] constant);
    logic [7:0] product;
    logic [7:0] power;
    product = '0;
    power = value;
    for (int i = 0; i < 8; i++) begin
      if (constant[i]) begin
        product = product ^ power;
      end
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  logic [QUEUE_BITS-1:0] queue;     // message bits, bit 0 the oldest
  logic [6:0]            fill;
  logic [6:0]            step_count;
  // Packed rather than an array of bytes: in the flattened netlist Verilator
  // sign-extended a parity byte with bit 7 set into the bits above it.
  logic [31:0][7:0]      remainder;
  logic [31:0][7:0]      remainder_next;
  logic                  step;
  logic                  last_step;
  logic [69:0]           message_bits;
  logic [6:0]            message_length;
  logic [QUEUE_BITS-1:0] queue_shifted;

  // BIT QUEUE
  // A codeword's message starts with 29 zero bits. The first 24 form three
  // zero symbols, which leave a zero remainder unchanged, so only 5 are queued.
  assign step = fill >= 7'd16;
  assign in_ready = fill < 7'd32;

  always_comb begin
    if (in_first) begin
      message_bits = {in_bits, 5'b0};
      message_length = 7'd70;
    end else begin
      message_bits = {5'b0, in_bits};
      message_length = 7'd65;
    end
  end

  assign queue_shifted = step ? {16'b0, queue[QUEUE_BITS-1:16]} : queue;

  // A block is only taken with fewer than 32 bits queued, so after this
  // cycle's step the free position is fill[3:0].
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      fill <= '0;
    end else if (in_valid) begin
      queue <= queue_shifted | (QUEUE_BITS'(message_bits) << fill[3:0]);
      fill <= {3'b0, fill[3:0]} + message_length;
    end else if (step) begin
      queue <= queue_shifted;
      fill <= fill - 7'd16;
    end
  end

  // REMAINDER UPDATE
  // Both symbols are folded in at once. With x1 = s1 + r31 and x2 = s2 + r30
  // the new r[i] is r[i-2] + (g[i-1] + g[i] g31) x1 + g[i] x2, a single layer
  // of constant products, which keeps the loop short.
  always_comb begin
    logic [7:0] first_feedback;
    logic [7:0] second_feedback;
    logic [7:0] first_constant;

    first_feedback = queue[7:0] ^ remainder[31];
    second_feedback = queue[15:8] ^ remainder[30];
    for (int i = 0; i < 32; i++) begin
      first_constant = gf_multiply(GENERATOR[i], GENERATOR[31]);
      if (i > 0) begin
        first_constant = first_constant ^ GENERATOR[i-1];
      end
      remainder_next[i] = gf_multiply(first_feedback, first_constant) ^ gf_multiply(second_feedback, GENERATOR[i]);
      if (i > 1) begin
        remainder_next[i] = remainder_next[i] ^ remainder[i-2];
      end
    end
  end

  assign last_step = step && step_count == 7'(STEPS - 1);

  // The remainder holds the parity until the last parity block has gone,
  // which is before the next codeword's first block can arrive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= '0;
      parity_valid <= 1'b0;
      for (int i = 0; i < 32; i++) begin
        remainder[i] <= '0;
      end
    end else begin
      if (step) begin
        step_count <= last_step ? '0 : step_count + 7'd1;
        for (int i = 0; i < 32; i++) begin
          remainder[i] <= remainder_next[i];
        end
      end else if (parity_done) begin
        for (int i = 0; i < 32; i++) begin
          remainder[i] <= '0;
        end
      end
      parity_valid <= last_step || (parity_valid && !parity_done);
    end
  end

  // PARITY OUTPUT
  // Parity symbols go highest coefficient first, bit 0 of each first.
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      parity_block[8*m +: 8] = remainder[31 - 8*int'(parity_index) - m];
    end
  end

endmodule

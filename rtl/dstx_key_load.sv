// Key-load engine: takes commands from the handshake, gets the hash subkey and writes or clears the table.
module dstx_key_load (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  // Commands
  input  logic         cmd_valid,
  output logic         cmd_accept,
  input  logic [2:0]   cmd_op,
  input  logic [7:0]   cmd_index,
  input  logic [127:0] cmd_key,
  input  logic [31:0]  cmd_pn,
  input  logic         cmd_parity_invert,
  input  logic         cmd_closed,         // the request fell after the acknowledge
  input  logic         cmd_withdrawn,      // AHB reset seen before that
  output logic         cfg_take,
  output logic         snap_take,

  // Sweep
  input  logic         sweep_busy,
  output logic         sweep_start,
  input  logic         key_in_use,         // the framer still holds a keyed frame

  // Hash subkey
  output logic         hk_req,
  output logic [127:0] hk_key,
  input  logic         hk_done,
  input  logic [127:0] hk_h,

  // Table write
  output logic         ld_req,
  output logic [7:0]   ld_index,
  output logic [127:0] ld_key,
  output logic [127:0] ld_h,
  output logic [31:0]  ld_pn,
  output logic         ld_parity_invert,
  input  logic         ld_done,

  output logic         busy,
  output logic         ev_load_done,
  output logic         ev_zeroize_done,
  output logic         key_clear           // clear every key register outside the table
);

  localparam logic [2:0] OP_LOAD     = 3'd1;
  localparam logic [2:0] OP_ZEROIZE  = 3'd2;
  localparam logic [2:0] OP_CONFIG   = 3'd3;
  localparam logic [2:0] OP_SNAPSHOT = 3'd4;

  localparam logic [2:0] STATE_IDLE       = 3'd0;
  localparam logic [2:0] STATE_HASH       = 3'd1;
  localparam logic [2:0] STATE_CLOSE      = 3'd2;
  localparam logic [2:0] STATE_WRITE      = 3'd3;
  localparam logic [2:0] STATE_SWEEP_RISE = 3'd4;
  localparam logic [2:0] STATE_SWEEP_FALL = 3'd5;
  localparam logic [2:0] STATE_DRAIN      = 3'd6;

  logic [2:0]   state;
  logic         handshake_open;
  logic         discard;
  logic [127:0] key;
  logic [127:0] hash_subkey;
  logic [31:0]  pn;
  logic [7:0]   index;
  logic         parity_invert;
  logic         clear_copy;

  // ACCEPTANCE

  assign cmd_accept = cmd_valid && (state == STATE_IDLE) && !sweep_busy && !cfg_take && !snap_take;

  // HANDSHAKE OF THE RUNNING LOAD

  // The entry is written only after the handshake has closed. A core reset
  // before then makes the AHB side present the same key again, and an AHB
  // reset before then withdraws the load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_open <= 1'b0;
      discard <= 1'b0;
    end else if (cmd_accept && cmd_op == OP_LOAD) begin
      handshake_open <= 1'b1;
      discard <= 1'b0;
    end else if (handshake_open && cmd_withdrawn) begin
      handshake_open <= 1'b0;
      discard <= 1'b1;
    end else if (handshake_open && cmd_closed) begin
      handshake_open <= 1'b0;
    end
  end

  // SEQUENCE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      hk_req <= 1'b0;
      ld_req <= 1'b0;
      cfg_take <= 1'b0;
      snap_take <= 1'b0;
      sweep_start <= 1'b0;
      ev_load_done <= 1'b0;
      ev_zeroize_done <= 1'b0;
    end else begin
      cfg_take <= cmd_accept && (cmd_op == OP_CONFIG);
      snap_take <= cmd_accept && (cmd_op == OP_SNAPSHOT);
      sweep_start <= 1'b0;
      ev_load_done <= 1'b0;
      ev_zeroize_done <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (cmd_accept && cmd_op == OP_LOAD) begin
            hk_req <= 1'b1;
            state <= STATE_HASH;
          end else if (cmd_accept && cmd_op == OP_ZEROIZE) begin
            sweep_start <= 1'b1;
            state <= STATE_SWEEP_RISE;
          end
        end

        // The request stays up until the subkey arrives even for a withdrawn
        // load, so that no late subkey can meet the next load.
        STATE_HASH: begin
          if (hk_done) begin
            hk_req <= 1'b0;
            state <= STATE_CLOSE;
          end
        end

        STATE_CLOSE: begin
          if (discard) begin
            state <= STATE_IDLE;
          end else if (!handshake_open) begin
            ld_req <= 1'b1;
            state <= STATE_WRITE;
          end
        end

        STATE_WRITE: begin
          if (ld_done) begin
            ld_req <= 1'b0;
            ev_load_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        STATE_SWEEP_RISE: begin
          if (sweep_busy) begin
            state <= STATE_SWEEP_FALL;
          end
        end

        STATE_SWEEP_FALL: begin
          if (!sweep_busy) begin
            state <= STATE_DRAIN;
          end
        end

        // Frames that read their entry before the sweep ended may still be
        // leaving under the old key.
        STATE_DRAIN: begin
          if (!key_in_use) begin
            ev_zeroize_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != STATE_IDLE) || cfg_take || snap_take;

  // KEY CLEAR

  // The framer's, GCM's and AES's key registers hold the last frame's key until a
  // zeroize has drained every frame that read it, and are cleared then. The
  // sweep after a core reset clears them too, because they have no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_clear <= 1'b0;
    end else begin
      key_clear <= ((state == STATE_DRAIN) && !key_in_use) || ((state == STATE_IDLE) && sweep_busy);
    end
  end

  // KEY COPY

  // The copy is cleared after the write, after a discarded load and by a
  // zeroize, so that no key stays in the engine.
  assign clear_copy = ((state == STATE_WRITE) && ld_done)
                      || ((state == STATE_CLOSE) && discard)
                      || (cmd_accept && cmd_op == OP_ZEROIZE);

  // The copy's gates open on any accepted command rather than on its decoded op, because the op comes
  // straight from the AHB side's staging register. Whole states stand in for ld_done, hk_done and discard,
  // which keeps the table's and the AES core's responses off the gates.
  logic key_open;
  logic hash_subkey_open;
  logic clk_key;
  logic clk_hash_subkey;

  assign key_open = !rst_n || cmd_accept || (state == STATE_CLOSE) || (state == STATE_WRITE);
  assign hash_subkey_open = !rst_n || cmd_accept || (state == STATE_HASH) || (state == STATE_CLOSE)
                            || (state == STATE_WRITE);

  dstx_clock_gate #(.LOAD(169)) u_gate_key (
    .clk         (clk),
    .enable      (key_open),
    .test_enable (scan_en),
    .gclk        (clk_key)
  );

  dstx_clock_gate #(.LOAD(128)) u_gate_hash_subkey (
    .clk         (clk),
    .enable      (hash_subkey_open),
    .test_enable (scan_en),
    .gclk        (clk_hash_subkey)
  );

  always_ff @(posedge clk_key) begin
    if (!rst_n || clear_copy) begin
      key <= '0;
      pn <= '0;
    end else begin
      if (cmd_accept && cmd_op == OP_LOAD) begin
        key <= cmd_key;
        pn <= cmd_pn;
      end
    end
  end

  always_ff @(posedge clk_hash_subkey) begin
    if (!rst_n || clear_copy) begin
      hash_subkey <= '0;
    end else begin
      if (state == STATE_HASH && hk_done) begin
        hash_subkey <= hk_h;
      end
    end
  end

  always_ff @(posedge clk_key) begin
    if (cmd_accept && cmd_op == OP_LOAD) begin
      index <= cmd_index;
      parity_invert <= cmd_parity_invert;
    end
  end

  // IDLE CHECKS

  key_idle: assert property (@(posedge clk) disable iff (!rst_n)
                             (state == STATE_IDLE) && !cmd_valid |=> $stable(key) && $stable(pn))
    else $error("key changed while key load idle");

  hash_subkey_idle: assert property (@(posedge clk) disable iff (!rst_n)
                                     (state == STATE_IDLE) && !cmd_valid |=> $stable(hash_subkey))
    else $error("hash_subkey changed while key load idle");

  assign hk_key = key;
  assign ld_index = index;
  assign ld_key = key;
  assign ld_h = hash_subkey;
  assign ld_pn = pn;
  assign ld_parity_invert = parity_invert;

endmodule

// Association table: nine 256x34 macros with frame reads, packet number write-back, load writes and the sweep.
module dstx_assoc_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sweep
  input  logic         sweep_start,
  output logic         sweep_busy,

  // Framer port
  input  logic         tbl_req,
  input  logic [7:0]   tbl_index,
  output logic         tbl_gnt,
  output logic         tbl_rsp_valid,
  output logic         tbl_rsp_usable,
  output logic         tbl_rsp_parity_error,
  output logic [127:0] tbl_rsp_key,
  output logic [127:0] tbl_rsp_h,
  output logic [31:0]  tbl_rsp_pn,

  // Load port
  input  logic         ld_req,
  input  logic [7:0]   ld_index,
  input  logic [127:0] ld_key,
  input  logic [127:0] ld_h,
  input  logic [31:0]  ld_pn,
  input  logic         ld_parity_invert,
  output logic         ld_done,
  input  logic         key_clear           // the read register holds the last key read
);

  localparam int WORDS = 9;
  localparam int PN_WORD = 8;

  // Two even parity bits above the data: bit 32 covers 15:0, bit 33 covers 31:16.
  function automatic logic [33:0] encode(input logic [31:0] data, input logic invert);
    return {(^data[31:16]) ^ invert, (^data[15:0]) ^ invert, data};
  endfunction

  function automatic logic parity_good(input logic [33:0] word);
    return ((^word[15:0]) == word[32]) && ((^word[31:16]) == word[33]);
  endfunction

  // FRAME REQUEST CAPTURE

  logic       frame_waiting;
  logic [7:0] frame_index;

  // PIPELINE STATE

  logic       read_issued;        // macro inputs hold a frame read
  logic       read_in_macro;      // macro outputs carry the entry
  logic       read_held;          // read register holds the entry, check this cycle
  logic [7:0] flight_index;       // entry of the frame in flight
  logic       write_back_valid;
  logic [31:0] write_back_pn;
  logic       in_flight;

  // PORT ARBITRATION

  logic       load_waiting;
  logic       do_write_back;
  logic       do_sweep;
  logic       do_load;
  logic       do_read;
  logic [7:0] sweep_index;

  // MACRO PORTS

  logic [WORDS-1:0]       macro_ce;
  logic                   macro_we;
  logic [7:0]             macro_addr;
  logic [WORDS-1:0][33:0] macro_wdata;
  logic [WORDS-1:0][33:0] macro_rdata;
  logic [WORDS-1:0][33:0] read_word;

  // The frame request is registered first, because tbl_req and tbl_index come
  // from the framer across the macro field.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_waiting <= 1'b0;
    end else if (do_read) begin
      frame_waiting <= 1'b0;
    end else if (tbl_req && !tbl_gnt) begin
      frame_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req && !frame_waiting && !tbl_gnt) begin
      frame_index <= tbl_index;
    end
  end

  // A frame is in flight from its read until its write-back is issued, and
  // every write waits for it, so the read and the write-back are atomic.
  assign in_flight = read_issued | read_in_macro | read_held | write_back_valid;
  assign load_waiting = ld_req & ~ld_done;

  assign do_write_back = write_back_valid;
  assign do_sweep = ~do_write_back & sweep_busy & ~in_flight;
  assign do_load = ~do_write_back & ~sweep_busy & load_waiting & ~in_flight;
  assign do_read = ~do_write_back & ~sweep_busy & ~load_waiting & frame_waiting & ~in_flight;

  // SWEEP

  // Reset leaves the sweep running, because the macros power up with
  // arbitrary contents.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_index <= 8'd0;
    end else if (sweep_start) begin
      sweep_busy <= 1'b1;
      sweep_index <= 8'd0;
    end else if (do_sweep) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'hFF) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // MACRO INPUT REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= '0;
    end else if (do_write_back) begin
      macro_ce <= WORDS'(1) << PN_WORD;
    end else if (do_sweep || do_load || do_read) begin
      macro_ce <= '1;
    end else begin
      macro_ce <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (do_write_back) begin
      macro_we <= 1'b1;
      macro_addr <= flight_index;
    end else if (do_sweep) begin
      macro_we <= 1'b1;
      macro_addr <= sweep_index;
    end else if (do_load) begin
      macro_we <= 1'b1;
      macro_addr <= ld_index;
    end else if (do_read) begin
      macro_we <= 1'b0;
      macro_addr <= frame_index;
    end
  end

  // Write data, gated to the three writes
  logic macro_wdata_open;
  logic clk_macro_wdata;

  assign macro_wdata_open = do_write_back || do_sweep || do_load;

  dstx_clock_gate #(.LOAD(306)) u_gate_macro_wdata (
    .clk         (clk),
    .enable      (macro_wdata_open),
    .test_enable (scan_en),
    .gclk        (clk_macro_wdata)
  );

  always_ff @(posedge clk_macro_wdata) begin
    if (do_write_back) begin
      macro_wdata[PN_WORD] <= encode(write_back_pn, 1'b0);
    end else if (do_sweep) begin
      macro_wdata <= '0;
    end else if (do_load) begin
      for (int i = 0; i < 4; i++) begin
        macro_wdata[i] <= encode(ld_key[127 - 32*i -: 32], ld_parity_invert);
        macro_wdata[4 + i] <= encode(ld_h[127 - 32*i -: 32], ld_parity_invert);
      end
      macro_wdata[PN_WORD] <= encode(ld_pn, ld_parity_invert);
    end
  end

  // MACROS

  for (genvar m = 0; m < WORDS; m++) begin : g_macro
    dstx_sram_256x34 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce[m]),
      .we      (macro_we),
      .addr    (macro_addr),
      .wdata   (macro_wdata[m]),
      .rdata   (macro_rdata[m])
    );
  end

  // READ PIPELINE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_in_macro <= 1'b0;
      read_held <= 1'b0;
      tbl_gnt <= 1'b0;
    end else begin
      read_issued <= do_read;
      read_in_macro <= read_issued;
      read_held <= read_in_macro;
      tbl_gnt <= do_read;
    end
  end

  always_ff @(posedge clk) begin
    if (do_read) begin
      flight_index <= frame_index;
    end
  end

  // The read register is the table's output toward the framer. It loads only
  // on a read, since the macro output is unknown after any other cycle.
  logic read_word_open;
  logic clk_read_word;

  assign read_word_open = read_in_macro || key_clear;

  dstx_clock_gate #(.LOAD(306)) u_gate_read_word (
    .clk         (clk),
    .enable      (read_word_open),
    .test_enable (scan_en),
    .gclk        (clk_read_word)
  );

  always_ff @(posedge clk_read_word) begin
    if (read_in_macro) begin
      read_word <= macro_rdata;
    end else if (key_clear) begin
      read_word <= '0;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_response
    assign tbl_rsp_key[127 - 32*i -: 32] = read_word[i][31:0];
    assign tbl_rsp_h[127 - 32*i -: 32] = read_word[4 + i][31:0];
  end

  assign tbl_rsp_pn = read_word[PN_WORD][31:0];

  // CHECK AND WRITE-BACK

  logic parity_ok;
  logic usable;

  always_comb begin
    parity_ok = 1'b1;
    for (int i = 0; i < WORDS; i++) begin
      parity_ok = parity_ok & parity_good(read_word[i]);
    end
  end

  assign usable = parity_ok & (read_word[PN_WORD][31:0] != 32'd0);

  // A dropped frame writes nothing back, so an unusable entry stays as it is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rsp_valid <= 1'b0;
      tbl_rsp_usable <= 1'b0;
      tbl_rsp_parity_error <= 1'b0;
      write_back_valid <= 1'b0;
    end else begin
      tbl_rsp_valid <= read_held;
      write_back_valid <= read_held & usable;
      if (read_held) begin
        tbl_rsp_usable <= usable;
        tbl_rsp_parity_error <= ~parity_ok;
      end
    end
  end

  logic write_back_pn_open;
  logic clk_write_back_pn;

  assign write_back_pn_open = read_held;

  dstx_clock_gate #(.LOAD(32)) u_gate_write_back_pn (
    .clk         (clk),
    .enable      (write_back_pn_open),
    .test_enable (scan_en),
    .gclk        (clk_write_back_pn)
  );

  always_ff @(posedge clk_write_back_pn) begin
    if (read_held) begin
      write_back_pn <= read_word[PN_WORD][31:0] + 32'd1;
    end
  end

  // IDLE CHECKS

  macro_wdata_hold: assert property (@(posedge clk) disable iff (!rst_n) (!sweep_busy && !write_back_valid && !ld_req) |=> $stable(macro_wdata))
    else $error("macro_wdata changed while assoc_table idle");

  read_word_hold: assert property (@(posedge clk) disable iff (!rst_n) (!in_flight && !key_clear) |=> $stable(read_word))
    else $error("read_word changed while assoc_table idle");

  write_back_pn_hold: assert property (@(posedge clk) disable iff (!rst_n) !in_flight |=> $stable(write_back_pn))
    else $error("write_back_pn changed while assoc_table idle");

  // LOAD ACKNOWLEDGE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_done <= 1'b0;
    end else begin
      ld_done <= do_load;
    end
  end

endmodule

// Packs frame pieces into line words and closes each frame with its FCS and terminate.
module dstx_framer_pack (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        piece_valid,
  input  logic [1:0]  piece_kind,
  input  logic [63:0] piece_data,
  input  logic [3:0]  piece_count,    // bytes, 1 to 8
  input  logic        piece_crc,      // bytes count toward the FCS
  output logic        busy,
  output logic [1:0]  pipe_words,

  output logic        wr_valid,
  output logic [63:0] wr_data,
  output logic        wr_start,
  output logic        wr_term,
  output logic [2:0]  wr_lane
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_DATA  = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam logic [1:0] END_IDLE  = 2'd0;
  localparam logic [1:0] END_WAIT  = 2'd1;
  localparam logic [1:0] END_FCS   = 2'd2;
  localparam logic [1:0] END_FLUSH = 2'd3;

  // INPUT STAGE
  logic        stage_valid;
  logic [1:0]  stage_kind;
  logic [63:0] stage_data;
  logic [3:0]  stage_count;
  logic        stage_crc;

  logic [1:0]  end_state;
  logic [31:0] fcs;
  logic        fcs_valid;
  logic        load_fcs;

  // The FCS enters as the last piece of the frame and does not count toward itself.
  assign load_fcs = (end_state == END_WAIT) && fcs_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= piece_valid || load_fcs;
    end
  end

  always_ff @(posedge clk) begin
    if (load_fcs) begin
      stage_kind <= KIND_DATA;
      stage_data <= {32'd0, fcs};
      stage_count <= 4'd4;
      stage_crc <= 1'b0;
    end else if (piece_valid) begin
      stage_kind <= piece_kind;
      stage_data <= piece_data;
      stage_count <= piece_count;
      stage_crc <= piece_crc;
    end
  end

  // MERGE
  logic [63:0] residue;
  logic [2:0]  residue_count;
  logic        take_piece;
  logic [63:0] rotated;
  logic [63:0] merged;
  logic [3:0]  total;
  logic [63:0] flush_word;

  assign take_piece = stage_valid && (stage_kind == KIND_DATA);
  assign total = {1'b0, residue_count} + stage_count;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] source;
      source = 3'(lane) - residue_count;
      rotated[8*lane +: 8] = stage_data[8*source +: 8];
      if (3'(lane) < residue_count) begin
        merged[8*lane +: 8] = residue[8*lane +: 8];
      end else begin
        merged[8*lane +: 8] = rotated[8*lane +: 8];
      end
    end
  end

  // Terminate in the first free lane, idles above it
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (3'(lane) < residue_count) begin
        flush_word[8*lane +: 8] = residue[8*lane +: 8];
      end else if (3'(lane) == residue_count) begin
        flush_word[8*lane +: 8] = 8'hFD;
      end else begin
        flush_word[8*lane +: 8] = 8'h07;
      end
    end
  end

  // RESIDUE AND END SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_count <= 3'd0;
      end_state <= END_IDLE;
    end else begin
      if (stage_valid && stage_kind == KIND_START) begin
        residue_count <= 3'd0;
      end

      if (take_piece) begin
        residue_count <= total[2:0];
      end

      case (end_state)
        END_IDLE: begin
          if (stage_valid && stage_kind == KIND_END) begin
            end_state <= END_WAIT;
          end
        end
        END_WAIT: begin
          if (fcs_valid) begin
            end_state <= END_FCS;
          end
        end
        END_FCS: begin
          end_state <= END_FLUSH;
        end
        default: begin
          end_state <= END_IDLE;
          residue_count <= 3'd0;
        end
      endcase
    end
  end

  logic residue_open;
  logic clk_residue;

  assign residue_open = !rst_n || take_piece;

  dstx_clock_gate #(.LOAD(56)) u_gate_residue (
    .clk         (clk),
    .enable      (residue_open),
    .test_enable (scan_en),
    .gclk        (clk_residue)
  );

  always_ff @(posedge clk_residue) begin
    if (take_piece) begin
      residue <= total[3] ? rotated : merged;
    end
  end

  // WORD OUTPUT
  logic wr_crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_start <= 1'b0;
      wr_term <= 1'b0;
      wr_crc <= 1'b0;
    end else begin
      wr_valid <= 1'b0;
      wr_start <= 1'b0;
      wr_term <= 1'b0;
      wr_crc <= 1'b0;
      if (stage_valid && stage_kind == KIND_START) begin
        wr_valid <= 1'b1;
        wr_start <= 1'b1;
      end else if (take_piece && total[3]) begin
        wr_valid <= 1'b1;
        wr_crc <= stage_crc;
      end else if (end_state == END_FLUSH) begin
        wr_valid <= 1'b1;
        wr_term <= 1'b1;
      end
    end
  end

  // Opened by any staged piece rather than by the merge's byte count, which is late.
  logic wr_data_open;
  logic clk_wr_data;

  assign wr_data_open = !rst_n || stage_valid || (end_state == END_FLUSH);

  dstx_clock_gate #(.LOAD(64)) u_gate_wr_data (
    .clk         (clk),
    .enable      (wr_data_open),
    .test_enable (scan_en),
    .gclk        (clk_wr_data)
  );

  always_ff @(posedge clk_wr_data) begin
    if (stage_valid && stage_kind == KIND_START) begin
      wr_data <= stage_data;
    end else if (take_piece && total[3]) begin
      wr_data <= merged;
    end else if (end_state == END_FLUSH) begin
      wr_data <= flush_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_lane <= 3'd0;
    end else begin
      wr_lane <= residue_count;
    end
  end

  // FCS
  dstx_crc32_64 u_crc (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .init       (stage_valid && stage_kind == KIND_START),
    .word_valid (wr_valid && wr_crc),
    .word       (wr_data),
    .tail_valid (stage_valid && stage_kind == KIND_END),
    .tail_data  (residue[55:0]),
    .tail_count (residue_count),
    .fcs        (fcs),
    .fcs_valid  (fcs_valid)
  );

  assign busy = (end_state != END_IDLE) || (stage_valid && stage_kind == KIND_END);
  assign pipe_words = {1'b0, stage_valid} + {1'b0, wr_valid};

  // IDLE CHECKS

  residue_idle: assert property (@(posedge clk) disable iff (!rst_n)
                                 !stage_valid |=> $stable(residue))
    else $error("residue changed while packer idle");

  wr_data_idle: assert property (@(posedge clk) disable iff (!rst_n)
                                 !stage_valid && (end_state != END_FLUSH) |=> $stable(wr_data))
    else $error("wr_data changed while packer idle");

endmodule

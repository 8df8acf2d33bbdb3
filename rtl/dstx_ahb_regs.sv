// AHB-Lite register file of the block.
module dstx_ahb_regs (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,             // HRESETn registered once
  input  logic             rst_port_n,        // HRESETn as it arrives
  input  logic             ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      ahb_haddr,         // byte lanes are not decoded
  input  logic [1:0]       ahb_htrans,        // NONSEQ and SEQ alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic             ahb_irq,
  output logic             issue,
  output logic [2:0]       issue_op,
  output logic [7:0]       issue_index,
  output logic             issue_parity_invert,
  output logic             issue_fec_en,
  output logic [47:0]      issue_sci_mac,
  output logic [31:0]      issue_pn_threshold,
  output logic [127:0]     stage_key,
  output logic [31:0]      stage_pn,
  input  logic             pending,
  input  logic             accepted,
  input  logic [2:0]       accepted_op,
  input  logic [5:0]       core_event,        // LOAD_DONE to DROP_LINE, one cycle each
  input  logic             pn_event,          // PN_THRESHOLD, one cycle
  input  logic [7:0]       pn_event_index,    // its association, valid with it
  input  logic             status_busy,       // asynchronous
  input  logic             status_core_ready, // asynchronous
  input  logic             status_line_ready, // asynchronous
  input  logic [4:0][31:0] snapshot           // core snapshot, stable at the acknowledge
);

  localparam logic [31:0] BLOCK_ID = 32'h4453_5458;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_SCI_HI = 10'h002;
  localparam logic [9:0] WORD_SCI_LO = 10'h003;
  localparam logic [9:0] WORD_KEY0 = 10'h004;
  localparam logic [9:0] WORD_KEY3 = 10'h007;
  localparam logic [9:0] WORD_PN_INIT = 10'h008;
  localparam logic [9:0] WORD_CMD = 10'h009;
  localparam logic [9:0] WORD_STATUS = 10'h00A;
  localparam logic [9:0] WORD_EVENTS = 10'h00B;
  localparam logic [9:0] WORD_IRQ_EN = 10'h00C;
  localparam logic [9:0] WORD_PN_THRESHOLD = 10'h00D;
  localparam logic [9:0] WORD_PN_INDEX = 10'h00E;
  localparam logic [9:0] WORD_CNT_SENT = 10'h010;
  localparam logic [9:0] WORD_CNT_UNUSABLE = 10'h011;
  localparam logic [9:0] WORD_CNT_PARITY = 10'h012;
  localparam logic [9:0] WORD_CNT_LENGTH = 10'h013;
  localparam logic [9:0] WORD_CNT_LINE = 10'h014;

  localparam logic [2:0] OP_LOAD = 3'd1;
  localparam logic [2:0] OP_ZEROIZE = 3'd2;
  localparam logic [2:0] OP_SNAPSHOT = 3'd4;

  logic        address_phase;
  logic [9:0]  address_word;
  logic        write_valid;
  logic [9:0]  write_word;
  logic [31:0] read_value;
  logic [3:0]  status;
  logic        busy_seen;
  logic        core_ready_seen;
  logic        line_ready_seen;
  logic        fec_en;
  logic [47:0] sci_mac;
  logic [3:0][31:0] key_word;
  logic [31:0] pn_init;
  logic [31:0] pn_threshold;
  logic [8:0]  events;
  logic [8:0]  irq_en;
  logic [7:0]  pn_index;
  logic [4:0][31:0] count;
  logic        write_key;
  logic        write_pn;
  logic        write_cmd;
  logic        op_valid;
  logic        cmd_error;
  logic        snapshot_done;
  logic        clear_stage;
  logic [8:0]  events_clear;

  // ADDRESS PHASE

  // These flops take HRESETn from the port rather than the registered copy,
  // so a transfer sampled on the first edge with HRESETn high is still taken.
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_word = ahb_haddr[11:2];

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      write_valid <= 1'b0;
      write_word <= '0;
      ahb_hrdata <= '0;
    end else begin
      write_valid <= address_phase & ahb_hwrite & (ahb_hsize == 3'b010);
      write_word <= address_word;
      if (address_phase && !ahb_hwrite) begin
        ahb_hrdata <= read_value;
      end else begin
        ahb_hrdata <= '0;
      end
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // STATUS SYNCHRONIZERS

  dstx_sync #(.WIDTH(3)) u_sync_status (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({status_line_ready, status_core_ready, status_busy}),
    .q     ({line_ready_seen, core_ready_seen, busy_seen})
  );

  assign status = {line_ready_seen, core_ready_seen, busy_seen, pending};

  // READ MULTIPLEXER

  always_comb begin
    case (address_word)
      WORD_ID: read_value = BLOCK_ID;
      WORD_CTRL: read_value = {31'd0, fec_en};
      WORD_SCI_HI: read_value = sci_mac[47:16];
      WORD_SCI_LO: read_value = {16'd0, sci_mac[15:0]};
      WORD_STATUS: read_value = {28'd0, status};
      WORD_EVENTS: read_value = {23'd0, events};
      WORD_IRQ_EN: read_value = {23'd0, irq_en};
      WORD_PN_THRESHOLD: read_value = pn_threshold;
      WORD_PN_INDEX: read_value = {24'd0, pn_index};
      WORD_CNT_SENT: read_value = count[0];
      WORD_CNT_UNUSABLE: read_value = count[1];
      WORD_CNT_PARITY: read_value = count[2];
      WORD_CNT_LENGTH: read_value = count[3];
      WORD_CNT_LINE: read_value = count[4];
      default: read_value = '0;
    endcase
  end

  // DATA PHASE DECODE

  assign write_key = write_valid && write_word >= WORD_KEY0 && write_word <= WORD_KEY3;
  assign write_pn = write_valid && write_word == WORD_PN_INIT;
  assign write_cmd = write_valid && write_word == WORD_CMD;
  assign op_valid = ahb_hwdata[10:8] >= OP_LOAD && ahb_hwdata[10:8] <= OP_SNAPSHOT;

  assign issue = write_cmd & ~pending & op_valid;
  assign issue_op = ahb_hwdata[10:8];
  assign issue_index = ahb_hwdata[7:0];
  assign issue_parity_invert = ahb_hwdata[16];
  assign issue_fec_en = fec_en;
  assign issue_sci_mac = sci_mac;
  assign issue_pn_threshold = pn_threshold;

  assign cmd_error = (write_cmd & (pending | ~op_valid)) | ((write_key | write_pn) & pending);
  assign snapshot_done = accepted & (accepted_op == OP_SNAPSHOT);
  assign clear_stage = (accepted & (accepted_op == OP_LOAD)) | (issue & (issue_op == OP_ZEROIZE));

  // CONFIGURATION

  logic config_open;
  logic clk_config;

  assign config_open = !rst_n || write_valid;

  dstx_clock_gate #(.LOAD(90)) u_gate_config (
    .clk         (clk),
    .enable      (config_open),
    .test_enable (scan_en),
    .gclk        (clk_config)
  );

  always_ff @(posedge clk_config) begin
    if (!rst_n) begin
      fec_en <= 1'b1;
      sci_mac <= '0;
      irq_en <= '0;
      pn_threshold <= 32'hC000_0000;
    end else if (write_valid) begin
      case (write_word)
        WORD_CTRL: fec_en <= ahb_hwdata[0];
        WORD_SCI_HI: sci_mac[47:16] <= ahb_hwdata;
        WORD_SCI_LO: sci_mac[15:0] <= ahb_hwdata[15:0];
        WORD_IRQ_EN: irq_en <= ahb_hwdata[8:0];
        WORD_PN_THRESHOLD: pn_threshold <= ahb_hwdata;
        default: ;
      endcase
    end
  end

  // STAGING REGISTERS

  // The gate is open for every clear as well as for the writes, so a zeroize issued
  // while no key is being written still clears the staged key.
  logic stage_open;
  logic clk_stage;

  assign stage_open = !rst_n || clear_stage || (!pending && (write_key || write_pn));

  dstx_clock_gate #(.LOAD(160)) u_gate_stage (
    .clk         (clk),
    .enable      (stage_open),
    .test_enable (scan_en),
    .gclk        (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    if (!rst_n || clear_stage) begin
      key_word <= '0;
      pn_init <= '0;
    end else if (!pending) begin
      if (write_key) begin
        key_word[3 - write_word[1:0]] <= ahb_hwdata;
      end
      if (write_pn) begin
        pn_init <= ahb_hwdata;
      end
    end
  end

  // KEY0 holds key bytes 0 to 3, and byte 0 is the top byte of the key.
  assign stage_key = key_word;
  assign stage_pn = pn_init;

  // EVENTS AND INTERRUPT

  assign events_clear = (write_valid && write_word == WORD_EVENTS) ? ahb_hwdata[8:0] : 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
      ahb_irq <= 1'b0;
    end else begin
      events <= (events & ~events_clear) | {pn_event, snapshot_done, cmd_error, core_event};
      ahb_irq <= |(events & irq_en);
    end
  end

  // PACKET NUMBER INDEX

  // An event in the cycle of a write that clears bit 8 counts as the first
  // after the clear, so the index is taken then too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pn_index <= '0;
    end else if (pn_event && (!events[8] || events_clear[8])) begin
      pn_index <= pn_event_index;
    end
  end

  // COUNTER SNAPSHOT

  logic count_open;
  logic clk_count;

  assign count_open = !rst_n || snapshot_done;

  dstx_clock_gate #(.LOAD(160)) u_gate_count (
    .clk         (clk),
    .enable      (count_open),
    .test_enable (scan_en),
    .gclk        (clk_count)
  );

  always_ff @(posedge clk_count) begin
    if (!rst_n) begin
      count <= '0;
    end else if (snapshot_done) begin
      count <= snapshot;
    end
  end

  // IDLE CHECKS

  config_hold: assert property (@(posedge clk) disable iff (!rst_n) !write_valid |=> $stable({fec_en, sci_mac, irq_en, pn_threshold}))
    else $error("config changed while ahb_regs idle");

  stage_hold: assert property (@(posedge clk) disable iff (!rst_n) (!write_valid && !accepted) |=> $stable({key_word, pn_init}))
    else $error("stage changed while ahb_regs idle");

  count_hold: assert property (@(posedge clk) disable iff (!rst_n) !accepted |=> $stable(count))
    else $error("count changed while ahb_regs idle");

endmodule

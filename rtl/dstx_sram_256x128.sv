// Single-port 256x128 SRAM macro, disabled during scan shift.
module dstx_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic chip_enable;

  // The enable is forced off in shift, because the address and write enable
  // then carry scan data and a write would corrupt the contents.
  assign chip_enable = ce & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

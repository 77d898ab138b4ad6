// 256x64 SRAM wrapper

module tai_sram_256x64 (
  input  logic           clk,
  input  logic           rst,

  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata,

  input  logic           bist_en,
  input  logic           bist_we,
  input  logic           bist_cmp,
  input  logic [7:0]     bist_addr,
  input  logic           bist_wdata,
  input  logic           bist_expect,
  output logic           bist_fail
);

  // Local copy of the core reset
  // Keep it, or synthesis merges the copies of every unit into one flop.
  logic rst_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy <= rst;
  end

  logic           macro_ce;
  logic           macro_we;
  logic [7:0]     macro_addr;
  logic [63:0]   macro_wdata;
  logic [63:0]   macro_rdata;
  logic           compare_valid;
  logic           compare_expect;

  // Select the BIST port
  assign macro_ce = bist_en ? (bist_we | bist_cmp) : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {64{bist_wdata}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  assign rdata = macro_rdata;

  // Compare the word read in the last cycle
  always_ff @(posedge clk) begin
    if (rst_copy) begin
      compare_valid <= 1'b0;
      compare_expect <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare_valid <= bist_en & bist_cmp;
      compare_expect <= bist_expect;
      bist_fail <= compare_valid & (macro_rdata != {64{compare_expect}});
    end
  end

endmodule

// 256x256 SRAM wrapper

module tai_sram_256x256 (
  input  logic           clk,
  input  logic           rst,

  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [255:0]   wdata,
  output logic [255:0]   rdata,
  input  logic           rd_zero,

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
  logic [255:0]   macro_wdata;
  logic [255:0]   macro_rdata;
  logic           compare_valid;
  logic           compare_expect;

  // Register the BIST port here, so the controller drives no macro mux itself
  logic           bist_active;
  logic           bist_write;
  logic           bist_read;
  logic [7:0]     bist_address;
  logic           bist_read_expect;

  always_ff @(posedge clk) begin
    if (rst_copy) begin
      bist_active <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_read_expect <= 1'b0;
    end else begin
      bist_active <= bist_en;
      bist_write <= bist_we;
      bist_read <= bist_cmp;
      bist_address <= bist_addr;
      bist_read_expect <= bist_expect;
    end
  end

  // Select the BIST port
  assign macro_ce = bist_active ? (bist_write | bist_read) : ce;
  assign macro_we = bist_active ? bist_write : we;
  assign macro_addr = bist_active ? bist_address : addr;

  // Select the write data in lanes of 32 bits, each from its own copy of the
  // select, and fill every 4 bits from a copy of their own. Where the write
  // data is constant the select and fill reduce to one gate per fill copy,
  // which then drives at most 4 macro pins; with one fill bit a lane, repair
  // strung 30 buffers after one gate driving 31 pins (430 ps over the cycle).
  for (genvar lane = 0; lane < 256 / 32; lane++) begin : g_lane
    logic lane_active;
    logic [7:0] lane_fill;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst_copy) begin
        lane_active <= 1'b0;
        lane_fill <= '0;
      end else begin
        lane_active <= bist_en;
        lane_fill <= {8{bist_wdata}};
      end
    end

    for (genvar bit_group = 0; bit_group < 8; bit_group++) begin : g_fill
      assign macro_wdata[32*lane + 4*bit_group +: 4] =
          lane_active ? {4{lane_fill[bit_group]}} : wdata[32*lane + 4*bit_group +: 4];
    end
  end

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Gate key material in test mode
  assign rdata = rd_zero ? '0 : macro_rdata;

  // Compare the word read in the last cycle
  always_ff @(posedge clk) begin
    if (rst_copy) begin
      compare_valid <= 1'b0;
      compare_expect <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare_valid <= bist_active & bist_read;
      compare_expect <= bist_read_expect;
      bist_fail <= compare_valid & (macro_rdata != {256{compare_expect}});
    end
  end

endmodule

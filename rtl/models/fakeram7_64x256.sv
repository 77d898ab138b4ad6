// Simulation model of fakeram7_64x256

module fakeram7_64x256 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [5:0]       addr_in,
  input  logic [255:0]     wd_in,
  output logic [255:0]     rd_out
);

  tai_sram_model #(
    .WORDS (64),
    .BITS  (256)
  ) u_model (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule

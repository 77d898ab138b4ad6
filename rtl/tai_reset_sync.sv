// Reset synchronizer

module tai_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic reset_stage1;
  logic reset_stage2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= 1'b1;
    end else begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= reset_stage1;
    end
  end

  assign rst = reset_stage2;

endmodule

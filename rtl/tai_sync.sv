// Two-stage synchronizer

module tai_sync #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0,
  parameter bit   ASYNC_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        sync_stage1 <= {WIDTH{RESET_VALUE}};
        sync_stage2 <= {WIDTH{RESET_VALUE}};
      end else begin
        sync_stage1 <= d;
        sync_stage2 <= sync_stage1;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (rst) begin
        sync_stage1 <= {WIDTH{RESET_VALUE}};
        sync_stage2 <= {WIDTH{RESET_VALUE}};
      end else begin
        sync_stage1 <= d;
        sync_stage2 <= sync_stage1;
      end
    end
  end

  assign q = sync_stage2;

endmodule

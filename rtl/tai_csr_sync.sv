// Register access crossing from ring_clk to clk

module tai_csr_sync (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_req_valid,
  input  logic        ring_req_write,
  input  logic [7:0]  ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic        ring_rsp_valid,
  output logic [31:0] ring_rsp_data,
  output logic        ring_rsp_error,

  input  logic        clk,
  input  logic        rst,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  // Local copy of the core reset
  // Keep it, or synthesis merges the copies of every unit into one flop.
  logic rst_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_copy <= rst;
  end

  logic        ring_pending;
  logic        ring_req;
  logic        ring_write;
  logic [7:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_ack_sync;
  logic        ring_core_reset_sync;

  logic        core_req_sync;
  logic        core_req_last;
  logic        core_busy;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_error;

  // Ring side, request level and response

  // Assume the core is in reset until the ring side sees otherwise
  tai_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (rst_copy),
    .q   (ring_core_reset_sync)
  );

  // Treat the acknowledge as high after a ring reset, so that a new request waits for its fall
  tai_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_ack),
    .q   (ring_ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_pending <= 1'b0;
      ring_req <= 1'b0;
      ring_write <= 1'b0;
      ring_addr <= '0;
      ring_wdata <= '0;
      ring_rsp_valid <= 1'b0;
      ring_rsp_data <= '0;
      ring_rsp_error <= 1'b0;
    end else begin
      ring_rsp_valid <= 1'b0;

      // Hold the request fields for the whole handshake
      if (ring_req_valid && !ring_pending) begin
        ring_pending <= 1'b1;
        ring_write <= ring_req_write;
        ring_addr <= ring_req_addr;
        ring_wdata <= ring_req_wdata;
      end

      // Answer with the error bit while the core is in reset
      if (ring_pending && ring_core_reset_sync && !(ring_req && ring_ack_sync)) begin
        ring_pending <= 1'b0;
        ring_req <= 1'b0;
        ring_rsp_valid <= 1'b1;
        ring_rsp_data <= ring_write ? ring_wdata : 32'd0;
        ring_rsp_error <= 1'b1;
      end else if (ring_pending && !ring_req && !ring_ack_sync) begin
        ring_req <= 1'b1;
      end else if (ring_pending && ring_req && ring_ack_sync) begin
        ring_pending <= 1'b0;
        ring_req <= 1'b0;
        ring_rsp_valid <= 1'b1;
        ring_rsp_data <= ring_write ? ring_wdata : core_rdata;
        ring_rsp_error <= core_error;
      end
    end
  end

  // Core side, access and acknowledge

  tai_sync u_req_sync (
    .clk (clk),
    .rst (rst_copy),
    .d   (ring_req),
    .q   (core_req_sync)
  );

  // Start only on a rise seen after reset, so a request raised before the core reset is never served
  always_ff @(posedge clk) begin
    if (rst_copy) begin
      core_req_last <= 1'b1;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      acc_valid <= 1'b0;
      acc_write <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
    end else begin
      core_req_last <= core_req_sync;
      acc_valid <= 1'b0;
      if (core_req_sync && !core_req_last && !core_busy && !core_ack) begin
        core_busy <= 1'b1;
        acc_valid <= 1'b1;
        acc_write <= ring_write;
        acc_addr <= ring_addr;
        acc_wdata <= ring_wdata;
      end
      if (core_busy && acc_done) begin
        core_busy <= 1'b0;
        core_ack <= 1'b1;
      end
      if (core_ack && !core_req_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Keep the response out of reset, because the ring side may sample it while the acknowledge falls
  always_ff @(posedge clk) begin
    if (core_busy && acc_done) begin
      core_rdata <= acc_rdata;
      core_error <= acc_error;
    end
  end

endmodule

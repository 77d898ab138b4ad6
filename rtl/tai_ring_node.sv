// Register ring node

module tai_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_clear,
  output logic        ring_rst,
  input  logic [5:0]  ring_node_id,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  output logic        req_valid,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data,
  input  logic        rsp_error
);

  logic        port_rst;
  logic        clear_rst;
  logic        request_hit;
  logic        take;
  logic        insert;
  logic        busy;
  logic        response_ready;
  logic [5:0]  response_node;
  logic        response_write;
  logic [7:0]  response_addr;
  logic [31:0] response_data;
  logic        response_error;
  logic [63:0] response_flit;

  tai_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (port_rst)
  );

  // Reset the request state and the crossing after a test session, without
  // ring_rst_n, which the other nodes share. Flits keep passing meanwhile.
  tai_reset_sync u_clear_reset_sync (
    .clk   (ring_clk),
    .rst_n (~ring_clear),
    .rst   (clear_rst)
  );

  assign ring_rst = port_rst | clear_rst;

  // Decode a request for this node
  assign request_hit = ring_in_valid && !ring_in_data[57] && ring_in_data[63:58] == ring_node_id;
  assign take = request_hit && !busy && !ring_rst;
  assign insert = response_ready && !ring_in_valid && !ring_rst;

  assign response_flit = {response_node, 1'b1, response_write, response_error, 7'd0, response_addr, 8'd0, response_data};

  // Pass, remove or insert one flit per cycle
  always_ff @(posedge ring_clk) begin
    if (port_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (take) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (insert) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_flit;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_data;
    end
  end

  // Keep one request until its response has left
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      busy <= 1'b0;
      response_ready <= 1'b0;
      response_node <= '0;
      response_write <= 1'b0;
      response_addr <= '0;
      response_data <= '0;
      response_error <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      req_valid <= take;
      if (take) begin
        busy <= 1'b1;
        response_node <= ring_in_data[63:58];
        response_write <= ring_in_data[56];
        response_addr <= ring_in_data[47:40];
        req_write <= ring_in_data[56];
        req_addr <= ring_in_data[47:40];
        req_wdata <= ring_in_data[31:0];
      end
      if (rsp_valid && busy) begin
        response_ready <= 1'b1;
        response_data <= rsp_data;
        response_error <= rsp_error;
      end
      if (insert) begin
        busy <= 1'b0;
        response_ready <= 1'b0;
      end
    end
  end

endmodule

// Register ring testbench

module tb_ring;

  localparam logic [5:0] NODE_ID = 6'd13;
  localparam logic [5:0] OTHER_ID = 6'd7;

  logic        clk;
  logic        rst_n;
  logic        rst;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_clear;
  logic        ring_rst;
  logic        ring_in_valid;
  logic [63:0] ring_in_data;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;

  logic        req_valid;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_data;
  logic        rsp_error;
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;
  logic [8:0]  stat_slot;

  logic        previous_valid;
  logic [63:0] previous_data;
  logic        model_busy;
  logic        checking;
  logic [63:0] responses [$];
  int          errors;
  int          passed;
  logic [63:0] response;
  logic        got;

  // Clocks at 1 GHz and about 200 MHz, with a ratio that walks the phase
  initial begin
    clk = 1'b0;
    forever #500 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #137;
    forever #2430 ring_clk = ~ring_clk;
  end

  // Core reset as in the block: synchronizer, then one register
  tai_reset_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  tai_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_clear     (ring_clear),
    .ring_rst       (ring_rst),
    .ring_node_id   (NODE_ID),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_error      (rsp_error)
  );

  tai_csr_sync u_csr_sync (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_req_valid (req_valid),
    .ring_req_write (req_write),
    .ring_req_addr  (req_addr),
    .ring_req_wdata (req_wdata),
    .ring_rsp_valid (rsp_valid),
    .ring_rsp_data  (rsp_data),
    .ring_rsp_error (rsp_error),
    .clk            (clk),
    .rst            (rst),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_error      (acc_error)
  );

  tai_csr u_csr (
    .clk        (clk),
    .rst        (rst),
    .ev_seg_in  (1'b0),
    .ev_seg_out (1'b0),
    .ev_dropped (1'b0),
    .ev_cut     (1'b0),
    .ev_alert   (1'b0),
    .ev_reset   (1'b0),
    .ev_verdict (1'b0),
    .ev_install (1'b0),
    .ev_oos     (1'b0),
    .stat_slot  (stat_slot),
    .stat_flags ({7'd0, stat_slot}),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .acc_error  (acc_error)
  );

  function automatic logic [63:0] flit(input logic [5:0] node, input logic is_response, input logic write,
                                       input logic error, input logic [7:0] addr, input logic [31:0] data);
    return {node, is_response, write, error, 7'd0, addr, 8'd0, data};
  endfunction

  task automatic fail(input string label);
    $display("FAIL %s", label);
    errors++;
  endtask

  // Check every ring cycle against the pass, remove and insert rules
  always @(negedge ring_clk) begin
    if (ring_rst) begin
      model_busy <= 1'b0;
    end else if (checking) begin
      if (previous_valid && !previous_data[57] && previous_data[63:58] == NODE_ID && !model_busy) begin
        if (ring_out_valid) begin
          fail($sformatf("request for this node was not taken off: %h", previous_data));
        end
        model_busy <= 1'b1;
      end else if (previous_valid) begin
        if (!ring_out_valid || ring_out_data != previous_data) begin
          fail($sformatf("flit %h did not pass unchanged (out %0d %h)", previous_data, ring_out_valid, ring_out_data));
        end
      end else if (ring_out_valid) begin
        if (!model_busy || !ring_out_data[57] || ring_out_data[63:58] != NODE_ID) begin
          fail($sformatf("unexpected flit in an idle cycle: %h", ring_out_data));
        end
        model_busy <= 1'b0;
        responses.push_back(ring_out_data);
      end
    end
  end

  // Sample the input where the node samples it
  always @(posedge ring_clk) begin
    previous_valid <= ring_in_valid;
    previous_data <= ring_in_data;
  end

  task automatic check(input logic condition, input string label);
    if (condition) begin
      passed++;
      $display("ok   %s", label);
    end else begin
      $display("FAIL %s", label);
      errors++;
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Put one flit on the ring for one cycle
  task automatic send(input logic [63:0] data);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic wait_response(input int timeout, output logic [63:0] data, output logic found);
    found = 1'b0;
    data = '0;
    for (int i = 0; i < timeout && !found; i++) begin
      @(negedge ring_clk);
      #1;
      if (responses.size() != 0) begin
        data = responses.pop_front();
        found = 1'b1;
      end
    end
  endtask

  task automatic transact(input logic write, input logic [7:0] addr, input logic [31:0] data,
                          output logic [63:0] result, output logic found);
    send(flit(NODE_ID, 1'b0, write, 1'b0, addr, data));
    wait_response(40, result, found);
  endtask

  task automatic expect_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                               input logic error, input logic [31:0] result_data, input string label);
    transact(write, addr, data, response, got);
    check(got && response == flit(NODE_ID, 1'b1, write, error, addr, result_data),
          $sformatf("%s (response %h)", label, response));
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    errors = 0;
    passed = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_clear = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    ring_cycles(4);
    ring_rst_n = 1'b1;
    ring_cycles(8);
    checking = 1'b1;

    // Plain accesses
    expect_access(1'b0, 8'h00, 32'd0, 1'b0, 32'h7A110001, "read ID");
    expect_access(1'b1, 8'h01, 32'h1234_5678, 1'b0, 32'h1234_5678, "write SCRATCH returns the written data");
    expect_access(1'b0, 8'h01, 32'd0, 1'b0, 32'h1234_5678, "read SCRATCH");
    expect_access(1'b0, 8'h30, 32'd0, 1'b1, 32'd0, "unmapped read gives 0 and the error bit");
    expect_access(1'b1, 8'h02, 32'hDEAD_BEEF, 1'b1, 32'hDEAD_BEEF, "unmapped write gives the error bit");
    expect_access(1'b1, 8'h00, 32'h5555_0000, 1'b0, 32'h5555_0000, "write to ID answered without error");
    expect_access(1'b0, 8'h00, 32'd0, 1'b0, 32'h7A110001, "ID unchanged after the write");

    // Other nodes and responses pass
    send(flit(OTHER_ID, 1'b0, 1'b0, 1'b0, 8'h01, 32'h0BAD_F00D));
    send(flit(NODE_ID, 1'b1, 1'b0, 1'b0, 8'h01, 32'h0000_0042));
    send(flit(OTHER_ID, 1'b1, 1'b1, 1'b1, 8'hFF, 32'hFFFF_FFFF));
    ring_cycles(30);
    check(responses.size() == 0, "foreign requests and responses pass without an answer");

    // A second request while one is outstanding passes on
    send(flit(NODE_ID, 1'b0, 1'b1, 1'b0, 8'h01, 32'hA0A0_A0A0));
    send(flit(NODE_ID, 1'b0, 1'b1, 1'b0, 8'h01, 32'h0505_0505));
    wait_response(40, response, got);
    check(got && response == flit(NODE_ID, 1'b1, 1'b1, 1'b0, 8'h01, 32'hA0A0_A0A0), "first of two requests answered");
    expect_access(1'b0, 8'h01, 32'd0, 1'b0, 32'hA0A0_A0A0, "second request was not served");

    // The response waits for an idle cycle
    ring_in_valid = 1'b1;
    ring_in_data = flit(NODE_ID, 1'b0, 1'b0, 1'b0, 8'h00, 32'd0);
    @(negedge ring_clk);
    for (int i = 0; i < 20; i++) begin
      ring_in_data = flit(OTHER_ID, 1'b0, 1'b0, 1'b0, 8'(i), 32'(i));
      @(negedge ring_clk);
    end
    check(responses.size() == 0, "no response while the ring is full");
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    wait_response(2, response, got);
    check(got && response == flit(NODE_ID, 1'b1, 1'b0, 1'b0, 8'h00, 32'h7A110001), "response in the first idle cycle");

    // Core reset: requests during it get the error bit
    @(negedge clk);
    rst_n = 1'b0;
    ring_cycles(3);
    expect_access(1'b0, 8'h00, 32'd0, 1'b1, 32'd0, "read during core reset gives the error bit");
    expect_access(1'b1, 8'h01, 32'h7777_7777, 1'b1, 32'h7777_7777, "write during core reset gives the error bit");
    rst_n = 1'b1;
    transact(1'b0, 8'h01, 32'd0, response, got);
    check(got && (response == flit(NODE_ID, 1'b1, 1'b0, 1'b1, 8'h01, 32'd0) ||
                  response == flit(NODE_ID, 1'b1, 1'b0, 1'b0, 8'h01, 32'd0)),
          "read in the first cycle after the core reset is answered");
    expect_access(1'b0, 8'h01, 32'd0, 1'b0, 32'd0, "SCRATCH cleared by the core reset");

    // Core reset of the minimum length in every phase of an access
    for (int delay = 0; delay < 48; delay += 2) begin
      send(flit(NODE_ID, 1'b0, 1'b1, 1'b0, 8'h01, 32'(delay + 1)));
      repeat (delay) @(negedge clk);
      core_reset(32);
      wait_response(40, response, got);
      if (!got || response[63:56] != {NODE_ID, 2'b11} || response[47:0] != {8'h01, 8'd0, 32'(delay + 1)}) begin
        $display("FAIL core reset %0d cycles into a write: response %0d %h", delay, got, response);
        errors++;
      end
      expect_access(1'b1, 8'h01, 32'hC0DE_0000 + 32'(delay), 1'b0, 32'hC0DE_0000 + 32'(delay),
                    $sformatf("write after a core reset %0d clk cycles into an access", delay));
    end

    // A request taken just before the core reset is answered with the error bit
    send(flit(NODE_ID, 1'b0, 1'b0, 1'b0, 8'h00, 32'd0));
    core_reset(32);
    wait_response(40, response, got);
    check(got && response == flit(NODE_ID, 1'b1, 1'b0, 1'b1, 8'h00, 32'd0), "request in flight at the core reset gets the error bit");

    // Ring reset alone: the request is lost, the core finishes the access
    send(flit(NODE_ID, 1'b0, 1'b1, 1'b0, 8'h01, 32'h600D_600D));
    ring_cycles(2);
    ring_rst_n = 1'b0;
    ring_cycles(4);
    ring_rst_n = 1'b1;
    check(responses.size() == 0 && !ring_out_valid, "no response from a request lost in the ring reset");

    // Flits are dropped until the synchronized ring reset ends
    check(ring_rst == 1'b1, "ring reset still held by its synchronizer after the release");
    send(flit(OTHER_ID, 1'b0, 1'b0, 1'b0, 8'h00, 32'h1));
    check(!ring_out_valid, "flit in the first cycle after the release is dropped");
    while (ring_rst) begin
      ring_cycles(1);
    end
    expect_access(1'b0, 8'h01, 32'd0, 1'b0, 32'h600D_600D, "read in the first cycle after the ring reset, write done");

    // Ring reset of the minimum length in every phase of an access
    for (int delay = 0; delay < 12; delay++) begin
      send(flit(NODE_ID, 1'b0, 1'b1, 1'b0, 8'h01, 32'h1000 + 32'(delay)));
      ring_cycles(delay);

      // Drop a response that left before the reset, which is allowed
      #1;
      responses.delete();
      ring_rst_n = 1'b0;
      ring_cycles(4);
      ring_rst_n = 1'b1;
      while (ring_rst) begin
        ring_cycles(1);
      end
      check(responses.size() == 0, "no response after a ring reset");
      expect_access(1'b0, 8'h00, 32'd0, 1'b0, 32'h7A110001,
                    $sformatf("read after a ring reset %0d ring cycles into a write", delay));
    end

    // A clear pulse from the core side resets the request state, and other flits pass meanwhile
    send(flit(NODE_ID, 1'b0, 1'b1, 1'b0, 8'h01, 32'h0C1E_A400));
    @(negedge clk);
    ring_clear = 1'b1;
    @(negedge clk);
    ring_clear = 1'b0;
    check(ring_rst == 1'b1, "ring side held in reset by the clear");
    while (ring_rst) begin
      send(flit(OTHER_ID, 1'b0, 1'b0, 1'b0, 8'h00, 32'h2));
      check(ring_out_valid && ring_out_data == flit(OTHER_ID, 1'b0, 1'b0, 1'b0, 8'h00, 32'h2),
            "flit of another node passes during the clear");
    end
    ring_cycles(2);
    #1;
    responses.delete();
    check(!u_node.busy && !u_node.response_ready, "node idle after the clear");
    expect_access(1'b0, 8'h00, 32'd0, 1'b0, 32'h7A110001, "read after the clear");

    // Both resets together
    send(flit(NODE_ID, 1'b0, 1'b1, 1'b0, 8'h01, 32'h4242_4242));
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(7);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    while (ring_rst) begin
      ring_cycles(1);
    end
    check(responses.size() == 0, "no response after both resets");
    expect_access(1'b0, 8'h01, 32'd0, 1'b0, 32'd0, "access after both resets");

    if (errors == 0) begin
      $display("PASS tb_ring (%0d checks)", passed);
    end else begin
      $display("FAIL tb_ring: %0d errors", errors);
    end
    $finish;
  end

endmodule

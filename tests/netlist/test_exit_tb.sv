// Test-mode exit testbench

`timescale 1ns/1ps

module test_exit_tb;

  localparam logic [5:0] NODE_ID = 6'd1;
  localparam logic [5:0] OTHER_ID = 6'd9;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [31:0] REGISTER_ID = 32'h7A110001;
  localparam int EXIT_WAIT_CYCLES = 200;
  localparam int RESPONSE_TIMEOUT = 100;
  localparam int CYCLE_LIMIT = 50000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         tap_tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         tap_trst_n = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic [15:0]  scan_out;

  logic         in_tready;
  logic         out_tvalid;
  logic [255:0] out_tdata;
  logic [31:0]  out_tkeep;
  logic         out_tlast;
  logic [9:0]   out_tuser;
  logic         ctx_ready;
  logic         vrd_ready;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;
  always #10 tap_tck = ~tap_tck;

  grossular_tai dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_tvalid      (1'b0),
    .in_tready      (in_tready),
    .in_tdata       ('0),
    .in_tkeep       ('0),
    .in_tlast       (1'b0),
    .in_tuser       ('0),
    .out_tvalid     (out_tvalid),
    .out_tready     (1'b1),
    .out_tdata      (out_tdata),
    .out_tkeep      (out_tkeep),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .ctx_valid      (1'b0),
    .ctx_ready      (ctx_ready),
    .ctx_slot       ('0),
    .ctx_key        ('0),
    .ctx_key256     (1'b0),
    .ctx_iv         ('0),
    .ctx_hkey       ('0),
    .ctx_tcp_seq    ('0),
    .ctx_rec_seq    ('0),
    .vrd_valid      (1'b0),
    .vrd_ready      (vrd_ready),
    .vrd_slot       ('0),
    .vrd_alert      ('0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (NODE_ID),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int cycles = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  `include "tap_tasks.svh"

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  // Send one request for this node and wait for its response
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [63:0] response, output logic answered);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {NODE_ID, 1'b0, write, 1'b0, 7'd0, address, 8'd0, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    answered = 1'b0;
    response = '0;
    for (int i = 0; i < RESPONSE_TIMEOUT && !answered; i++) begin
      if (ring_out_valid === 1'b1 && ring_out_data[57] === 1'b1 && ring_out_data[63:58] === NODE_ID) begin
        answered = 1'b1;
        response = ring_out_data;
      end else begin
        @(negedge ring_clk);
      end
    end
  endtask

  // Read a register and compare the whole response
  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [63:0] response;
    logic answered;
    ring_access(1'b0, address, 32'd0, response, answered);
    if (!answered) begin
      fail($sformatf("%s: read of %h not answered in %0d ring_clk cycles", label, address, RESPONSE_TIMEOUT));
    end else if (response !== {NODE_ID, 3'b100, 7'd0, address, 8'd0, expected}) begin
      fail($sformatf("%s: read of %h answered %h, expected data %h without the error bit",
                     label, address, response, expected));
    end else begin
      $display("exit: %s: %h reads %h", label, address, response[31:0]);
    end
  endtask

  // Pass flits of another node until the exit is over; each must leave unchanged a cycle later
  logic exit_done;
  int   flits_passed;

  task automatic pass_through();
    logic [63:0] flit;
    flits_passed = 0;
    while (!exit_done) begin
      flit = {OTHER_ID, 1'b0, 1'b1, 1'b0, 7'd0, 8'(flits_passed), 8'd0, $urandom};
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = flit;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      if (ring_out_valid !== 1'b1 || ring_out_data !== flit) begin
        fail($sformatf("flit %h of another node left as valid %b data %h during the exit", flit,
                       ring_out_valid, ring_out_data));
      end
      flits_passed++;
    end
  endtask

  task automatic enter_test_mode();
    logic [14:0] status;
    logic found;
    sequence_begin();
    write_test_ctrl(3'b001);
    wait_status_bit(14, 20, status, found);
    if (!found) begin
      fail($sformatf("key-clear flag not set after test-mode entry (BIST_STATUS %h)", status));
    end
    sequence_end("exit", "test-mode entry");
  endtask

  // Clear TEST_CTRL while other nodes' flits pass, then wait out the core reset
  task automatic leave_test_mode();
    sequence_begin();
    exit_done = 1'b0;
    fork
      pass_through();
      begin
        write_test_ctrl(3'b000);
        repeat (EXIT_WAIT_CYCLES) @(posedge clk);
        exit_done = 1'b1;
      end
    join
    sequence_end("exit", $sformatf("test-mode exit, %0d flits of another node passed", flits_passed));
  endtask

  // The ring node and the ring side of the crossing must be back in their reset state
  task automatic check_ring_side(input string label);
    if (dut.u_ring_node.busy !== 1'b0 || dut.u_ring_node.response_ready !== 1'b0 ||
        dut.u_ring_node.req_valid !== 1'b0 || dut.u_csr_sync.ring_pending !== 1'b0 ||
        dut.u_csr_sync.ring_req !== 1'b0 || dut.u_csr_sync.ring_rsp_valid !== 1'b0) begin
      fail($sformatf("%s: ring side not reset: busy %b response_ready %b req_valid %b pending %b req %b",
                     label, dut.u_ring_node.busy, dut.u_ring_node.response_ready, dut.u_ring_node.req_valid,
                     dut.u_csr_sync.ring_pending, dut.u_csr_sync.ring_req));
    end
    expect_read(REG_SCRATCH, 32'd0, {label, ", first read"});
    expect_read(REG_SCRATCH, 32'd0, {label, ", second read"});
    expect_read(REG_ID, REGISTER_ID, label);
  endtask

  // Leave the ring-domain flops as a last scan load can: a request level
  // with no request pending, holding a write of SCRATCH
  task automatic load_stale_request();
    @(negedge ring_clk);
    force dut.u_csr_sync.ring_pending = 1'b0;
    force dut.u_csr_sync.ring_req = 1'b1;
    force dut.u_csr_sync.ring_write = 1'b1;
    force dut.u_csr_sync.ring_addr = REG_SCRATCH;
    force dut.u_csr_sync.ring_wdata = 32'hDEADBEEF;
    #0.1;
    release dut.u_csr_sync.ring_pending;
    release dut.u_csr_sync.ring_req;
    release dut.u_csr_sync.ring_write;
    release dut.u_csr_sync.ring_addr;
    release dut.u_csr_sync.ring_wdata;
    $display("exit: request level without a pending request loaded at cycle %0d", cycles);
  endtask

  // Or a busy node with no response to come
  task automatic load_busy_node();
    @(negedge ring_clk);
    force dut.u_ring_node.busy = 1'b1;
    force dut.u_ring_node.response_ready = 1'b0;
    #0.1;
    release dut.u_ring_node.busy;
    release dut.u_ring_node.response_ready;
    $display("exit: busy ring node without a response loaded at cycle %0d", cycles);
  endtask

  initial begin
    logic [63:0] response;
    logic answered;

    // Every reset at its minimum length
    fork
      begin
        repeat (32) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge tap_tck);
        @(negedge tap_tck);
        tap_trst_n = 1'b1;
      end
    join
    repeat (20) @(posedge clk);
    tap_reset();
    ring_access(1'b1, REG_SCRATCH, 32'd0, response, answered);
    if (!answered || response[55]) begin
      fail($sformatf("SCRATCH write before test mode: answered %b response %h", answered, response));
    end

    // A write request level left by the scan load
    enter_test_mode();
    load_stale_request();
    leave_test_mode();
    check_ring_side("after a stale request level");

    // A busy node left by the scan load
    enter_test_mode();
    load_busy_node();
    leave_test_mode();
    check_ring_side("after a busy node");

    $display("exit: %0d tap_tck cycles, %0d clk cycles", tck_cycles, cycles);
    if (cycles >= CYCLE_LIMIT || tck_cycles >= CYCLE_LIMIT) begin
      fail($sformatf("over %0d cycles", CYCLE_LIMIT));
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule

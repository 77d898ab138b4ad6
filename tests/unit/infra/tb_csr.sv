// Register file testbench

module tb_csr;

  logic        clk;
  logic        rst;
  logic [8:0]  events;
  logic [8:0]  stat_slot;
  logic [15:0] stat_flags;
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;
  int          errors;
  logic [31:0] value;
  logic        error;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  tai_csr u_csr (
    .clk        (clk),
    .rst        (rst),
    .ev_seg_in  (events[0]),
    .ev_seg_out (events[1]),
    .ev_dropped (events[2]),
    .ev_cut     (events[3]),
    .ev_alert   (events[4]),
    .ev_reset   (events[5]),
    .ev_verdict (events[6]),
    .ev_install (events[7]),
    .ev_oos     (events[8]),
    .stat_slot  (stat_slot),
    .stat_flags (stat_flags),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .acc_error  (acc_error)
  );

  // Give each slot a distinct status
  assign stat_flags = {stat_slot[7:0], 3'd0, stat_slot[8], stat_slot[3:0] ^ 4'b1010};

  task automatic check(input logic condition, input string label);
    if (condition) begin
      $display("ok   %s", label);
    end else begin
      $display("FAIL %s", label);
      errors++;
    end
  endtask

  // Run one access, driven and sampled on the falling edge
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic rerror);
    acc_valid = 1'b1;
    acc_write = write;
    acc_addr = addr;
    acc_wdata = wdata;
    @(negedge clk);
    acc_valid = 1'b0;
    if (acc_done !== 1'b1) begin
      $display("FAIL no acc_done one cycle after the access");
      errors++;
    end
    rdata = acc_rdata;
    rerror = acc_error;
  endtask

  initial begin
    errors = 0;
    rst = 1'b1;
    events = '0;
    acc_valid = 1'b0;
    acc_write = 1'b0;
    acc_addr = '0;
    acc_wdata = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Read the fixed and plain registers
    access(1'b0, 8'h00, 32'd0, value, error);
    check(value == 32'h7A110001 && !error, "ID reads 0x7A110001");
    access(1'b1, 8'h01, 32'hCAFE_F00D, value, error);
    check(!error, "SCRATCH write has no error");
    access(1'b0, 8'h01, 32'd0, value, error);
    check(value == 32'hCAFE_F00D, "SCRATCH reads back");
    access(1'b1, 8'h00, 32'h1111_1111, value, error);
    access(1'b0, 8'h00, 32'd0, value, error);
    check(value == 32'h7A110001 && !error, "write to ID is ignored without error");

    // Count pulses on every event
    for (int i = 0; i < 9; i++) begin
      events = 9'(1) << i;
      repeat (i + 1) @(negedge clk);
      events = '0;
      @(negedge clk);
    end
    for (int i = 0; i < 9; i++) begin
      access(1'b0, 8'(8'h10 + i), 32'd0, value, error);
      check(value == 32'(i + 1) && !error, $sformatf("counter 0x%02h counts %0d pulses", 32'h10 + i, i + 1));
    end

    // Write and increment in one cycle, the write wins
    events = 9'h1FF;
    @(negedge clk);
    acc_valid = 1'b1;
    acc_write = 1'b1;
    acc_addr = 8'h13;
    acc_wdata = 32'd1000;
    @(negedge clk);
    acc_valid = 1'b0;
    events = '0;
    @(negedge clk);
    access(1'b0, 8'h13, 32'd0, value, error);
    check(value == 32'd1000, $sformatf("SEG_CUT loads 1000 over a same-cycle increment (read %0d)", value));
    access(1'b0, 8'h12, 32'd0, value, error);
    check(value == 32'd5, $sformatf("SEG_DROPPED keeps counting beside the write (read %0d)", value));

    // Increment in the cycle after a write
    acc_valid = 1'b1;
    acc_write = 1'b1;
    acc_addr = 8'h10;
    acc_wdata = 32'hFFFF_FFFF;
    @(negedge clk);
    acc_valid = 1'b0;
    events = 9'h001;
    @(negedge clk);
    events = '0;
    @(negedge clk);
    access(1'b0, 8'h10, 32'd0, value, error);
    check(value == 32'd0, "SEG_IN wraps from 0xFFFFFFFF to 0");

    // Select a slot and read its status
    access(1'b1, 8'h20, 32'hFFFF_FFA5, value, error);
    access(1'b0, 8'h20, 32'd0, value, error);
    check(value == 32'h0000_01A5, "SLOT_SELECT keeps bits 8:0");
    access(1'b0, 8'h21, 32'd0, value, error);
    check(value == {16'd0, 8'hA5, 3'd0, 1'b1, 4'h5 ^ 4'b1010}, "SLOT_STATUS shows the selected slot");

    // Unmapped addresses
    access(1'b0, 8'h19, 32'd0, value, error);
    check(value == 32'd0 && error, "0x19 is unmapped, reads 0 with error");
    access(1'b1, 8'h02, 32'h5555_5555, value, error);
    check(error, "write to 0x02 gives an error");
    access(1'b0, 8'hFF, 32'd0, value, error);
    check(value == 32'd0 && error, "0xFF is unmapped");

    // Clear everything on reset
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    access(1'b0, 8'h01, 32'd0, value, error);
    check(value == 32'd0, "SCRATCH clears on reset");
    access(1'b0, 8'h13, 32'd0, value, error);
    check(value == 32'd0, "SEG_CUT clears on reset");

    if (errors == 0) begin
      $display("PASS tb_csr");
    end else begin
      $display("FAIL tb_csr: %0d errors", errors);
    end
    $finish;
  end

endmodule

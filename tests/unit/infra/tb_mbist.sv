// Memory BIST testbench

module tb_mbist;

  logic         clk;
  logic         rst;
  logic         bist_select;
  logic         bist_go;
  logic         bist_en;
  logic [9:0]   bist_we;
  logic [9:0]   bist_cmp;
  logic [7:0]   bist_addr;
  logic [9:0]   bist_wdata;
  logic         bist_expect;
  logic [9:0]   bist_fail;
  logic         done;
  logic         pass;
  logic [3:0]   fail_macro;
  logic [7:0]   fail_address;

  logic         key_ce;
  logic         key_we;
  logic [7:0]   key_addr;
  logic [255:0] key_wdata;
  logic [255:0] key_rdata;
  logic         rd_zero;
  logic [255:0] unused_rdata [9];

  int           errors;
  int           cycles;
  int           expect_macro;
  int           expect_address;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  tai_mbist u_mbist (
    .clk          (clk),
    .rst          (rst),
    .bist_select  (bist_select),
    .bist_go      (bist_go),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_cmp     (bist_cmp),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail),
    .done         (done),
    .pass         (pass),
    .fail_macro   (fail_macro),
    .fail_address (fail_address)
  );

  // Record state, macros 0 and 1
  tai_sram_256x128 u_sram_record0 (
    .clk (clk), .rst (rst), .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (unused_rdata[0][127:0]),
    .bist_en (bist_en), .bist_we (bist_we[0]), .bist_cmp (bist_cmp[0]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[0]), .bist_expect (bist_expect), .bist_fail (bist_fail[0])
  );

  tai_sram_256x128 u_sram_record1 (
    .clk (clk), .rst (rst), .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (unused_rdata[1][127:0]),
    .bist_en (bist_en), .bist_we (bist_we[1]), .bist_cmp (bist_cmp[1]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[1]), .bist_expect (bist_expect), .bist_fail (bist_fail[1])
  );

  // TCP state, macros 2 and 3
  tai_sram_256x64 u_sram_tcp0 (
    .clk (clk), .rst (rst), .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (unused_rdata[2][63:0]),
    .bist_en (bist_en), .bist_we (bist_we[2]), .bist_cmp (bist_cmp[2]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[2]), .bist_expect (bist_expect), .bist_fail (bist_fail[2])
  );

  tai_sram_256x64 u_sram_tcp1 (
    .clk (clk), .rst (rst), .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (unused_rdata[3][63:0]),
    .bist_en (bist_en), .bist_we (bist_we[3]), .bist_cmp (bist_cmp[3]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[3]), .bist_expect (bist_expect), .bist_fail (bist_fail[3])
  );

  // Keys, macros 4 and 5, the first one also driven from its functional port
  tai_sram_256x256 u_sram_key0 (
    .clk (clk), .rst (rst), .ce (key_ce), .we (key_we), .addr (key_addr), .wdata (key_wdata), .rdata (key_rdata),
    .rd_zero (rd_zero),
    .bist_en (bist_en), .bist_we (bist_we[4]), .bist_cmp (bist_cmp[4]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[4]), .bist_expect (bist_expect), .bist_fail (bist_fail[4])
  );

  tai_sram_256x256 u_sram_key1 (
    .clk (clk), .rst (rst), .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (unused_rdata[4]),
    .rd_zero (1'b1),
    .bist_en (bist_en), .bist_we (bist_we[5]), .bist_cmp (bist_cmp[5]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[5]), .bist_expect (bist_expect), .bist_fail (bist_fail[5])
  );

  // IV and H, macros 6 and 7
  tai_sram_256x256 u_sram_ivh0 (
    .clk (clk), .rst (rst), .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (unused_rdata[5]),
    .rd_zero (1'b1),
    .bist_en (bist_en), .bist_we (bist_we[6]), .bist_cmp (bist_cmp[6]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[6]), .bist_expect (bist_expect), .bist_fail (bist_fail[6])
  );

  tai_sram_256x256 u_sram_ivh1 (
    .clk (clk), .rst (rst), .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (unused_rdata[6]),
    .rd_zero (1'b1),
    .bist_en (bist_en), .bist_we (bist_we[7]), .bist_cmp (bist_cmp[7]), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata[7]), .bist_expect (bist_expect), .bist_fail (bist_fail[7])
  );

  // Inject buffers, macros 8 and 9
  tai_sram_64x256 u_sram_inject0 (
    .clk (clk), .rst (rst), .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (unused_rdata[7]),
    .bist_en (bist_en), .bist_we (bist_we[8]), .bist_cmp (bist_cmp[8]), .bist_addr (bist_addr[5:0]),
    .bist_wdata (bist_wdata[8]), .bist_expect (bist_expect), .bist_fail (bist_fail[8])
  );

  tai_sram_64x256 u_sram_inject1 (
    .clk (clk), .rst (rst), .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (unused_rdata[8]),
    .bist_en (bist_en), .bist_we (bist_we[9]), .bist_cmp (bist_cmp[9]), .bist_addr (bist_addr[5:0]),
    .bist_wdata (bist_wdata[9]), .bist_expect (bist_expect), .bist_fail (bist_fail[9])
  );

  task automatic check(input logic condition, input string label);
    if (condition) begin
      $display("ok   %s", label);
    end else begin
      $display("FAIL %s", label);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    rst = 1'b1;
    bist_select = 1'b0;
    bist_go = 1'b0;
    key_ce = 1'b0;
    key_we = 1'b0;
    key_addr = '0;
    key_wdata = '0;
    rd_zero = 1'b0;
    if (!$value$plusargs("expect_macro=%d", expect_macro)) begin
      expect_macro = -1;
    end
    if (!$value$plusargs("expect_address=%d", expect_address)) begin
      expect_address = -1;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Drive and sample on the falling edge

    // Write a word twice and read it through the functional port
    @(negedge clk);
    key_ce = 1'b1;
    key_we = 1'b1;
    key_addr = 8'd17;
    key_wdata = '1;
    @(negedge clk);
    key_wdata = {8{32'hA5C3_0F96}};
    @(negedge clk);
    key_wdata = {8{32'h1234_5678}};
    key_addr = 8'd18;
    @(negedge clk);
    key_we = 1'b0;
    key_addr = 8'd17;
    @(negedge clk);
    key_ce = 1'b0;
    check(key_rdata == {8{32'hA5C3_0F96}}, "functional write replaces and reads back the word");
    rd_zero = 1'b1;
    @(negedge clk);
    check(key_rdata == '0, "rd_zero forces the key read data to zero");
    rd_zero = 1'b0;

    // Run March C- over the ten macros
    bist_select = 1'b1;
    repeat (2) @(negedge clk);
    bist_go = 1'b1;
    @(negedge clk);
    bist_go = 1'b0;
    cycles = 1;
    while (!done && cycles < 30000) begin
      @(negedge clk);
      cycles++;
    end
    $display("BIST finished after %0d cycles: done %0d pass %0d macro %0d address %0d",
             cycles, done, pass, fail_macro, fail_address);
    check(done == 1'b1, "BIST done");
    if (expect_macro < 0) begin
      check(pass == 1'b1, "BIST passes on good macros");
      check(cycles >= 21760 && cycles < 21800, "BIST takes 21,760 operations plus a short drain");
    end else begin
      check(pass == 1'b0, "BIST fails on the faulty macro");
      check(int'(fail_macro) == expect_macro, $sformatf("failing macro is %0d", expect_macro));
      check(int'(fail_address) == expect_address, $sformatf("failing address is %0d", expect_address));
    end

    // Check that a result stays until the next start
    repeat (10) @(negedge clk);
    check(done == 1'b1, "done holds after the run");

    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $display("FAIL tb_mbist: %0d errors", errors);
    end
    $finish;
  end

endmodule
